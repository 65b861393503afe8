source flow/top/clock_groups.tcl

# arrival at every tap and of every group at both corners; a partition's
# arrival includes its insertion delay
set report [open $::env(TOP_BUILD)/$stage.clock.rpt w]
puts $report [format "partition insertion delay from the views: slow %.1f ps, fast %.1f ps" \
  [dict get $partition_insertion slow] [dict get $partition_insertion fast]]
puts $report [format "%-4s %-64s %6s %9s %9s" tap load sinks slow_ps fast_ps]
for {set row 0} {$row < $rows} {incr row} {
  set tap [get_pins clk_tap_$row/Y]
  puts $report [format "%-4d %-64s %6s %9.1f %9.1f" $row "tap output" - \
    [clock_arrival $tap slow] [clock_arrival $tap fast]]
}
set spread {}
foreach group [clock_groups] {
  lassign $group row head sinks
  set line [format "%-4d %-64s %6d" $row [group_name $head $sinks] [llength $sinks]]
  foreach scene {slow fast} {
    set arrival [group_arrival $sinks $scene]
    dict lappend spread $scene $arrival
    append line [format " %9.1f" $arrival]
  }
  puts $report $line
}
dict for {scene arrivals} $spread {
  puts $report [format "%s corner: groups from %.1f to %.1f ps, spread %.1f ps" $scene \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
close $report

foreach scene {slow fast} {
  report_clock_skew -scene $scene
  report_clock_latency -scene $scene
}
