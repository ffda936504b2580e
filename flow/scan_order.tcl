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
  set box [$bterm getBBox]
  set port_point([$bterm getName]) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tell whether a flop's clock passes a clock gate
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![string match BUF* $master] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Order each chain's inner flops leaf by leaf
# Run 11 added 14,448 hold buffers on scan links, most between flops on different
# leaf nets or clock gates, whose clocks arrive up to 40 ps apart at the fast
# corner. Flops of one leaf follow each other here, the leaves are taken nearest
# first, and each chain keeps its last flop and its length. Each chain starts on
# the ungated flop of its own nearest its scan input, which is a port register.
# Run 23 started test_si[4] on a flop reached through 17 fF of wire, and that was
# the worst hold path at the fast corner.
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
set heads_moved 0
foreach {port chain} $chains {
  if { [llength $chain] < 3 } {
    continue
  }
  foreach previous [lrange $chain 0 end-1] flop [lrange $chain 1 end] {
    if { [[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet] } {
      incr links_before
    }
  }

  # Pick the first flop
  lassign $port_point($port) port_x port_y
  set head [lindex $chain 0]
  set head_distance ""
  foreach flop [lrange $chain 0 end-1] {
    if { [gated $flop] || [string match *first_stage* [$flop getName]] } {
      continue
    }
    lassign [flop_point $flop] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if { $head_distance eq "" || $distance < $head_distance } {
      set head $flop
      set head_distance $distance
    }
  }
  lassign [flop_point [lindex $chain 0]] x y
  set old_distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if { $head ne [lindex $chain 0] } {
    set input [$head findITerm SI]
    $input disconnect
    $input connect [[[lindex $chain 0] findITerm SI] getNet]
    incr heads_moved
  }
  puts [format "scan order: %s starts on %s, %.1f um from its pin (%.1f um before)" $port [$head getName] \
    [expr {$head_distance eq "" ? $old_distance / double($dbu) : $head_distance / double($dbu)}] [expr {$old_distance / double($dbu)}]]

  # Group the inner flops by leaf net, in chain order
  set leaves {}
  array unset leaf_flops
  foreach flop [lsearch -all -inline -not -exact [lrange $chain 0 end-1] $head] {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if { ![info exists leaf_flops($leaf)] } {
      lappend leaves $leaf
    }
    lappend leaf_flops($leaf) $flop
  }

  # Take the leaf of the nearest flop next, then its flops nearest first
  set order [list $head]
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
puts [format "scan order: %d chains, %d first flops moved, %d links on one leaf net before and %d after, %d relinked, %d buffers removed" \
  [expr {[llength $chains] / 2}] $heads_moved $links_before $links_after $relinked $removed]
