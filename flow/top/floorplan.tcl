source flow/top/libraries.tcl
read_verilog $::env(TOP_BUILD)/1_synth.v
link_design $::env(TOP_LEVEL)
set lag_tx_test_free 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/top/geometry.tcl

# die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# tracks
# Every track starts at the die corner with no offset, so that a copy mirrored
# about its own axis still lands on the top's tracks. M2 keeps the kit's seven
# tracks per row, and M6 has tracks only between the reserved ones.
make_tracks M1 -x_offset 0 -x_pitch 0.036 -y_offset 0 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0 -x_pitch 0.036 -y_offset 0 -y_pitch 0.036
make_tracks M4 -x_offset 0 -x_pitch 0.048 -y_offset 0 -y_pitch 0.048
make_tracks M5 -x_offset 0 -x_pitch 0.048 -y_offset 0 -y_pitch 0.048
make_tracks M6 -x_offset 0 -x_pitch 0.064 -y_offset 0.064 -y_pitch 0.192
make_tracks M6 -x_offset 0 -x_pitch 0.064 -y_offset 0.128 -y_pitch 0.192
make_tracks M7 -x_offset 0 -x_pitch 0.064 -y_offset 0 -y_pitch 0.064
make_tracks M8 -x_offset 0 -x_pitch 0.080 -y_offset 0 -y_pitch 0.080
make_tracks M9 -x_offset 0 -x_pitch 0.080 -y_offset 0 -y_pitch 0.080
set_routing_layers -signal M2-M7

# partitions
# Member 2k sits east of the spine in row k as drawn, member 2k+1 west of it
# mirrored, so that both spine edges face the hub and corridor.
dict for {member inst} $member_cells {
  set row [expr {$member / 2}]
  set y [expr {$south_channel + $row * $row_pitch}]
  if {$member % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $spine_right $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $edge_strip $y] -orientation MY -exact
  }
  $inst setPlacementStatus FIRM
  set keep [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $keep $keep $keep $keep
}

# rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source flow/top/pins.tcl
source flow/top/power.tcl
source flow/top/reserve.tcl
source flow/top/scan_swap.tcl

write_db $::env(TOP_BUILD)/2_floorplan.odb
write_def $::env(TOP_BUILD)/2_floorplan.def
