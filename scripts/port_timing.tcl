# Port timing of the final layout

set corner $::env(PORT_TIMING_CORNER)
set output $::env(PORT_TIMING_OUTPUT)

# Read the netlist and the extracted parasitics of the corner
foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_verilog $::env(PORT_TIMING_NETLIST)
link_design topk
read_spef $::env(PORT_TIMING_SPEF)

# Read the model's constraints as the model is written from them
set ::clock_tree_built 1
read_sdc $::env(PORT_TIMING_SDC)
set_clock_latency -source 0 [all_clocks]

# Time without OCV, because the model leaves the derates to the top level
# A load set after read_spef is only timed once the SPEF is read again.
unset_timing_derate
read_spef $::env(PORT_TIMING_SPEF)

set table [open $output w]
puts $table "# port\tarc\tclock\tedge\tps\tload_ff"
set ports [get_ports {s_axis_* m_axis_* ring_i_* ring_id* ring_o_*}]
set inputs [lsort [lmap port $ports { expr {[get_property $port direction] eq "input" ? [get_name $port] : [continue]} }]]
set outputs [lsort [lmap port $ports { expr {[get_property $port direction] eq "output" ? [get_name $port] : [continue]} }]]
puts "port timing: $corner, [llength $inputs] inputs and [llength $outputs] outputs"

# Time the clock to each output at its load
foreach name $outputs {
    set port [get_ports $name]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
            if {![$end is_output_delay]} continue
            set clock [get_name [get_property $end startpoint_clock]]
            set arrival [expr {[$end data_arrival_time] * 1e12}]
            puts $table [format "%s\tclock_to_output\t%s\t%s\t%.4f\t%.4f" $name $clock $edge $arrival $load]
        }
    }
}
puts "port timing: $corner, outputs done"

# Time setup and hold at each input from an arrival at the port
# Both figures count from the clock edge at the clock port, as a Liberty constraint does.
set count 0
foreach name $inputs {
    set port [get_ports $name]
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1] {
            if {![$end is_check]} continue
            set start [expr {[get_property [lindex [get_property $end points] 0] arrival] * 1e-12}]
            set data [expr {[$end data_arrival_time] - $start}]
            set latency [$end target_clk_delay]
            set clock [get_name [$end target_clk]]
            if {[$end min_max] eq "max"} {
                set value [expr {$data - $latency + [$end margin]}]
                set arc setup
            } else {
                set value [expr {$latency - $data + [$end margin]}]
                set arc hold
            }
            puts $table [format "%s\t%s\t%s\t%s\t%.4f\t-" $name $arc $clock $edge [expr {$value * 1e12}]]
        }
    }
    if {[incr count] % 100 == 0} {
        puts "port timing: $corner, $count inputs done"
    }
}
close $table
puts "port timing: $corner, wrote $output"
