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

# Extract the routed layout and read it at every corner
# Each corner reads the SPEF on its own, so that fast-corner hold is not timed on
# parasitics annotated for the slow corner.
define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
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
extract_and_read $::env(OUTPUT_SPEF)
report_slack before
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.rpt

# Note every cell's master
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [[$inst getMaster] getName]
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

# Remove every signal wire and route the block again along the new guides
# Routing only the changed nets, with the other wires kept, failed twice: on run
# 10's layout the router's first pass reported over a million shorts, and on run
# 11's it reported 2,457,406 and stopped on a broken net (runs/r13_closure.rst).
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $reports/eco_maze.log \
  -drc_report_iter_step 5 -verbose 1

# Repair antennas with jumpers and route again
# The kit has no diode cell, so only a layer change can mend a violation.
if { [check_antennas -report_file $reports/eco_antennas.rpt] } {
  repair_antennas -jumper_only -iterations 3
  detailed_route -output_drc $reports/eco_drc.rpt -output_maze $reports/eco_maze.log \
    -drc_report_iter_step 5 -verbose 1
  check_antennas -report_file $reports/eco_antennas.rpt
}
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

write_db $::env(OUTPUT_DB)
puts "eco: wrote $::env(OUTPUT_DB)"

# Time the repaired layout on its own extraction
extract_and_read $::env(OUTPUT_SPEF)
report_slack after
report_worst_slack -max -digits 1 > $reports/eco_wns.rpt
report_tns -digits 1 >> $reports/eco_wns.rpt
report_worst_slack -min -digits 1 >> $reports/eco_wns.rpt
report_tns -min -digits 1 >> $reports/eco_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt

# Report size and utilization
set stage eco
set area_report $reports/eco_area.rpt
source flow/area_report.tcl
