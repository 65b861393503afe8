# clk climbs the spine from its south pin to the root between rows 1 and 2,
# which branches one row pitch each way and then half a row pitch to the tap
# of each row. The taps sit level with the partitions' clock pins, so every
# tap has the same wire from the root.
set trunk_cell BUFx16f_ASAP7_75t_L
set repeat_distance 150.0
set spine_centre [expr {$spine_left + $spine_width / 2}]

proc pin_centre {shape} {
  set box [$shape getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc clock_buffer {name cell x y input} {
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set tap_heights {}
for {set row 0} {$row < $rows} {incr row} {
  set inst [dict get $member_cells [expr {2 * $row}]]
  lappend tap_heights [lindex [pin_centre [$inst findITerm clk]] 1]
}
set half_rows [expr {$rows / 2}]
set root_height [expr {([lindex $tap_heights [expr {$half_rows - 1}]] + [lindex $tap_heights $half_rows]) / 2}]

# trunk from the pin to the root
set clk_net [[$block findBTerm clk] getNet]
set sinks [$clk_net getITerms]
lassign [pin_centre [$block findBTerm clk]] pin_x pin_y
set climb [expr {$root_height - $pin_y}]
set stages [expr {int(ceil($climb / $repeat_distance))}]
set net $clk_net
for {set stage 1} {$stage < $stages} {incr stage} {
  set y [expr {$pin_y + $climb * $stage / $stages}]
  set net [clock_buffer clk_trunk_$stage $trunk_cell $spine_centre $y $net]
}
set root_net [clock_buffer clk_root $trunk_cell $spine_centre $root_height $net]

# branches and taps, one branch to each pair of rows
set tap_nets {}
for {set pair 0} {$pair < $half_rows} {incr pair} {
  set low [lindex $tap_heights [expr {2 * $pair}]]
  set high [lindex $tap_heights [expr {2 * $pair + 1}]]
  set branch_net [clock_buffer clk_branch_$pair $trunk_cell $spine_centre [expr {($low + $high) / 2}] $root_net]
  foreach row [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lappend tap_nets [clock_buffer clk_tap_$row $trunk_cell $spine_centre [lindex $tap_heights $row] $branch_net]
  }
}

# The trunk runs at twice the width and spacing, on M6 and M7 alone (set
# with the routing layers), so that the branches up and down from the root
# keep the same delay once routed.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $clk_net $root_net] [lmap inst [$block getInsts] {
    expr {[regexp {^clk_(trunk|branch)_} [$inst getName]] ? [[$inst findITerm Y] getNet] : [continue]}
  }]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Each tap drives its two partitions through a buffer beside each clock pin,
# the clock gates of its row band, and one buffer that heads the tree of the
# band's other registers. The bands split at the middle of each channel. The
# hub spreads over rows 0 to 2, so its registers go to several taps.
proc row_band {y} {
  set row [expr {int(floor(($y - $::south_channel + $::channel / 2) / $::row_pitch))}]
  expr {max(0, min($::rows - 1, $row))}
}

set register_nets {}
for {set row 0} {$row < $rows} {incr row} {
  lappend register_nets [clock_buffer clk_registers_$row $trunk_cell $spine_centre \
    [expr {[lindex $tap_heights $row] + 1.0}] [lindex $tap_nets $row]]
}

set member_pin_offset 2.0
set gated_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  $iterm disconnect
  if {$master eq "lag_member"} {
    regexp {(\d+)} [$inst getName] -> member
    lassign [pin_centre $iterm] x y
    set x [expr {$member % 2 ? $x + $member_pin_offset : $x - $member_pin_offset}]
    set net [clock_buffer clk_member_$member BUFx12f_ASAP7_75t_L $x $y [lindex $tap_nets [expr {$member / 2}]]]
    $iterm connect $net
  } elseif {[string match ICG* $master]} {
    $iterm connect [lindex $tap_nets [row_band [lindex [pin_centre $iterm] 1]]]
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  } else {
    $iterm connect [lindex $register_nets [row_band [lindex [pin_centre $iterm] 1]]]
  }
}

# a band without registers of its own keeps no buffer for them
set band_registers {}
foreach net $register_nets {
  set count [expr {[llength [$net getITerms]] - 1}]
  lappend band_registers $count
  if {$count == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
set register_nets [lmap net $register_nets count $band_registers { expr {$count ? $net : [continue]} }]

for {set row 0} {$row < $rows} {incr row} {
  puts [format "clock tap %d at y %.3f: %d loads, %d registers on their own tree" $row [lindex $tap_heights $row] \
    [expr {[llength [[lindex $tap_nets $row] getITerms]] - 1}] [lindex $band_registers $row]]
}
