# Timing through the changed pins

source flow/load.tcl
source eco/eco1/eco_procs.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}

# Report the worst setup and hold path through each moved pin
set report [open $::env(REPORT) w]
foreach edit [read_lines $::env(REPORTS)/map_edits.rpt] {
  lassign [split $edit \t] inst_name pin before after
  set inst [find_inst $inst_name]
  set iterm [inst_pin $inst $pin]
  if { [$iterm isOutputSignal] || [string match "(tie*" $after] } {
    continue
  }
  set sta_pin [get_pins [$inst getName]/$pin]
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -through $sta_pin -path_delay $delay -corner $corner]
    if { [llength $paths] == 0 } {
      error "changed paths: no $delay path through $inst_name/$pin"
    }
    set slack [sta::format_time [[lindex $paths 0] slack] 1]
    puts [format "changed paths: %s/%s, %s corner, %s slack %s ps" $inst_name $pin $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    puts $report [format "%s/%s\t%s\t%s\t%s" $inst_name $pin $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
  }
}
close $report

# Keep the full paths for the record
foreach {delay corner} {max slow min fast} {
  set pins {}
  foreach edit [read_lines $::env(REPORTS)/map_edits.rpt] {
    lassign [split $edit \t] inst_name pin before after
    if { ![[inst_pin [find_inst $inst_name] $pin] isOutputSignal] && ![string match "(tie*" $after] } {
      lappend pins [get_pins [[find_inst $inst_name] getName]/$pin]
    }
  }
  report_checks -through $pins -path_delay $delay -corner $corner -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 -group_path_count 4 > $::env(REPORTS)/changed_paths_$delay.rpt
}
