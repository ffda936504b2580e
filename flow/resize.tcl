# Electrical repair

source flow/load.tcl
source flow/repair_procs.tcl
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-M7

# Give each tie load a tie cell of its own
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Free the test pins from case analysis while repairing
# Repair leaves a constant net alone, so the scan enable would otherwise reach every
# flop unbuffered. The pins are held again for timing repair.
set held {}
foreach port {test_se test_mode} {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if { $value in {0 1} } {
    lappend held $port $value
    unset_case_analysis [get_ports $port]
  }
}

# Buffer every port, so that each switching port has a driver of its own and
# repair can add hold delay behind the inputs
buffer_ports

# Move each port buffer to its pin
# The Liberty models take the port's load at the buffer's pin, so a buffer left
# inside the core adds a wire that the models don't see. The buffer is found as the
# one cell on the port's net, and the detailed placer legalizes it beside the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if { ![string match BUF* [$master getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "resize: $moved port buffers moved to their pins"

# Repair slew and capacitance, with margins for routed wires
# No fanout bound is set. A bound of 32 chained weak buffers on every wide select
# and took the worst path from -94 to -273 ps before repair (run 15); routed slew
# is repaired after routing instead.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach {port value} $held {
  set_case_analysis $value [get_ports $port]
}
estimate_parasitics -placement

# Repair setup on the worst paths
# Most of the gain is Vt swaps on a few hundred cells, well inside the SLVT cap.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10
remove_rebuffer_chains

# Report timing and area
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Connect supplies of new buffers
global_connect

write_db $::env(OUTPUT_DB)
puts "resize: wrote $::env(OUTPUT_DB)"
