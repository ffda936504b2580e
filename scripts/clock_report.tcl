# Clock tree report

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set skew_limit 80.0
set insertion_limit 350.0
set port_limit 30.0

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Read the level that make names in LEVEL, the base by default
set level [env_or LEVEL topk]
if {![regexp {^\w+$} $level]} {
    puts "clock report: LEVEL=$level is not a level name"
    puts "CLOCK REPORT FAIL"
    exit 1
}
set database [file normalize [env_or CLOCK_REPORT_DB [file join $root build $level 6_final.odb]]]
set parasitics [env_or CLOCK_REPORT_SPEF_DIR [file join $root build signoff $level parasitics]]
# The 1.12 GHz grade and its change read the grade's mode files
set mode_files [expr {[string match "topk_fast*" $level] ? [file join $root constraints fast] : [file join $root constraints]}]
set constraints [file normalize [env_or CLOCK_REPORT_SDC_DIR $mode_files]]

# Run each corner and mode in a session of its own
# A second SDC in one session would add to the first, so the driver starts a child for each pair.
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
    puts "clock report: $database"
    if {![file exists $database]} {
        puts "clock report: $database does not exist"
        puts "CLOCK REPORT FAIL"
        exit 1
    }
    set failed 0
    foreach corner {SS FF} {
        foreach mode {func shift mbist} {
            puts "clock report: corner $corner, mode $mode"
            set ::env(CLOCK_REPORT_CORNER) $corner
            set ::env(CLOCK_REPORT_MODE) $mode
            set ::env(CLOCK_REPORT_DB) $database
            set status [catch {exec timeout 1800 openroad -no_init -threads 2 -exit [info script] 2>@1} output]
            set verdict ""
            foreach line [split $output \n] {
                if {[string match "clock report:*" $line] || [string match "CLOCK REPORT *" $line] || [string match {*ERROR*} $line]} {
                    puts $line
                }
                if {[string match "CLOCK REPORT *" $line]} {
                    set verdict $line
                }
            }
            if {$status != 0 || $verdict ne "CLOCK REPORT PASS"} {
                puts "clock report: corner $corner, mode $mode failed"
                set failed 1
            }
        }
    }
    if {$failed} {
        puts "CLOCK REPORT FAIL"
        exit 1
    }
    puts "CLOCK REPORT PASS"
    exit 0
}

set corner $::env(CLOCK_REPORT_CORNER)
set mode $::env(CLOCK_REPORT_MODE)
set tag "clock report: $corner $mode:"

proc give_up {message} {
    puts "$::tag $message"
    puts "CLOCK REPORT FAIL"
    exit 1
}

# Read the layout and the corner's Liberty, macros by their typical view
read_db $database
set lib_dir [file join $platform lib NLDM]
set libs {}
foreach vt {L R SL} {
    foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend libs [file join $lib_dir asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_${stamp}.lib.gz]
    }
    lappend libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
}
set libs [concat $libs [lsort [glob -nocomplain [file join $lib_dir fakeregfile_*.lib]]]]
foreach lib $libs {
    if {![file exists $lib]} {
        give_up "no Liberty file $lib"
    }
    read_liberty $lib
}

# Find the clock nets from each clock port through buffers, inverters and clock gates
set block [ord::get_db_block]
proc passes_clock {master} {
    return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]
}
array set tree_buffers {}
array set tree_sinks {}
set tree_pins {}
foreach port {core_clk ring_clk tap_tck} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "no clock port $port"
    }
    set tree_buffers($port) 0
    set tree_sinks($port) 0
    set tree_fanout($port) 0
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set tree_fanout($port) [expr {max($tree_fanout($port), [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} continue
            set gate [string match ICG* $master]
            if {$gate ? [[$iterm getMTerm] getName] eq "CLK" : [passes_clock $master]} {
                if {!$gate} {
                    incr tree_buffers($port)
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                        lappend tree_pins "[$inst getName]/[[$out getMTerm] getName]"
                    }
                }
            } else {
                incr tree_sinks($port)
            }
        }
    }
    puts "$tag $port reaches $tree_sinks($port) clock pins through $tree_buffers($port) buffers and inverters, at most $tree_fanout($port) pins a net"
}

# Refuse ideal clocks
# A built tree drives at most a few dozen pins from a net, and a gate's 64 registers at most.
set ideal {}
foreach port {core_clk ring_clk tap_tck} {
    if {$tree_fanout($port) > 128 || $tree_buffers($port) == 0 && $tree_sinks($port) > 32} {
        lappend ideal $port
    }
}
if {[llength $ideal]} {
    give_up "no clock tree on [join $ideal {, }]"
}

# Record the clock-path transition limit that the SDC sets
set clock_slew_limit {}
rename ::set_max_transition ::clock_report_set_max_transition
proc ::set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
        foreach word $args {
            if {[string is double -strict $word]} {
                lappend ::clock_slew_limit $word
            }
        }
    }
    uplevel 1 [list ::clock_report_set_max_transition {*}$args]
}

# Read the constraints
# clock_tree_built stays unset, so the SDC does not move its port delays to the mean
# arrival, which takes minutes here and changes no latency. Clocks are propagated below.
cd $root
read_sdc [file join $constraints $mode.sdc]
puts "$tag read [file join $constraints $mode.sdc]"

# Read the parasitics, or estimate them on a database without signal routing
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Take signoff's extraction first, else the flow's own of the hand-off views
set spef [file join $parasitics $corner.spef]
if {![file exists $spef]} {
    set spef [file join $root build $level views topk_[dict get {SS slow FF fast} $corner].spef]
}
if {[file exists $spef]} {
    read_spef $spef
    puts "$tag parasitics from $spef"
} elseif {$routed} {
    give_up "the layout is routed, but neither [file join $parasitics $corner.spef] nor $spef exists"
} else {
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
    puts "$tag parasitics estimated from placement, since the layout is not routed"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Latency of the rising edge at a clock pin, late side, in ps, for each clock
# Every figure is taken on the late side, so the early and late derates add no skew.
proc latencies {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
        return {}
    }
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

# Collect register and SRAM clock pins
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -quiet "[$inst getName]/*clk*"] {
            dict set sinks [get_full_name $pin] $pin
            lappend sram_pins [get_full_name $pin]
        }
    }
}
if {![llength $sram_pins]} {
    give_up "no SRAM clock pin found"
}

# Measure each sink
proc measure {sinks} {
    set latency {}
    set unreached {}
    dict for {name pin} $sinks {
        set found [latencies $pin]
        if {![dict size $found]} {
            lappend unreached $name
            continue
        }
        dict for {clock time} $found {
            dict set latency $clock $name $time
        }
    }
    return [list $latency $unreached]
}
lassign [measure $sinks] latency unreached

# Release test_se where it stops the clock gates
# OpenSTA passes no edge through an ICG whose SE is held at 1, so in shift mode the
# gated registers would have no clock. Only clock gates and scan muxes read test_se,
# so releasing it changes no clock path.
if {[llength $unreached] && [sta::pin_case_logic_value [sta::get_port_pin [get_ports test_se]]] eq "1"} {
    puts "$tag [llength $unreached] clock pins get no clock with test_se held at 1, so test_se is released"
    unset_case_analysis [get_ports test_se]
    sta::worst_slack_cmd max
    lassign [measure $sinks] latency unreached
}
if {[llength $unreached]} {
    puts "$tag [llength $unreached] clock pins get no propagated clock, such as [join [lrange $unreached 0 4] {, }]"
}

# Registers on paths to or from the streaming and ring ports
set port_inputs [get_ports -quiet {s_axis_* m_axis_tready ring_i_* ring_id*}]
set port_outputs [get_ports -quiet {s_axis_tready m_axis_t* ring_o_*}]
set port_registers {}
foreach inst [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
                   [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $inst] 1
}
puts "$tag [dict size $port_registers] registers on the streaming and ring ports"

# Judge each clock
set failures {}
if {[llength $unreached]} {
    lappend failures "[llength $unreached] clock pins unreached"
}
foreach clock {core_clk ring_clk tap_tck} {
    if {![dict exists $latency $clock]} {
        lappend failures "$clock reaches no sink"
        continue
    }
    set times [dict values [dict get $latency $clock]]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set skew [expr {$latest - $earliest}]
    set sram_times {}
    foreach name $sram_pins {
        if {[dict exists $latency $clock $name]} {
            lappend sram_times [dict get $latency $clock $name]
        }
    }
    puts [format "%s %s %d sinks, insertion %.1f ps (at most %.0f), earliest %.1f ps, skew %.1f ps (at most %.0f)" \
              $tag $clock [llength $times] $latest $insertion_limit $earliest $skew $skew_limit]
    if {[llength $sram_times]} {
        puts [format "%s %s %d SRAM clock pins from %.1f to %.1f ps" $tag $clock [llength $sram_times] \
                  [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
    }
    if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps" $clock $latest]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps" $clock $skew]
    }

    # Spread of port registers around the mean of all registers, SRAMs left out
    set register_times {}
    dict for {name time} [dict get $latency $clock] {
        if {$name ni $sram_pins} {
            lappend register_times $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set worst 0.0
    set worst_name ""
    set count 0
    dict for {name time} [dict get $latency $clock] {
        if {![dict exists $port_registers [string range $name 0 [string last / $name]-1]]} continue
        incr count
        if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_name $name
        }
    }
    if {$count} {
        puts [format "%s %s %d port registers, mean arrival %.1f ps, farthest %.1f ps off at %s (at most %.0f)" \
                  $tag $clock $count $mean $worst $worst_name $port_limit]
        if {$worst > $port_limit} {
            lappend failures [format "%s port register %s %.1f ps from the mean" $clock $worst_name $worst]
        }
    }
}

# Check the slew at every clock tree pin against the SDC's clock-path limit
set slews {}
set unread {}
foreach name [lsort -unique $tree_pins] {
    set pin [get_pins -quiet $name]
    set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max]}]
    if {[string is double -strict $slew]} {
        lappend slews [list $slew $name]
    } else {
        lappend unread $name
    }
}
if {[llength $unread]} {
    puts "$tag no slew at [llength $unread] clock tree pins, such as [join [lrange $unread 0 4] {, }]"
    lappend failures "[llength $unread] clock tree pins without a slew"
}
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst_slew worst_pin
puts [format "%s %d clock tree pins, worst slew %.1f ps at %s" $tag [llength $slews] $worst_slew $worst_pin]
if {[llength $clock_slew_limit]} {
    set limit [tcl::mathfunc::min {*}$clock_slew_limit]
    set over [lmap entry $slews { if {[lindex $entry 0] > $limit} { lindex $entry 1 } else continue }]
    puts [format "%s clock-path slew limit %.1f ps from the SDC, %d pins over" $tag $limit [llength $over]]
    if {[llength $over]} {
        lappend failures "[llength $over] clock tree pins over [format %.1f $limit] ps, such as [join [lrange $over 0 4] {, }]"
    }
} else {
    puts "$tag the SDC sets no clock-path transition limit, so clock slew is reported only"
}

foreach failure $failures {
    puts "$tag $failure"
}
if {[llength $failures]} {
    puts "CLOCK REPORT FAIL"
    exit 1
}
puts "CLOCK REPORT PASS"
