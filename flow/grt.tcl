# Global route

source flow/load.tcl
source flow/repair_procs.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set reports $::env(REPORTS)

# Route signals on M2 to M7, and the trunk and inner tree nets on M6 and M7
# Leaf clock nets follow the signal layers, since they end on register pins.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(TRUNK_LAYERS)

# Reserve tracks by layer
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route and report congestion
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose

# Report timing on the routes before repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, then hold, on the routed parasitics
# The placer moves only what repair changed, and those nets are routed again.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10
remove_rebuffer_chains
repair_hold_branches $::env(HOLD_MARGIN) $::env(HOLD_BRANCH_SLACK) $::env(HOLD_BUFFER) $::env(HOLD_BUFFER_STEP) \
  hold_branch_grt {estimate_parasitics -global_routing}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Check antennas and repair any with jumpers
# The kit has no diode cell, so a violation can only be mended by a layer change.
if { [check_antennas -report_file $reports/grt_antennas.rpt] } {
  repair_antennas -jumper_only -iterations 3
  check_antennas -report_file $reports/grt_antennas.rpt
}

write_db $::env(OUTPUT_DB)
puts "grt: wrote $::env(OUTPUT_DB)"

# Report timing at both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1 > $reports/grt_wns.rpt
report_tns -digits 1 >> $reports/grt_wns.rpt
report_worst_slack -min -digits 1 >> $reports/grt_wns.rpt
report_tns -min -digits 1 >> $reports/grt_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt

# Report size and utilization
set stage grt
set area_report $reports/grt_area.rpt
source flow/area_report.tcl

