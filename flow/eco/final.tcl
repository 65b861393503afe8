source $::env(MEMBER_SCRIPTS)/setup.tcl
set clock_tree_built 1
read_stage $::env(ECO_FINAL_FROM)
set block [ord::get_db_block]

write_stage 6_final

# the netlist leaves out fill and taps, which have no function
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final.spef
load_parasitics $build/6_final.spef

set report_stage 6_final
source $scripts/corner_report.tcl
