# Post-route timing of the routed layout

source flow/load.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set reports $::env(REPORTS)

# Free the test pins, as the repair session does
unset_case_analysis [get_ports test_se]
unset_case_analysis [get_ports test_mode]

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

# Extract the routed layout and read it at every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OUTPUT_SPEF)
}

# Report timing at both corners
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
