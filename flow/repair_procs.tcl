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

# Delay the short branch of hold paths into setup-critical registers
# repair_timing puts its hold buffer where the hold path first has room, which is
# often the endpoint's own input, and there it also delays the long path into the
# same register (run 23 put hold12198 at the end of its worst setup path). For each
# register whose setup slack is under setup_room, the hold path is followed back
# through the worst-hold input of each cell to the first input whose own setup
# slack can take the buffers, and they go there, on the short branch alone.
# repair_timing then mends whatever is left. The update script brings the
# parasitics up to date after each pass.
proc short_branch_pin {pin setup_needed} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { [llength $driver] != 1 } {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if { [$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]] } {
      return ""
    }
    set worst ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if { $worst eq "" || [get_property $input slack_min] < [get_property $worst slack_min] } {
        set worst $input
      }
    }
    if { $worst eq "" } {
      return ""
    }
    if { [get_property $worst slack_max] >= $setup_needed } {
      return $worst
    }
    set pin $worst
  }
  return ""
}

proc repair_hold_branches {hold_margin setup_room buffer_cell step prefix update} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  set endpoints {}
  for {set pass 1} {$pass <= 4} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
        continue
      }
      set end_pin [get_pins -quiet [$inst getName]/D]
      if { $end_pin eq "" } {
        continue
      }
      set hold_slack [get_property $end_pin slack_min]
      if { $hold_slack >= $hold_margin || [get_property $end_pin slack_max] >= $setup_room } {
        continue
      }
      set count [expr {min(3, int(ceil(($hold_margin - $hold_slack) / double($step))))}]
      set pin [short_branch_pin $end_pin [expr {$setup_room + $count * 2 * $step}]]
      if { $pin eq "" } {
        continue
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      for {set j 0} {$j < $count} {incr j} {
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name ${prefix}_$inserted
        incr inserted
        incr added
      }
      lappend endpoints [$inst getName]
      puts [format "repair: %s, hold %.1f ps, setup %.1f ps, %d buffers ahead of %s" [$inst getName] \
        $hold_slack [get_property $end_pin slack_max] $count [get_full_name $pin]]
    }
    puts "repair: hold pass $pass, $added buffers on short branches"
    if { !$added } {
      break
    }
    uplevel #0 $update
  }
  puts "repair: $inserted hold buffers on the short branches into [llength [lsort -unique $endpoints]] setup-critical registers"
}
