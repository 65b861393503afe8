proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# the port that a net is buffered from, or "" behind a gate or an inverter
proc buffered_from {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# SRAM clock pins
# each SRAM gets a clock buffer of its own at the edge of the logic band,
# fed from the net behind its clock's root buffer, so that it is clocked
# ahead of the registers. The SRAM paths have far more setup slack than the
# 55 ps of SRAM hold that the early clock covers, which saves hold buffers on
# every SRAM input.
proc root_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "clock $port has no root buffer"
}

# the logic band between the SRAM rows, where the buffers can stand
set die_height [[$block getDieArea] yMax]
set band_low 0
set band_high $die_height
foreach entry $srams {
  set box [[lindex $entry 0] getBBox]
  if {[$box yMin] + [$box yMax] < $die_height} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set band_low [expr {$band_low / double($dbu) + 1.0}]
set band_high [expr {$band_high / double($dbu) - 1.0}]

foreach entry $srams {
  lassign $entry inst clock_net
  set port [[lindex [$clock_net getBTerms] 0] getName]
  set pin [$inst findITerm clk]
  $pin connect [root_net $port]
  lassign [$pin getAvgXY] found pin_x pin_y
  set x [expr {$pin_x / double($dbu)}]
  set y [expr {min(max($pin_y / double($dbu), $band_low), $band_high)}]
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [list "[$inst getName]/clk"] \
    -location [list $x $y] -buffer_name sram_clock -net_name sram_clock
  puts [format "sram clock: %s from %s at (%.1f, %.1f)" [$inst getName] [[root_net $port] getName] $x $y]
}

# clocks without a tree
# the tree builder may leave a clock of ten or fewer registers unbuffered, so
# each net that still drives registers straight from a port or a clock gate
# gets one buffer
set mended 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  set from_gate [expr {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
  set from_port [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; set bterm }]]
  if {!$from_gate && !$from_port} continue
  set registers [llength [lmap iterm [$net getITerms] { if {![is_register_clock $iterm]} continue; set iterm }]]
  if {!$registers} continue
  insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -net [$net getName] \
    -buffer_name [$net getName]_tree -net_name [$net getName]_tree
  incr mended
  puts "clock net [$net getName]: $registers registers without a tree, one buffer added"
}
puts "clock nets without a tree: $mended mended"
