source flow/top/corners.tcl
read_stage 5_eco
source flow/top/geometry.tcl

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_stage 6_final
set physical {}
foreach vt {L R SL} {
  foreach cell {TAPCELL FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend physical ${cell}_ASAP7_75t_$vt
  }
}
write_verilog -remove_cells $physical $::env(TOP_BUILD)/6_final.v

# parasitics, one rule set for both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef
read_spef $::env(TOP_BUILD)/6_final.spef

set stage 6_final
source flow/top/clock_report.tcl
source flow/top/report.tcl
source flow/top/figures.tcl
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock_expanded \
    > $::env(TOP_BUILD)/6_final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock_expanded \
    > $::env(TOP_BUILD)/6_final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(TOP_BUILD)/6_final_electrical.rpt
