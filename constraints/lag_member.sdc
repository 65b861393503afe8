# mode
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::lag_member_mode]} {
    set sdc_mode $::lag_member_mode
}
if {$sdc_mode ni {func shift}} {
    error "lag_member.sdc: unknown mode $sdc_mode"
}

# clocks
if {$sdc_mode eq "func"} {
    set clk_period 900
} else {
    set clk_period 10000
}
set ring_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM Liberty is typical only, so its delays carry 10% either way and
# its setup and hold checks grow by 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# test pins
# the tester holds scan_en and test_mode in each mode; the layout flow sets
# lag_member_test_free to leave them open, so that shift paths get hold repair
if {![info exists ::lag_member_test_free] || !$::lag_member_test_free} {
    set test_level [expr {$sdc_mode eq "shift" ? 1 : 0}]
    set_case_analysis $test_level [get_ports scan_en]
    set_case_analysis $test_level [get_ports test_mode]
}

# ports by interface
# rst_n and ring_rst_n come synchronized from the hub, so they are timed as data
set spine_inputs [get_ports {wr_* respray_req_* rst_n scan_en test_mode}]
set spine_outputs [get_ports {respray_valid respray_data* respray_channel* respray_sequence* respray_last respray_length* respray_poison respray_error status_*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set mac_inputs [get_ports {mac_ready mac_credit_* mac_ack_* mac_link_up}]
set mac_outputs [get_ports {mac_valid mac_data* mac_beat* mac_channel* mac_sequence* mac_last mac_length* mac_poison mac_error mac_link_reset mac_port_reset}]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n ring_node*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set ring_scan_input [get_ports {scan_in[15]}]
set ring_scan_output [get_ports {scan_out[15]}]

# drivers and loads
set port_driver BUFx4_ASAP7_75t_R
foreach group [list $spine_inputs $core_scan_inputs $mac_inputs $ring_inputs $ring_scan_input] {
    set_driving_cell -lib_cell $port_driver -pin Y $group
}
# the timing views are written without the clock driver, which would
# otherwise be counted into every arc of the abstract
if {![info exists ::lag_member_no_clock_driver] || !$::lag_member_no_clock_driver} {
    set_driving_cell -lib_cell $port_driver -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]
set_max_transition 100 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# spine edge, clk
# the spine gets 60% of the 900 ps period on each boundary path; -6 ps on
# the early side keeps 6 ps of hold margin for flat timing across levels
set spine_delay 540
set spine_hold -6
set_input_delay {*}$core_clock -max $spine_delay $spine_inputs
set_input_delay {*}$core_clock -min $spine_hold $spine_inputs
set_output_delay {*}$core_clock -max $spine_delay $spine_outputs
set_output_delay {*}$core_clock -min $spine_hold $spine_outputs

# scan chains 0 to 14, clk
set_input_delay {*}$core_clock -max $spine_delay $core_scan_inputs
set_input_delay {*}$core_clock -min $spine_hold $core_scan_inputs
set_output_delay {*}$core_clock -max $spine_delay $core_scan_outputs
set_output_delay {*}$core_clock -min $spine_hold $core_scan_outputs

# MAC edge, clk
# the top's 450 ps count from its die pins; between those and this edge the
# top spends about 20 ps in its port buffer and 5 ps in the strip's wire and
# derate, so the member sees 475 ps outside
set mac_delay 475
set_input_delay {*}$core_clock -max $mac_delay $mac_inputs
set_input_delay {*}$core_clock -min $spine_hold $mac_inputs
set_output_delay {*}$core_clock -max $mac_delay $mac_outputs
set_output_delay {*}$core_clock -min $spine_hold $mac_outputs

# ring, ring_clk
# 60% of the ring period outside, as on the spine; ring_node is a strap
set ring_delay 6000
set_input_delay {*}$ring_clock -max $ring_delay $ring_inputs
set_input_delay {*}$ring_clock -min $spine_hold $ring_inputs
set_output_delay {*}$ring_clock -max $ring_delay $ring_outputs
set_output_delay {*}$ring_clock -min $spine_hold $ring_outputs

# scan chain 15, ring_clk
set_input_delay {*}$ring_clock -max $spine_delay $ring_scan_input
set_input_delay {*}$ring_clock -min $spine_hold $ring_scan_input
set_output_delay {*}$ring_clock -max $spine_delay $ring_scan_output
set_output_delay {*}$ring_clock -min $spine_hold $ring_scan_output

# clock domain crossings
# every crossing lands on a two-flop synchronizer or on a word that a
# synchronized handshake qualifies, so only its delay matters: it is bounded
# by one core period, so the word settles before the request is seen
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the two clocks have no phase relation, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
