# load, slew and the worst slack of the sinks of the new clock leaf and of
# the leaves that share its feeding net, on a routed layout with its
# parasitics; run on the released layout and on the ECO's, over the slow and
# fast corners together
source $::env(MEMBER_SCRIPTS)/setup.tcl
set clock_tree_built 1
read_stage 6_final
load_parasitics $build/6_final.spef
set block [ord::get_db_block]

set new_flops [dict create]
set lists [open $::env(ECO_CELLS) r]
foreach line [split [read $lists] \n] {
  if {[lindex $line 0] eq "flop"} {
    dict set new_flops [lindex $line 1] 1
  }
}
close $lists

set out [open $::env(LEAF_REPORT) w]
puts $out "leaf sinks new_sinks load_ff max_slew_ps setup_ps hold_ps new_setup_ps new_hold_ps"
set leaves [open $::env(ECO_LEAVES) r]
foreach line [split [string trim [read $leaves]] \n] {
  set name [lindex $line 0]
  if {[$block findNet $name] eq "NULL"} {
    puts $out "$name 0 0 0 0 - - - -"
    continue
  }
  with_output_to_variable text {report_net -corner slow -digits 3 $name}
  if {![regexp {Total capacitance:\s*([0-9.]+)-([0-9.]+)} $text -> load_low load]} {
    error "no total capacitance for $name"
  }
  set sinks 0
  set new_sinks 0
  set slew 0.0
  set setup 1e9
  set hold 1e9
  set new_setup 1e9
  set new_hold 1e9
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    foreach data [get_pins -of_objects $cell -filter "direction == input && name == D"] {
      set pin_setup [expr {min($pin_setup, [get_property $data slack_max])}]
      set pin_hold [expr {min($pin_hold, [get_property $data slack_min])}]
    }
    if {[dict exists $new_flops $cell_name]} {
      incr new_sinks
      set new_setup [expr {min($new_setup, $pin_setup)}]
      set new_hold [expr {min($new_hold, $pin_hold)}]
    } else {
      incr sinks
      set setup [expr {min($setup, $pin_setup)}]
      set hold [expr {min($hold, $pin_hold)}]
    }
  }
  if {!$new_sinks} {
    set new_setup ""
    set new_hold ""
  } else {
    set new_setup [format %.1f $new_setup]
    set new_hold [format %.1f $new_hold]
  }
  if {$sinks} {
    set setup [format %.1f $setup]
    set hold [format %.1f $hold]
  } else {
    set setup -
    set hold -
  }
  if {$new_setup eq ""} {
    set new_setup -
    set new_hold -
  }
  puts $out [format "%s %d %d %.2f %.1f %s %s %s %s" $name $sinks $new_sinks $load $slew $setup $hold $new_setup $new_hold]
}
close $leaves
close $out
