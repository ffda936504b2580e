# Hand-off constraints in a fresh session

# Read the kit, the final netlist and the slow corner only
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS)/$::env(DESIGN).v
link_design $::env(DESIGN)

# Read the constraints alone
puts "sdc check: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)

# Check that every clock is there and that the design times
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if { $clocks ne {core_clk ring_clk tap_tck} } {
  error "sdc check: clocks are $clocks"
}
report_worst_slack -max
report_worst_slack -min
puts "sdc check: $::env(CHECK_SDC) loads alone"
