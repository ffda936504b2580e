# Detailed placement

source flow/load.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-M7

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Fix the spare cells where they were legalized
# Later stages legalize around them, so a metal-only change finds them here.
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "place: $spares spare cells fixed"
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
estimate_parasitics -placement
set reports $::env(REPORTS)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Report size and utilization
set stage place
set area_report $reports/place_area.rpt
source flow/area_report.tcl

write_db $::env(OUTPUT_DB)
puts "place: wrote $::env(OUTPUT_DB)"
