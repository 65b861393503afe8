source flow/top/corners.tcl
read_stage 4_cts
source flow/top/geometry.tcl

# global route
# The reserved M6 tracks stay blocked by the floorplan's obstructions. With
# the full capacity, the global route packed the hub beside the west
# partitions of rows 0 and 1 to 147% of what the detailed route could fill,
# so every layer keeps 15% in hand. A few overflowing edges at the
# partitions' spine edges are left to the detailed route, and the overflow
# is reported in the congestion report.
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_report_file $::env(TOP_BUILD)/5_route.congestion.rpt -verbose -allow_congestion
set ::setup_repair_options {}
run_hook global_route

# Only setup is repaired on the global routes, and the clock tree stays as
# built. Limits and hold wait for the extracted parasitics of the detailed
# route: repair_design here buffered every corridor net that crosses a
# partition, and hold repair added over 10,000 buffers for a few hundred
# ends. The repair changes only the cells of failing paths: when it sized
# every cell together, over 18,000 grew and the incremental route ended with
# an overflow of 2,454 beside the hub. The hook names the options for that.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_last_gasp {*}$::setup_repair_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set stage 5_global_route
source flow/top/figures.tcl

# Fillers go in before the detailed route, so that the router sees their
# rails and no decap lands on a finished wire.
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $::env(TOP_BUILD)/5_route.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
source flow/top/reroute.tcl
route_violations_again $::env(TOP_BUILD)/5_route.drc.rpt
run_hook detailed_route
set stage 5_route
source flow/top/figures.tcl

write_stage 5_route
