# route what the patch changed: wires of nets whose pins changed are taken
# out, and the rest of the released routing stays
source $::env(MEMBER_SCRIPTS)/setup.tcl
set clock_tree_built 1
read_stage 7_2_place
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

proc track_pattern {layer_name} {
  set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  list [$grid getGridX] [$grid getGridY]
}
set m6_tracks [track_pattern M6]

global_route -start_incremental

set changed 0
set gone 0
set nets_file [open $build/eco_nets.txt r]
foreach name [lsort -unique [split [string trim [read $nets_file]] \n]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr gone
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
close $nets_file
puts "eco route: wires taken out of $changed nets, $gone touched nets swept with their cells"

global_route -end_incremental -congestion_report_file $build/7_3_route.congestion.rpt
detailed_route -droute_end_iter 64 -verbose 1

drt::check_drc -output_file $build/7_3_route.drc.rpt
if {[file size $build/7_3_route.drc.rpt] > 0} {
  error "the router left violations, listed in $build/7_3_route.drc.rpt"
}
if {[track_pattern M6] ne $m6_tracks} {
  error "the router changed the M6 tracks"
}
set antennas [check_antennas -report_file $build/7_3_route.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations"
}

global_connect
check_placement -verbose
write_stage 7_3_route
