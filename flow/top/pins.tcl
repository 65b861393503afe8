# ingress, ring, clocks, resets and test on the south edge across the spine
set south_pins {}
foreach port [get_ports {in0_* in1_* ring_* clk rst_n scan_* test_mode}] {
  lappend south_pins [get_full_name $port]
}
set_io_pin_constraint -pin_names $south_pins -region bottom:[format %.3f $spine_left]-[format %.3f $spine_right]

# each member's MAC slice on the die edge beside its partition
set mac_bits {}
foreach port [get_ports mac_*] {
  set name [get_full_name $port]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend mac_bits $bus [list $bit $name]
  } else {
    dict lappend mac_bits $name [list 0 $name]
  }
}
for {set member 0} {$member < $members} {incr member} {
  set names {}
  dict for {bus bits} $mac_bits {
    set width [expr {[llength $bits] / $members}]
    foreach entry $bits {
      lassign $entry bit name
      if {$bit / $width == $member} {
        lappend names $name
      }
    }
  }
  set bottom [expr {$south_channel + ($member / 2) * $row_pitch}]
  set top [expr {$bottom + $member_height}]
  set side [expr {$member % 2 == 0 ? "right" : "left"}]
  set_io_pin_constraint -pin_names $names -region $side:[format %.3f $bottom]-[format %.3f $top]
}

# Pins stand at least two tracks apart. At one track every M3 track at the
# south edge held a pin, and the router left shorts between neighbouring
# scan pins wherever another wire had to pass on M3 beside them.
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
