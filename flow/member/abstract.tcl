source $::env(MEMBER_SCRIPTS)/setup.tcl

# the views count no driver on the clock, since the top's tree drives it
set lag_member_no_clock_driver 1
read_stage $::env(MEMBER_ABSTRACT_FROM)

set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# clock pins
foreach name {clk ring_clk} {
  [[ord::get_db_block] findBTerm $name] setSigType CLOCK
}

# one corner per session: the slow corner alone is loaded here
write_abstract_lef -bloat_occupied_layers $build/lag_member.lef.new
write_timing_model -library_name lag_member_slow -cell_name lag_member $build/lag_member_slow.lib
file rename -force $build/lag_member.lef.new $build/lag_member.lef
