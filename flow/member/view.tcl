source $::env(MEMBER_SCRIPTS)/setup.tcl

# the view counts no driver on the clock, since the top's tree drives it
set lag_member_no_clock_driver 1
source $scripts/abstract_source.tcl

foreach name {clk ring_clk} {
  [[ord::get_db_block] findBTerm $name] setSigType CLOCK
}

# only this corner's libraries are loaded in this session
set view $::env(VIEW_NAME)
write_timing_model -library_name lag_member_$view -cell_name lag_member $build/lag_member_$view.lib.new
file rename -force $build/lag_member_$view.lib.new $build/lag_member_$view.lib
