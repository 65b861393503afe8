read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MEMBER_LEF)

# From the clock tree on, both corners are loaded, so that setup and hold are
# repaired in one pass. Each corner takes the partition's own view of it.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MEMBER_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MEMBER_FAST_LIB)] {
  read_liberty -corner fast $lib
}

proc run_hook {stage} {
  foreach hook [glob -nocomplain $::env(PNR_HOOKS)/top_$stage.tcl] {
    source $hook
  }
}

proc read_stage {stage} {
  read_db $::env(TOP_BUILD)/$stage.odb
  set ::lag_tx_test_free 1
  set ::clock_tree_built [expr {$stage ne "3_place"}]
  read_sdc $::env(TOP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal M2-M7 -clock M6-M7
  run_hook trunk
}

proc write_stage {stage} {
  write_db $::env(TOP_BUILD)/$stage.odb.new
  write_def $::env(TOP_BUILD)/$stage.def
  file rename -force $::env(TOP_BUILD)/$stage.odb.new $::env(TOP_BUILD)/$stage.odb
}
