# Area and utilization report

# Count cells, taps and macros, and the SLVT share
# Fill cells are left out, as the utilization target counts only what the design needs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
array unset cell_count
array unset cell_area
array set cell_count {cells 0 spares 0 taps 0 macros 0 slvt 0}
array set cell_area {cells 0.0 spares 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set kind macros
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set kind taps
  } elseif { [$master isFiller] || [string match DECAP* [$master getName]] } {
    continue
  } elseif { [string match spare_* [$inst getName]] } {
    set kind spares
  } else {
    set kind cells
    if { [string match *_SL [$master getName]] } {
      incr cell_count(slvt)
    }
  }
  incr cell_count($kind)
  set cell_area($kind) [expr {$cell_area($kind) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {100.0 * ($cell_area(cells) + $cell_area(spares) + $cell_area(taps) + $cell_area(macros)) / $core_area}]
set channel [open $area_report w]
foreach kind {cells spares taps macros} {
  set line [format "%s: %-6s %6d  %9.1f um2" $stage $kind $cell_count($kind) $cell_area($kind)]
  puts $line
  puts $channel $line
}
set line [format "%s: core %.1f um2, utilization %.1f%%" $stage $core_area $utilization]
puts $line
puts $channel $line
set line [format "%s: SLVT %d cells, %.1f%%" $stage $cell_count(slvt) [expr {100.0 * $cell_count(slvt) / $cell_count(cells)}]]
puts $line
puts $channel $line
close $channel
