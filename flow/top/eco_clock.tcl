source flow/top/corners.tcl
read_stage 5_route
source flow/top/geometry.tcl
source flow/top/clock_groups.tcl
source flow/top/reroute.tcl

# the router's check of the routes as they stand, since extraction stops on
# a short; any net in a violation is routed again first
detailed_route -output_drc $::env(TOP_BUILD)/5_clock_start.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
route_violations_again $::env(TOP_BUILD)/5_clock_start.drc.rpt

# group balance on the routed wires
# The tree stage balances every group to the latest one on estimated wires.
# Once routed, the branch toward rows 0 and 1 passes over the hub among its
# M7 wires and its taps arrive about 27 ps after those of rows 2 and 3 at SS,
# and the heavier tap of row 1 adds to that. Every group is measured again on
# extracted wires, and each early one gets buffers ahead of its head until it
# is within half a buffer of the latest. The added delay is read on estimated
# wires, which the new short nets have anyway.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/5_clock_before.spef
read_spef $::env(TOP_BUILD)/5_clock_before.spef

set groups [clock_groups]
set routed {}
foreach group $groups {
  lappend routed [group_arrival [lindex $group 2] slow]
}
set target [tcl::mathfunc::max {*}$routed]
puts [format "clock balance on routed wires: target %.1f ps at the slow corner, groups from %.1f ps" \
  $target [tcl::mathfunc::min {*}$routed]]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set delay_cell BUFx4_ASAP7_75t_L
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set tolerance 4.0
set longest_chain 6
estimate_parasitics -placement
set added {}
foreach group $groups arrival $routed {
  lassign $group row head sinks
  set gap [expr {$target - $arrival}]
  set start [group_arrival $sinks slow]
  set delay 0.0
  set step 20.0
  set chain 0
  lassign [pin_centre $head] x y
  while {$chain < $longest_chain && $gap - $delay > max($tolerance, $step / 2)} {
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta_pin $head]] \
      -buffer_name clk_balance -net_name clk_balance -location [list $x $y]
    incr chain
    estimate_parasitics -placement
    set later [expr {[group_arrival $sinks slow] - $start}]
    set step [expr {max($tolerance, $later - $delay)}]
    set delay $later
  }

  # the last buffer takes the size that ends nearest the gap
  if {$chain} {
    foreach iterm [[$head getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set last [$iterm getInst]
      }
    }
    lappend added $last
    set best [list [expr {abs($delay - $gap)}] [[$last getMaster] getName]]
    foreach size $trim_cells {
      $last swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set trial [expr {[group_arrival $sinks slow] - $start}]
      if {abs($trial - $gap) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $gap)}] $size]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set delay [expr {[group_arrival $sinks slow] - $start}]
  }
  puts [format "clock balance: tap %d %-60s %.1f ps early, %d buffers add %.1f ps" \
    $row [group_name $head $sinks] $gap $chain $delay]
}

# places and routes of the new buffers
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
set new_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clk_balance*]
puts "clock balance: [llength $new_buffers] buffers"
global_route -start_incremental
if {[llength $new_buffers]} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_balance* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach name $new_buffers {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  filler_placement $fillers
  global_connect
}
global_route -end_incremental
detailed_route -output_drc $::env(TOP_BUILD)/5_clock.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
route_violations_again $::env(TOP_BUILD)/5_clock.drc.rpt

# hold and setup after the move, on extracted wires
run_hook detailed_route

set stage 5_clock
source flow/top/figures.tcl
source flow/top/clock_report.tcl
write_stage 5_clock
