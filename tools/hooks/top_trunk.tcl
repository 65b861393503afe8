# clock trunk on M7 alone, routed ahead of other nets and no longer than its
# pins' span allows; the two branches at one length
set trunk_nets {}
foreach net [get_nets -quiet {clk clk_trunk_*_out clk_root_out clk_branch_*_out}] {
  set db_net [sta::sta_to_db_net $net]
  set xs {}
  set ys {}
  foreach term [concat [$db_net getITerms] [$db_net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
  set_net_routing -layers M7 -max_length [format %.1f [expr {1.1 * $span + 4.0}]] [get_full_name $net]
  lappend trunk_nets [get_full_name $net]
}
set branches [lsearch -all -inline $trunk_nets clk_branch_*]
if {[llength $branches] > 1} {
  set_net_routing -match_length 2.0 $branches
}
puts "clock trunk: [llength $trunk_nets] nets held to M7"
