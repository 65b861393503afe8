source $::env(MEMBER_SCRIPTS)/setup.tcl
set clock_tree_built 1
read_stage 4_cts
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# the M6 tracks as the floorplan laid them, one in three kept free for the
# buses that are routed over the port
proc track_pattern {layer_name} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  list [$grid getGridX] [$grid getGridY]
}
set m6_tracks [track_pattern M6]

global_route -congestion_iterations 100 -congestion_report_file $build/5_route.congestion.rpt -verbose
run_hook global_route

# repair on the global routes
global_route -start_incremental
load_parasitics global_routing
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_route.congestion.rpt

detailed_route -droute_end_iter 64 -verbose 1
run_hook detailed_route

# the router's own check, after any repair that routed again
drt::check_drc -output_file $build/5_route.drc.rpt
if {[file size $build/5_route.drc.rpt] > 0} {
  error "the router left violations, listed in $build/5_route.drc.rpt"
}

# the router may align tracks to the rows, which must not move the blocked M6 tracks
if {[track_pattern M6] ne $m6_tracks} {
  error "the router changed the M6 tracks"
}

# ASAP7's technology LEF has no antenna rules, so a count above 0 is a fault
set antennas [check_antennas -report_file $build/5_route.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the database goes out before extraction, which drops the router's patches
write_stage 5_route
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_route.spef
load_parasitics $build/5_route.spef
set report_stage 5_route
source $scripts/corner_report.tcl
