set report $build/$report_stage

# paths at each corner
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report.setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report.hold_$corner.rpt
  report_clock_latency -clock clk -corner $corner -digits 1 > $report.latency_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# register clock arrivals of clk, midway between early and late
proc register_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [[[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] getName]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# figures for the run table
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set figures [open $report.figures w]
foreach corner {slow fast} {
  puts $figures [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $figures [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $figures [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $figures [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
  set arrivals [lsort -real [register_arrivals $corner]]
  puts $figures [format "clk_latency_%s_ps %.1f" $corner [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $figures [format "clk_register_spread_%s_ps %.1f" $corner [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
puts $figures [format "cells %d" $cells]
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $figures
puts [exec cat $report.figures]
