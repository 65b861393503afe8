source $::env(MEMBER_SCRIPTS)/setup.tcl

# the views count no driver on the clock, since the top's tree drives it
set lag_member_no_clock_driver 1
source $scripts/abstract_source.tcl

# clock pins
foreach name {clk ring_clk} {
  [[ord::get_db_block] findBTerm $name] setSigType CLOCK
}

# one corner per session: the slow corner alone is loaded here
write_abstract_lef -bloat_occupied_layers $build/lag_member.lef.new
write_timing_model -library_name lag_member_slow -cell_name lag_member $build/lag_member_slow.lib
file rename -force $build/lag_member.lef.new $build/lag_member.lef
