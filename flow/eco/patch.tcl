# copy the new and changed registers' cones into the released routed
# database, then sweep what no longer drives anything
source $::env(MEMBER_SCRIPTS)/setup.tcl
set clock_tree_built 1
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
source $::env(ECO_SCRIPTS)/boundary.tcl

# brackets in names are escaped, as the released layout's reader stored them,
# or the layout's writers take a register name for a bus bit
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
  return $net
}

proc patch_net {name} {
  set net [$::block findNet [layout_name "eco_$name"]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [layout_name "eco_$name"]]
  }
  return $net
}

# a register that drives an output port is read through a buffer of its own,
# placed beside it, so that its port path sees one small load more
set output_registers [output_registers $block]
set taps [dict create]
proc leaf_net {cell pin} {
  set inst [$::block findInst [layout_name $cell]]
  if {$inst eq "NULL"} {
    error "cone input $cell/$pin is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_[$inst getName]_$pin"]
    $iterm connect $net
  }
  if {![dict exists $::output_registers [$inst getName]]} {
    return $net
  }
  if {![dict exists $::taps [$inst getName]]} {
    set index [dict size $::taps]
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] "eco_tap_$index"]
    set tapped [odb::dbNet_create $::block "eco_tap_${index}_out"]
    [$buffer findITerm A] connect [touch $net]
    [$buffer findITerm Y] connect $tapped
    dict set ::taps [$inst getName] $tapped
    lappend ::added [$buffer getName]
    lappend ::tap_lines "tap [$buffer getName] [$inst getName]"
  }
  return [dict get $::taps [$inst getName]]
}
set tap_lines {}

proc tie_net {value x y} {
  set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
  set name "eco_tie_[incr ::tie_count]"
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  return $net
}
set tie_count 0

proc source_net {kind value} {
  switch $kind {
    patch { return [patch_net $value] }
    cell { return [leaf_net {*}$value] }
    port { return [[$::block findBTerm $value] getNet] }
    const { return [tie_net $value 0 0] }
  }
  error "unknown cone input kind $kind"
}

# new registers first, since the cones read them; they are created as scan
# flops, and their clock and scan pins are joined at placement
set added {}
set new_flops {}
foreach register $patch_registers {
  lassign $register name master_name is_new pins
  if {!$is_new} continue
  regsub {^DFFHQN} $master_name SDFH scan_name
  set inst [odb::dbInst_create $block [$db findMaster $scan_name] [layout_name $name]]
  lappend new_flops [$inst getName]
  lappend added [$inst getName]
}

# cone cells
foreach cell $patch_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master [layout_name "eco_$name"]]
  lappend added [$inst getName]
  foreach {pin kind value} $pins {
    [$inst findITerm $pin] connect [touch [source_net $kind $value]]
  }
}

# register data pins: changed registers take the new cone
set rewired {}
foreach register $patch_registers {
  lassign $register name master_name is_new pins
  set inst [$block findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    error "register $name is not in the layout"
  }
  if {!$is_new} {
    lappend rewired $name
  }
  foreach {pin kind value} $pins {
    if {$kind eq "clock"} continue
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    touch [$iterm getNet]
    $iterm connect [touch [source_net $kind $value]]
  }
}

# sweep: combinational cells whose outputs drive nothing, until none is left
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
set removed_masters [dict create]
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set master_name [$master getName]
    if {[regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} $master_name]} continue
    if {[string match spare_* [$inst getName]]} continue
    set outputs 0
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [loads $net] > 0} {
        set live 1
      }
    }
    if {$outputs && !$live} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [touch $net]
      }
    }
    if {[dict exists $start_cells $name]} {
      lappend removed $name
      dict set removed_masters $name [[$inst getMaster] getName]
    } else {
      set added [lsearch -all -inline -not -exact $added $name]
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}

global_connect
puts "eco patch: [llength $patch_cells] cone cells, [llength $new_flops] new flops, [llength $rewired] registers rewired, [llength $removed] released cells swept, [dict size $taps] output registers read through a buffer"

set lists [open $build/eco_cells.txt w]
foreach name $added {
  puts $lists "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $removed {
  puts $lists "removed $name [dict get $removed_masters $name]"
}
foreach name $new_flops {
  puts $lists "flop $name"
}
foreach name $rewired {
  puts $lists "rewired $name"
}
foreach line $tap_lines {
  puts $lists $line
}
close $lists

set nets_file [open $build/eco_nets.txt w]
foreach name [dict keys $touched] {
  puts $nets_file $name
}
close $nets_file

write_db $build/7_1_patch.odb
