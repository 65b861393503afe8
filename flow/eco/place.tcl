# place the patch and the spare cells beside the released cells, which stay
# locked; join the new flops to the clock tree and the scan chains
source $::env(MEMBER_SCRIPTS)/setup.tcl
set clock_tree_built 1
read_db $build/7_1_patch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(ECO_SCRIPTS)/boundary.tcl
set output_registers [output_registers $block]

set new_cells {}
set new_flops {}
set taps [dict create]
set lists [open $build/eco_cells.txt r]
foreach line [split [read $lists] \n] {
  if {![regexp {^(\S+) (\S+) ?(\S*)} $line -> kind name register]} continue
  if {$kind eq "added"} {
    lappend new_cells $name
  } elseif {$kind eq "flop"} {
    lappend new_flops $name
  } elseif {$kind eq "tap"} {
    dict set taps $name $register
  }
}
close $lists

# chain files and lists hold names without the layout's escapes
proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_physical {master_name} {
  regexp {^(TAPCELL|FILLER|DECAP)} $master_name
}

# spare groups, about 1% of the cells, at the block's threshold mix
set logic_cells 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [is_physical $master_name]} continue
  incr logic_cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    dict incr flavours $flavour
  }
}
set spare_kinds {
  flop SDFHx1 {D SE SI CLK}
  nand2 NAND2x1 {A B}
  nor2 NOR2x1 {A B}
  inv INVx1 {A}
  buf BUFx2 {A}
  ao22 AO22x1 {A1 A2 B1 B2}
  xor2 XOR2x1 {A B}
  aoi21 AOI21x1 {A1 A2 B}
}
set group_size [expr {[llength $spare_kinds] / 3 + 1}]
set groups [expr {int(round($logic_cells * 0.01 / $group_size))}]

# one group per threshold share, in proportion to the cells
set flavour_order {}
set total [expr {double([dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL])}]
set credit [dict create R 0.0 L 0.0 SL 0.0]
for {set group 0} {$group < $groups} {incr group} {
  foreach flavour {R L SL} {
    dict set credit $flavour [expr {[dict get $credit $flavour] + [dict get $flavours $flavour] / $total}]
  }
  set best R
  foreach flavour {L SL} {
    if {[dict get $credit $flavour] > [dict get $credit $best]} {
      set best $flavour
    }
  }
  dict set credit $best [expr {[dict get $credit $best] - 1.0}]
  lappend flavour_order $best
}

# group sites on a grid over the logic band, away from the macros
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keep_out [expr {int(6 * $dbu)}]
set sites {}
set columns 12
set rows 24
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(([$core dx]) * ($column + 0.5) / $columns)}]
    set y [expr {[$core yMin] + int(([$core dy]) * ($row + 0.5) / $rows)}]
    set free 1
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $keep_out && $x < $x1 + $keep_out && $y > $y0 - $keep_out && $y < $y1 + $keep_out} {
        set free 0
      }
    }
    if {$free} {
      lappend sites [list $x $y]
    }
  }
}
if {[llength $sites] < $groups} {
  error "only [llength $sites] spare sites for $groups groups"
}

set spares {}
set spare_nets {}
for {set group 0} {$group < $groups} {incr group} {
  set site [lindex $sites [expr {int(($group + 0.5) * [llength $sites] / $groups)}]]
  set flavour [lindex $flavour_order $group]
  set prefix [format "spare_%02d" $group]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  lappend spare_nets ${prefix}_low
  [$tie findITerm L] connect $tie_net
  lappend spares $tie
  foreach {kind cell inputs} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_$flavour] ${prefix}_$kind]
    foreach pin $inputs {
      [$inst findITerm $pin] connect $tie_net
    }
    lappend spares $inst
  }
  foreach inst [lrange $spares end-$group_size end] {
    $inst setLocation {*}$site
    $inst setPlacementStatus PLACED
  }
}
set spare_file [open $build/eco_spares.txt w]
foreach inst $spares {
  $inst setDoNotTouch 1
  lappend new_cells [$inst getName]
  puts $spare_file "[$inst getName] [[$inst getMaster] getName]"
}
close $spare_file
global_connect
puts "eco spares: $groups groups of $group_size cells over [llength $sites] sites, thresholds [dict get $flavours R] R, [dict get $flavours L] L, [dict get $flavours SL] SL"

# first places: the mean of each new cell's placed neighbours, a few rounds
set new_set [dict create]
foreach name $new_cells {
  dict set new_set $name [$block findInst $name]
}
dict for {name register} $taps {
  set inst [dict get $new_set $name]
  $inst setLocation {*}[[$block findInst $register] getLocation]
  $inst setPlacementStatus PLACED
}
set patch_cells [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $new_cells spare_*] eco_tap_*]
for {set round 0} {$round < 8} {incr round} {
  foreach name $patch_cells {
    set inst [dict get $new_set $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $patch_cells {
  if {[[dict get $new_set $name] getPlacementStatus] eq "NONE"} {
    error "no placed neighbour for $name"
  }
}

# clock: the new flops get a leaf buffer of their own, fed from the net that
# feeds the nearest ungated leaf, so that no released leaf carries more load
# and the boundary registers clock as released
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set sum_x 0
set sum_y 0
foreach name $new_flops {
  lassign [center [$block findInst $name]] x y
  incr sum_x $x
  incr sum_y $y
}
set flop_x [expr {$sum_x / [llength $new_flops]}]
set flop_y [expr {$sum_y / [llength $new_flops]}]

set nearest ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_set [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [ungated_root $net] ne "clk"} continue
  set leaf_buffer [driver_of $net]
  lassign [center $leaf_buffer] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $leaf_buffer]
  }
}
set sibling [lindex $nearest 1]
set parent [[$sibling findITerm A] getNet]
set leaf_master [$sibling getMaster]
set leaf_buffer [odb::dbInst_create $block $leaf_master eco_clock_leaf]
set leaf_net [odb::dbNet_create $block clknet_eco_leaf]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm A] connect $parent
[$leaf_buffer findITerm Y] connect $leaf_net
$leaf_buffer setLocation $flop_x $flop_y
$leaf_buffer setPlacementStatus PLACED
dict set new_set eco_clock_leaf $leaf_buffer
lappend new_cells eco_clock_leaf
foreach name $new_flops {
  [[$block findInst $name] findITerm CLK] connect $leaf_net
}
set touched [list [$parent getName] clknet_eco_leaf]

# the leaves that share the feeding net, whose arrival the new load moves
set leaf_file [open $build/eco_leaves.txt w]
puts $leaf_file "clknet_eco_leaf [llength $new_flops]"
foreach iterm [$parent getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [$iterm getInst] eq $leaf_buffer} continue
  set net [[[$iterm getInst] findITerm Y] getNet]
  if {$net ne "NULL"} {
    puts $leaf_file "[$net getName] 0"
  }
}
close $leaf_file
set leaf_buffers_file [open $build/eco_leaf_buffers.txt w]
puts $leaf_buffers_file "eco_clock_leaf [$leaf_master getName] [$parent getName]"
close $leaf_buffers_file
puts "eco clock: [llength $new_flops] flops on a new leaf [$leaf_master getName] fed from [$parent getName]"

# fill makes way for the new cells, and what they do not cover comes back
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

set start_status {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]]} {
    lappend start_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $start_status {
  $inst setPlacementStatus $status
}

# new cells' rows, for the overlap test of the fill
set occupied [dict create]
foreach name $new_cells {
  set box [[dict get $new_set $name] getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set displaced {}
set restored 0
foreach cell $fill {
  lassign $cell name master_name x y orient status
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span a b
      if {$x < $b && $x1 > $a} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    lappend displaced [list $name $master_name]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
puts "eco fill: [llength $displaced] displaced, $restored restored"

# moved start cells are a fault: the placer must have left them alone
set moved 0
foreach {inst status} $start_status {
  if {[$inst getPlacementStatus] ne $status} {
    incr moved
  }
}

# scan: each new flop goes in ahead of the nearest flop of the nearest clk
# chain that stays within the longest length, taking over that flop's scan
# input with any hold buffers on it. The released chain file gives the order,
# since buffers stand between the links.
set chains [dict create]
set chain_file [open $::env(ECO_START_CHAINS) r]
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    dict set chains $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $chain [string map {\\ ""} [string trim $line]]
  }
}
close $chain_file

set core_chains 15
set clk_flops 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  incr clk_flops [llength [dict get $chains $chain]]
}
set longest [expr {int(ceil(($clk_flops + [llength $new_flops]) / double($core_chains)))}]

foreach name $new_flops {
  set inst [$block findInst $name]
  lassign [center $inst] x y
  set best ""
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [dict get $chains $chain]
    if {[llength $members] >= $longest} continue
    set previous ""
    foreach member $members {
      set ahead $previous
      set previous $member
      if {$ahead ne "" && [dict exists $output_registers [[find_cell $ahead] getName]]} continue
      set member_inst [find_cell $member]
      if {$member_inst eq "NULL"} {
        error "chain $chain member $member is not in the layout"
      }
      lassign [center $member_inst] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $member]
      }
    }
  }
  if {$best eq ""} {
    error "no clk chain has room for $name"
  }
  lassign $best distance chain member
  set members [dict get $chains $chain]
  set follower [find_cell $member]
  set link [[$follower findITerm SI] getNet]
  lappend touched [$link getName] [[[$follower findITerm SE] getNet] getName] [[[$inst findITerm QN] getNet] getName]
  [$inst findITerm SE] connect [[$follower findITerm SE] getNet]
  [$inst findITerm SI] connect $link
  [$follower findITerm SI] disconnect
  [$follower findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set chains $chain [linsert $members [lsearch -exact $members $member] [string map {\\ ""} $name]]
}

set chain_file [open $build/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  puts $chain_file "chain $chain"
  foreach member [dict get $chains $chain] {
    puts $chain_file "  [string map {\[ \\\[ \] \\\]} $member]"
  }
  lappend lengths [llength [dict get $chains $chain]]
}
close $chain_file
puts "eco scan: chain lengths $lengths"

set displaced_file [open $build/eco_displaced.txt w]
foreach cell $displaced {
  puts $displaced_file $cell
}
close $displaced_file

set nets_file [open $build/eco_nets.txt a]
foreach name [lsort -unique [concat $touched $spare_nets]] {
  puts $nets_file $name
}
close $nets_file

# a cell and a net of one name break the netlist that the views are written as
foreach name $new_cells {
  if {[$block findNet $name] ne "NULL"} {
    error "new cell $name has the name of a net"
  }
}

global_connect
check_placement -verbose
if {$moved} {
  error "$moved released cells changed placement status"
}
write_db $build/7_2_place.odb
write_def $build/7_2_place.def
