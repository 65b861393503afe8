# Final figures, one corner and one mode to a session, as sign-off times them:
# with a single corner loaded the constraints take their port reference from
# that corner's own clock arrivals.
set corner $::env(FIGURE_CORNER)
set mode $::env(FIGURE_MODE)
set ::SIGNOFF_MODE $mode

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MEMBER_LEF)
define_corners $corner
if {$corner eq "slow"} {
  set libraries [concat $::env(SLOW_LIBS) $::env(MEMBER_LIB)]
} else {
  set libraries [concat $::env(FAST_LIBS) $::env(MEMBER_FAST_LIB)]
}
foreach lib $libraries {
  read_liberty $lib
}

read_db $::env(TOP_BUILD)/6_final.odb
set ::clock_tree_built 1
read_spef $::env(TOP_BUILD)/6_final.spef
read_sdc $::env(TOP_SDC)

# worst paths overall and at the ports
set report $::env(TOP_BUILD)/6_final_${mode}_${corner}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
report_checks -path_delay max -from $inputs -group_path_count 5 > $report.ports_setup.rpt
report_checks -path_delay max -to $outputs -group_path_count 5 >> $report.ports_setup.rpt
report_checks -path_delay min -from $inputs -group_path_count 5 > $report.ports_hold.rpt
report_checks -path_delay min -to $outputs -group_path_count 5 >> $report.ports_hold.rpt

proc worst_port_slack {delay inputs outputs} {
  set worst {}
  foreach path [concat [find_timing_paths -path_delay $delay -from $inputs] [find_timing_paths -path_delay $delay -to $outputs]] {
    lappend worst [get_property $path slack]
  }
  if {![llength $worst]} {
    error "no timed path at the ports"
  }
  tcl::mathfunc::min {*}$worst
}

# func figures go under the routed gate's own names
set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
set figures [open $report.figures w]
puts $figures [format "${prefix}setup_wns_%s_ps %.1f" $corner [worst_slack -max]]
puts $figures [format "${prefix}setup_tns_%s_ps %.1f" $corner [total_negative_slack -max]]
puts $figures [format "${prefix}hold_wns_%s_ps %.1f" $corner [worst_slack -min]]
puts $figures [format "${prefix}hold_tns_%s_ps %.1f" $corner [total_negative_slack -min]]
puts $figures [format "${prefix}port_setup_wns_%s_ps %.1f" $corner [worst_port_slack max $inputs $outputs]]
puts $figures [format "${prefix}port_hold_wns_%s_ps %.1f" $corner [worst_port_slack min $inputs $outputs]]
close $figures
puts [exec cat $report.figures]
