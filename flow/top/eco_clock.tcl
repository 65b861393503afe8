source flow/top/corners.tcl
read_stage 5_route
source flow/top/geometry.tcl
source flow/top/clock_groups.tcl

# trunk balance
# The router cannot widen the trunk on this kit, and the branch toward rows 0
# and 1 runs partly on lower layers through the hub, so once routed its taps
# arrive later than those of rows 2 and 3. The earlier branch gets buffers
# ahead of its two taps until the gap at the slow corner is closed to within
# half a buffer. The gap is read on extracted wires, and each buffer's delay
# on estimated ones, which the new short nets have anyway.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/5_eco_clock.spef
read_spef $::env(TOP_BUILD)/5_eco_clock.spef

proc branch_arrival {pair scene} {
  set sum 0.0
  foreach row [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set sum [expr {$sum + [clock_arrival [get_pins clk_tap_$row/A] $scene]}]
  }
  expr {$sum / 2}
}

set pairs [expr {$rows / 2}]
set latest 0
for {set pair 0} {$pair < $pairs} {incr pair} {
  dict set routed $pair [branch_arrival $pair slow]
  if {[dict get $routed $pair] > [dict get $routed $latest]} {
    set latest $pair
  }
}

set balance_cell BUFx12f_ASAP7_75t_L
set longest_chain 4
global_route -start_incremental
estimate_parasitics -placement
set added 0
for {set pair 0} {$pair < $pairs} {incr pair} {
  set gap [expr {[dict get $routed $latest] - [dict get $routed $pair]}]
  set start [branch_arrival $pair slow]
  set box [[[ord::get_db_block] findInst clk_branch_$pair] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set taps [list [get_pins clk_tap_[expr {2 * $pair}]/A] [get_pins clk_tap_[expr {2 * $pair + 1}]/A]]
  set delay 0.0
  set step 20.0
  set chain 0
  while {$chain < $longest_chain && $gap - $delay > $step / 2} {
    insert_buffer -buffer_cell $balance_cell -load_pins $taps \
      -buffer_name clk_balance -net_name clk_balance -location [list $x $y]
    incr chain
    estimate_parasitics -placement
    set later [expr {[branch_arrival $pair slow] - $start}]
    set step [expr {$later - $delay}]
    set delay $later
  }
  incr added $chain
  puts [format "trunk balance: branch %d %.1f ps behind, %d buffers add %.1f ps at the slow corner" \
    $pair $gap $chain $delay]
}

# placement and routes of the new buffers
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
set block [ord::get_db_block]
if {$added} {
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
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(balance|branch_)} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  filler_placement $fillers
  global_connect
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# hold and setup after the move, on extracted parasitics
run_hook detailed_route

set stage 5_eco_clock
source flow/top/figures.tcl
source flow/top/clock_report.tcl
write_stage 5_eco
