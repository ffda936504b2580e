# Scan order by leaf clock net

# Find the scan flop whose SI a net reaches, through repair buffers
proc next_scan_flop {net} {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" } {
      return $inst
    }
    if { [string match BUF* $master] } {
      set found [next_scan_flop [[$inst findITerm Y] getNet]]
      if { $found ne "" } {
        return $found
      }
    }
  }
  return ""
}

# Follow each chain from its scan input port
set chains {}
foreach bterm [$block getBTerms] {
  if { ![string match test_si* [$bterm getName]] } {
    continue
  }
  set chain {}
  set flop [next_scan_flop [$bterm getNet]]
  while { $flop ne "" } {
    lappend chain $flop
    set flop [next_scan_flop [[$flop findITerm QN] getNet]]
  }
  lappend chains [$bterm getName] $chain
}

# Order each chain's inner flops leaf by leaf
# Run 11 added 14,448 hold buffers on scan links, most between flops on different
# leaf nets or clock gates, whose clocks arrive up to 40 ps apart at the fast
# corner. Flops of one leaf follow each other here, the leaves are taken nearest
# first, and each chain keeps its first and last flop and its length.
proc flop_point {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc nearest {items x y} {
  set best ""
  foreach item $items {
    lassign [flop_point $item] item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

set links_before 0
set links_after 0
set relinked 0
foreach {port chain} $chains {
  if { [llength $chain] < 3 } {
    continue
  }
  foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
    if { [[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet] } {
      incr links_before
    }
  }

  # Group the inner flops by leaf net, in chain order
  set leaves {}
  array unset leaf_flops
  foreach flop [lrange $chain 1 end-1] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if { ![info exists leaf_flops($leaf)] } {
      lappend leaves $leaf
    }
    lappend leaf_flops($leaf) $flop
  }

  # Take the leaf of the nearest flop next, then its flops nearest first
  set order [list [lindex $chain 0]]
  while { [llength $leaves] } {
    lassign [flop_point [lindex $order end]] x y
    set candidates {}
    foreach leaf $leaves {
      lappend candidates [nearest $leaf_flops($leaf) $x $y]
    }
    set first [nearest $candidates $x $y]
    set leaf [[[$first findITerm CLK] getNet] getName]
    set remaining $leaf_flops($leaf)
    while { [llength $remaining] } {
      lassign [flop_point [lindex $order end]] x y
      set flop [nearest $remaining $x $y]
      lappend order $flop
      set remaining [lsearch -all -inline -not -exact $remaining $flop]
    }
    set leaves [lsearch -all -inline -not -exact $leaves $leaf]
  }
  lappend order [lindex $chain end]

  # Link each flop's SI to the QN net of the flop before it
  foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
    set source [[$previous findITerm QN] getNet]
    set input [$flop findITerm SI]
    if { [$input getNet] ne $source } {
      $input disconnect
      $input connect $source
      incr relinked
    }
    if { [[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet] } {
      incr links_after
    }
  }
  if { [llength $order] != [llength $chain] } {
    error "scan order: chain from $port has [llength $order] flops, [llength $chain] before"
  }
}

# Remove repair buffers left without loads, spare cells aside
set removed 0
set found 1
while { $found } {
  set found 0
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if { $output ne "NULL" } {
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        incr loads [$iterm isInputSignal]
      }
    }
    if { !$loads } {
      odb::dbInst_destroy $inst
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
}
puts [format "scan order: %d chains, %d links on one leaf net before and %d after, %d relinked, %d buffers removed" \
  [expr {[llength $chains] / 2}] $links_before $links_after $relinked $removed]
