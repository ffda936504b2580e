# Post-route routing of the changed nets

source flow/load.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(TRUNK_LAYERS)
set reports $::env(REPORTS)
set block [ord::get_db_block]

proc read_names {path} {
  if { ![file exists $path] } {
    return {}
  }
  set channel [open $path]
  set names [lsearch -all -inline -not -exact [split [read $channel] \n] {}]
  close $channel
  return $names
}

# Choose the nets to route
# The changed nets come from the repair session, and nets whose kept wire blocked
# a pin in an earlier try are added to them. With ROUTE_ALL set, every signal net
# is routed again.
set rerouted {}
if { $::env(ROUTE_ALL) } {
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      lappend rerouted [$net getName]
    }
  }
} else {
  set rerouted [concat [read_names $reports/eco_changed.rpt] [read_names $reports/eco_blocked.rpt]]
}
set rerouted [lsort -unique $rerouted]

# Remove their wires, keeping every other wire
# The router's repair may still take up a few neighbours of these nets.
foreach name $rerouted {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "eco route: no net $name"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "eco route: %d nets to route, %s" [llength $rerouted] \
  [expr {$::env(ROUTE_ALL) ? "the whole block" : "every other wire kept"}]]

# Route them, and start again without a kept wire that blocks a pin
# The router can stop with DRT-1231 (a pin without access point) on a net whose
# wire was kept. That net is added to the list, and the try ends with code 3 so
# that make starts a fresh session: a second detailed_route in the session that
# stopped left 109 faults on run 24's layout which its repair iterations never
# took up, where a fresh session routed the same nets clean.
proc route_nets {} {
  set command [list detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
    -output_maze $::env(REPORTS)/eco_maze.log -drc_report_iter_step 5 -verbose 1]
  if { [catch {tee -variable route_log $command} route_error] } {
    if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name] } {
      error $route_error
    }
    set net [[[ord::get_db_block] findITerm $pin_name] getNet]
    set channel [open $::env(REPORTS)/eco_blocked.rpt a]
    puts $channel [$net getName]
    close $channel
    puts "eco route: [$net getName] blocks $pin_name and is routed in the next try"
    exit 3
  }
}
file delete -force $reports/eco_drc.rpt
route_nets

# Repair antennas with jumpers and route again
# The kit has no diode cell, so only a layer change can mend a violation.
if { [check_antennas -report_file $reports/eco_antennas.rpt] } {
  repair_antennas -jumper_only -iterations 3
  route_nets
  check_antennas -report_file $reports/eco_antennas.rpt
}
if { ![design_is_routed] } {
  error "eco route: the design has unrouted nets"
}

# Check the router's faults
# A try that leaves faults ends with code 4, and make then routes the whole block.
if { ![file exists $reports/eco_drc.rpt] } {
  error "eco route: the router wrote no fault report"
}
set channel [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if { $violations } {
  puts "eco route: $violations routing violations remain"
  exit 4
}

set report [open $reports/eco_rerouted.rpt w]
puts $report [join $rerouted \n]
close $report
write_db $::env(OUTPUT_DB)
puts "eco route: wrote $::env(OUTPUT_DB)"
