source $::env(MEMBER_SCRIPTS)/setup.tcl

read_verilog $build/1_synth.v
link_design lag_member
read_sdc $::env(MEMBER_SDC)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE)

# outline: core and die alike, 285 times 0.432 um wide and 15 times 8.64 um
# tall. Fifteen rows is the shortest outline that keeps the long side on the
# spine, and the width brings the routed partition to 62%.
set die_width [format %.3f [expr {285 * 0.432}]]
set die_height [format %.3f [expr {15 * 8.64}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

source $scripts/tracks.tcl
source $scripts/macros.tcl
source $scripts/taps.tcl
source $scripts/power.tcl
source $scripts/pins.tcl
source $scripts/scan_swap.tcl
run_hook floorplan

report_design_area
write_stage 2_floorplan
