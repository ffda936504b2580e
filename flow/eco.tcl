# Post-route timing repair

source flow/load.tcl
source flow/repair_procs.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(TRUNK_LAYERS)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# Free the test pins
# The functional constraints hold test_se and test_mode low, which would hide the
# shift and MBIST paths. Left free, one session times the union of the three modes.
unset_case_analysis [get_ports test_se]
unset_case_analysis [get_ports test_mode]

# Read the parasitics at every corner
# Each corner reads the SPEF on its own, so that fast-corner hold is not timed on
# parasitics annotated for the slow corner.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report the worst slack at each corner
proc report_slack {stage} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s corner, setup %s ps, hold %s ps" $stage $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 1] \
      [sta::format_time [sta::worst_slack_scene $scene min] 1]]
  }
  puts [format "eco: %s, %d setup and %d hold endpoints miss" $stage \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Estimate changed nets from placement
# The resizer otherwise rebuilds a changed net from its restored global route, a
# few of which reach only one pin (RSZ-0074). Extracted nets keep their SPEF.
estimate_parasitics -placement

# Extract the routed layout in a session of its own
# Extraction reorders each net's wire into paths from the driver that step down
# through vias, and the detailed router reads the segment after a downward via on
# the via's upper layer. Wires kept from an extracting session then short all over
# (2,354,256 violations in the first pass on run 23's layout), so this session
# only reads the SPEF and keeps the wires as they were routed.
exec env OUTPUT_SPEF=$::env(ROUTED_SPEF) openroad -no_init -threads $::env(THREADS) -exit flow/eco_extract.tcl \
  >@ stdout 2>@ stderr
read_parasitics $::env(ROUTED_SPEF)
report_slack before
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt

# Note every cell's master and place, and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc inst_place {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [[$inst getMaster] getName]
  set old_place([$inst getName]) [inst_place $inst]
}
foreach net [$block getNets] {
  set old_pins([$net getName]) [net_pins $net]
}
set cells_before [llength [$block getInsts]]

# Repair slew and capacitance, then hold with a margin, setup, and hold again
# Setup repair only sizes and swaps cells, and a second hold pass takes back what
# sizing cost. Every change falls inside the incremental global route.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# Delay short branches into setup-critical registers first
# The new nets go untimed for wire until repair_timing estimates them, because
# estimating parasitics here would drop the extracted ones.
repair_hold_branches $::env(ECO_HOLD_MARGIN) $::env(HOLD_BRANCH_SLACK) $::env(HOLD_BUFFER) $::env(HOLD_BUFFER_STEP) \
  hold_branch_eco {}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup swap vt_swap" \
  -repair_tns 100 -max_passes 10
repair_hold_branches $::env(ECO_HOLD_MARGIN) $::env(HOLD_BRANCH_SLACK) $::env(HOLD_BUFFER) $::env(HOLD_BUFFER_STEP) \
  hold_branch_eco_after {}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
global_connect

# Legalize only new and resized cells
# Every other cell is locked, so that its nets keep their global routes.
set locked {}
set cells_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists old_master($name)] } {
    continue
  }
  if { $old_master($name) ne [[$inst getMaster] getName] } {
    incr cells_resized
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts [format "eco: %d cells added to %d, %d resized" \
  [expr {[llength [$block getInsts]] - $cells_before}] $cells_before $cells_resized]
report_slack repaired

# Find the nets that the repair changed
# A net is changed when it is new, when its pins changed, or when one of its cells
# is new, resized or moved. Nets marked dont_touch are left alone.
set changed_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if { $changed } {
      break
    }
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set changed [expr {![info exists old_master($inst_name)]
      || $old_master($inst_name) ne [[$inst getMaster] getName]
      || $old_place($inst_name) ne [inst_place $inst]}]
  }
  if { $changed } {
    lappend changed_nets $name
  }
}
set changed_nets [lsort $changed_nets]

set report [open $reports/eco_changed.rpt w]
puts $report [join $changed_nets \n]
close $report
puts [format "eco: %d nets changed by the repair" [llength $changed_nets]]

# Write the repaired layout for routing
# The routing runs in a session of its own, which starts again from this database
# when the router stops on a pin without access (see flow/eco_route.tcl).
write_db $::env(OUTPUT_DB)
puts "eco: wrote $::env(OUTPUT_DB)"

# Report size and utilization
set stage eco
set area_report $reports/eco_area.rpt
source flow/area_report.tcl
