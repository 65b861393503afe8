set_thread_count $::env(TOP_THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MEMBER_LEF)

# one corner per session
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_MEMBER_LIB)

set build $::env(TOP_BUILD)
read_db $build/6_final.odb

# the view counts no driver on the clock, since the chip's tree drives it
set clock_tree_built 1
set lag_tx_no_clock_driver 1
read_sdc $::env(TOP_SDC)
read_spef $build/6_final.spef

foreach name {clk ring_clk} {
  [[ord::get_db_block] findBTerm $name] setSigType CLOCK
}

# the views name the cell by its level, since two tops may stand on one chip
set level $::env(TOP_LEVEL)
set view $::env(VIEW_NAME)
write_timing_model -library_name ${level}_$view -cell_name $level $build/${level}_$view.lib.new
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef.new
  file rename -force $build/$level.lef.new $build/$level.lef
}
file rename -force $build/${level}_$view.lib.new $build/${level}_$view.lib
