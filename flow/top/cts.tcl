source flow/top/corners.tcl
read_stage 3_place
source flow/top/geometry.tcl

source flow/top/clock_trunk.tcl

# trees below the taps, behind the clock gates and on ring_clk
set tree_nets [concat $register_nets $gated_nets [[$block findBTerm ring_clk] getNet]]
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
run_hook cts

set clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source flow/top/clock_balance.tcl
source flow/top/scan_reorder.tcl

# port budgets count from the mean arrival, which the balance moved
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 2
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 4_cts
source flow/top/clock_report.tcl
source flow/top/report.tcl
source flow/top/figures.tcl
report_design_area

write_stage 4_cts
