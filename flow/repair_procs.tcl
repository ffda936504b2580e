# Timing repair helpers

# Remove chains of setup rebuffers
# repair_timing can string dozens of single-load buffers onto a side path. In
# run 16 it put 45 on the scan link from heap.stage[6].level.next_index[3] to
# next_index[5], which then missed setup by 25.7 ps. Chains of three or more
# are taken out again, which puts the side load back on its driver.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend loads [$load getInst]
        }
      }
      if { [llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]] } {
        dict set next [$inst getName] [[lindex $loads 0] getName]
      }
    }
  }
  set followers [dict values $next]
  set chain_cells {}
  dict for {head _} $next {
    if { $head in $followers } {
      continue
    }
    set chain [list $head]
    set name $head
    while { [dict exists $next $name] } {
      set name [dict get $next $name]
      lappend chain $name
    }
    if { [llength $chain] >= 3 } {
      puts "repair: removing a chain of [llength $chain] rebuffers from $head"
      lappend chain_cells {*}$chain
    }
  }
  # An empty list would make remove_buffers strip every buffer
  set cells [get_cells $chain_cells]
  if { [llength $chain_cells] > 0 && [llength $cells] == [llength $chain_cells] } {
    remove_buffers {*}$cells
  } elseif { [llength $chain_cells] > 0 } {
    error "repair: found [llength $cells] of [llength $chain_cells] chain cells"
  }
}
