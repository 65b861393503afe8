set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc port_bits {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

proc data_bits {first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "wr_data\[$bit\]" "respray_data\[$bit\]"
  }
  return $names
}

# spine edge, south to north: the south SRAM row's words, control, the
# sideband and the north row's words, each write bit beside its re-spray bit
set west [data_bits 0 319]
lappend west {*}[port_bits {
  status_* respray_req_* respray_valid respray_poison respray_error
  wr_valid wr_poison wr_respray wr_peer_credit*
  clk rst_n test_mode scan_en scan_in* scan_out*
  ring_clk ring_rst_n ring_node* ring_in_* ring_out_*
  wr_channel* wr_sequence* wr_last wr_length*
  respray_channel* respray_sequence* respray_last respray_length*
}]
lappend west {*}[data_bits 320 511]

# MAC edge
set east [port_bits {
  mac_data* mac_beat* mac_valid mac_ready mac_channel* mac_sequence* mac_last
  mac_length* mac_poison mac_error mac_credit_* mac_ack_* mac_link_*
  mac_port_reset
}]

set placed [concat $west $east]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  error "a port is in two pin groups"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no pin group"
  }
}

# slots on every other M4 track and on the first free M6 track of each
# 0.192 um period, about 15 pins per micron; spread takes every n-th slot
proc pin_slots {count spread} {
  set slots {}
  for {set track 1} {$track * 0.096 * $spread < $::die_height} {incr track} {
    lappend slots [list [expr {$track * 0.096 * $spread}] M4]
  }
  for {set track 0} {0.064 + $track * 0.192 * $spread < $::die_height} {incr track} {
    lappend slots [list [expr {0.064 + $track * 0.192 * $spread}] M6]
  }
  set slots [lsort -real -index 0 $slots]
  set middle [lsearch -sorted -real -index 0 -bisect $slots [expr {$::die_height / 2}]]
  set first [expr {$middle - $count / 2}]
  return [lrange $slots $first [expr {$first + $count - 1}]]
}

foreach {names x spread} [list $west 0 1 $east $die_width 2] {
  set slots [pin_slots [llength $names] $spread]
  foreach name $names slot $slots {
    lassign $slot y layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  set low [lindex $slots 0 0]
  set high [lindex $slots end 0]
  puts [format "pins: %d at x = %.3f from y = %.3f to %.3f" [llength $names] $x $low $high]
}
