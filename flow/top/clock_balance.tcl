source flow/top/clock_groups.tcl

# The latest group at the slow corner sets the target. Every earlier group
# gets a chain of buffers ahead of its head pin until it is within the
# tolerance, and the chain is made of the same cells as the trees, so that
# it scales with them at the fast corner.
set delay_cell BUFx4_ASAP7_75t_L
set trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set tolerance 4.0
set longest_chain 24
estimate_parasitics -placement

set groups [clock_groups]
set arrivals {}
foreach group $groups {
  lappend arrivals [group_arrival [lindex $group 2] slow]
}
set target [tcl::mathfunc::max {*}$arrivals]
puts [format "clock balance: target %.1f ps at the slow corner" $target]

# A buffer goes in only while the group is short by more than half the
# delay of the last one, so no group ends more than that late.
set added 0
set step 20.0
foreach group $groups arrival $arrivals {
  lassign $group row head sinks
  lassign [pin_centre $head] x y
  set chain 0
  while {$chain < $longest_chain} {
    set short [expr {$target - $arrival}]
    if {$short <= $tolerance || $short < $step / 2} {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta_pin $head]] \
      -buffer_name clk_delay -net_name clk_delay -location [list $x $y]
    incr chain
    estimate_parasitics -placement
    set later [group_arrival $sinks slow]
    set step [expr {max($tolerance, $later - $arrival)}]
    set arrival $later
  }
  # the last buffer of a chain takes the size that ends nearest the target
  if {$chain} {
    foreach iterm [[$head getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set last [$iterm getInst]
      }
    }
    set best [list [expr {abs($arrival - $target)}] [[$last getMaster] getName]]
    foreach size $trim_cells {
      $last swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set trial [group_arrival $sinks slow]
      if {abs($trial - $target) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $target)}] $size]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set arrival [group_arrival $sinks slow]
  }
  incr added $chain
  puts [format "clock balance: tap %d %-60s %2d buffers, %+.1f ps" $row [group_name $head $sinks] $chain [expr {$arrival - $target}]]
}
puts "clock balance: $added delay buffers"
