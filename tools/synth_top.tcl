set_thread_count $::env(TOP_THREADS)

# slow corner; the partition's view comes last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SLOW_LIBS)
read_liberty $::env(MEMBER_LIB)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS)

# lag_member is hardened on its own and stays an instance
read_rtl -top $::env(TOP_LEVEL) -blackbox lag_member {*}$::env(TOP_RTL)

# registers pair by name and polarity with the RTL, for the equivalence
# and reset checks of sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# each scan output gets its own tie cell, so the layout can stitch the
# chains one port at a time
set_tie_cells -per_port

set lag_tx_test_free 1
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

# clock gates stay even where synthesis could prove them always on
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

synthesize -effort high

set reports $::env(TOP_BUILD)
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_timing.rpt
report_wns > $reports/synth_wns.rpt
write_netlist $::env(SYNTH_OUT)
