# times in ps, loads in fF

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "lag_tx.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  create_clock -name clk -period 900 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# A block view characterized at the typical corner alone gets 10% instead of 5%.
# The flow and sign-off name such views in typical_only_cells, normally empty.
if {[info exists ::typical_only_cells] && [llength $::typical_only_cells]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $::typical_only_cells]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells $::typical_only_cells]
}

# test control
# The tester holds scan_en and test_mode in each mode. The layout flow sets
# lag_tx_test_free to leave them open, so that shift paths get hold repair.
if {![info exists ::lag_tx_test_free] || !$::lag_tx_test_free} {
  set test_level [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_level [get_ports scan_en]
  set_case_analysis $test_level [get_ports test_mode]
}

# drivers and loads
# The hand-off timing views are written without the clock driver, which
# would otherwise be counted into every arc of the view.
if {[info exists ::lag_tx_no_clock_driver] && $::lag_tx_no_clock_driver} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ingress from the switch core
set ingress_inputs [get_ports -filter "direction == input" {in0_* in1_*}]
set ingress_outputs [get_ports -filter "direction == output" {in0_* in1_*}]
set_input_delay {*}$core_clock -max 360 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 360 $ingress_outputs
set_output_delay {*}$core_clock -min 0 $ingress_outputs

# member MACs at the die edge
set mac_inputs [get_ports -filter "direction == input" mac_*]
set mac_outputs [get_ports -filter "direction == output" mac_*]
set_input_delay {*}$core_clock -max 450 $mac_inputs
set_input_delay {*}$core_clock -min 0 $mac_inputs
set_output_delay {*}$core_clock -max 450 $mac_outputs
set_output_delay {*}$core_clock -min 0 $mac_outputs

# configuration ring
set_input_delay {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# scan ports
# Chain 39 of the top and chain 15 of every member shift on ring_clk, the rest
# on clk. A fifth of the clock period is left to the tester on each side.
set members [expr {([llength [get_ports scan_in*]] - 40) / 16}]
set ring_chains [list 39]
for {set member 0} {$member < $members} {incr member} {
  lappend ring_chains [expr {40 + 16 * $member + 15}]
}
set core_chains {}
for {set chain 0} {$chain < 40 + 16 * $members} {incr chain} {
  if {$chain ni $ring_chains} {
    lappend core_chains $chain
  }
}
set core_scan_delay [expr {$mode eq "shift" ? 2000 : 180}]
foreach {clock_words chains delay} [list $core_clock $core_chains $core_scan_delay $ring_clock $ring_chains 2000] {
  set scan_inputs [get_ports [lmap chain $chains { string cat "scan_in\[" $chain "\]" }]]
  set scan_outputs [get_ports [lmap chain $chains { string cat "scan_out\[" $chain "\]" }]]
  set_input_delay {*}$clock_words -max $delay $scan_inputs
  set_input_delay {*}$clock_words -min 0 $scan_inputs
  set_output_delay {*}$clock_words -max $delay $scan_outputs
  set_output_delay {*}$clock_words -min 0 $scan_outputs
}
if {$mode eq "func"} {
  # With scan_en low the scan ports carry nothing that the core uses or
  # sends, so their paths are false in func mode. Shift mode times them.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# asynchronous resets
# Both resets enter a two-flop synchronizer in the hub, so hold at the first
# flop is meaningless. The delay is bounded by the destination period to keep
# the reset wire short and its arrival known.
set_max_delay -ignore_clock_latency 900 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 900 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clock domain crossings
# clk and ring_clk are asynchronous. Every crossing goes through the ring
# node's synchronized handshake, with address and data held stable while it
# runs, so hold across the domains is not checked. The data path is bounded by
# one core period so that it settles before the synchronized request is seen.
set_max_delay -ignore_clock_latency 900 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 900 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
