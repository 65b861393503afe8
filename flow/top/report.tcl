# failing setup paths by start, end and logic depth, for the RTL owners
set report [open $::env(TOP_BUILD)/$stage.failing_paths.rpt w]
puts $report [format "%-10s %-6s %-60s %s" slack levels startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set instance [get_property $pin full_name]
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
      lappend cells $instance
    }
  }
  puts $report [format "%-10.1f %-6d %-60s %s" [get_property $path slack] [llength $cells] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
