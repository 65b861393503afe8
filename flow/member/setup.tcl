set_thread_count $::env(MEMBER_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
  read_lef $lef
}
# one corner per session: the slow libraries, or a view's own corner
set corner_libs $::env(SLOW_LIBS)
if {[info exists ::env(VIEW_LIBS)]} {
  set corner_libs $::env(VIEW_LIBS)
}
foreach lib $corner_libs {
  read_liberty $lib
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

proc read_stage {stage} {
  read_db $::build/$stage.odb
  read_sdc $::env(MEMBER_SDC)
  source $::env(SET_RC)
  set_dont_use $::env(DONT_USE)
}

proc write_stage {stage} {
  write_db $::build/$stage.odb.new
  write_def $::build/$stage.def
  file rename -force $::build/$stage.odb.new $::build/$stage.odb
}
