set_thread_count $::env(MEMBER_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
# one corner per session: the slow libraries, or a view's own corner; the
# repair stages behind the tree load the slow and fast corners together
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  set corner_libs $::env(SLOW_LIBS)
  if {[info exists ::env(VIEW_LIBS)]} {
    set corner_libs $::env(VIEW_LIBS)
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
}

set build $::env(MEMBER_BUILD)
set scripts $::env(MEMBER_SCRIPTS)

# the layout leaves scan_en and test_mode open, so shift paths get hold repair
set lag_member_test_free 1

proc run_hook {stage} {
  foreach hook [glob -nocomplain $::env(PNR_HOOKS)/member_$stage.tcl] {
    source $hook
  }
}

# behind the tree the port budgets count from the mean clock arrival, which
# the SDC finds only with clock_tree_built set and the clocks propagated
proc read_stage {stage} {
  read_db $::build/$stage.odb
  read_sdc $::env(MEMBER_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(SET_RC)
  set_dont_use $::env(DONT_USE)
}

proc write_stage {stage} {
  write_db $::build/$stage.odb.new
  write_def $::build/$stage.def
  file rename -force $::build/$stage.odb.new $::build/$stage.odb
}

# behind the tree the SDC counts port budgets from the mean register clock
# arrival under the parasitics loaded at the time, so it is read again once
# they are in; a load that the SDC sets after a SPEF is timed wrongly until
# the SPEF is read again, so that is read twice
proc load_parasitics {source} {
  if {$source in {placement global_routing}} {
    estimate_parasitics -$source
  } else {
    read_spef $source
  }
  read_sdc $::env(MEMBER_SDC)
  set_propagated_clock [all_clocks]
  if {$source in {placement global_routing}} {
    estimate_parasitics -$source
  } else {
    read_spef $source
  }
}

