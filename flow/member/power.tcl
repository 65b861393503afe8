add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 over cells and SRAMs
define_pdn_grid -name core -voltage_domains CORE -pins {M5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.032 -offset 0.672
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins are M4 bars, joined by the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# minimum-width M6 supply lines on free tracks, also the pins that the top
# reaches from M7
# pdngen puts no via between a 0.12 um M5 strap and a 0.032 um M6 line
# (PDN-0110), since the kit's via overhangs the line on M5, so the lines and
# a via that fits the crossing are drawn here. VDD and VSS take the second
# free track of neighbouring 0.192 um periods, every 5.376 um, and stop
# short of the edges, clear of the pins.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

set line_via [odb::dbVia_create $block M6_M5_line]
odb::dbBox_create $line_via $m5 -23 -16 23 16
odb::dbBox_create $line_via [$tech findLayer V5] -12 -16 12 16
odb::dbBox_create $line_via $m6 -23 -16 23 16

set line_pitch [expr {round(5.376 * $dbu)}]
set line_half [expr {round(0.016 * $dbu)}]
set line_start [expr {round(0.432 * $dbu)}]
set line_end [expr {[$die xMax] - $line_start}]
set first_line [dict create VDD [expr {round(0.128 * $dbu)}] VSS [expr {round(0.320 * $dbu)}]]
set lines 0
set vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set straps {}
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m5} continue
    if {[$box getDY] < [$die dy] / 2} continue
    lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set straps [lsort -integer $straps]
  set pin [odb::dbBPin_create [$block findBTerm $net_name]]
  $pin setPlacementStatus FIRM

  # Each line is drawn as one piece per M5 strap, split midway between the
  # straps. The abstract then has a pin shape wherever the partition draws
  # its current, so an analysis of the top spreads that current along the
  # line instead of passing all of it through the line's middle.
  set cuts [list $line_start]
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    lappend cuts [expr {($left + $right) / 2}]
  }
  lappend cuts $line_end
  for {set y [dict get $first_line $net_name]} {$y + $line_half <= [$die yMax]} {incr y $line_pitch} {
    foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
      odb::dbSBox_create $wire $m6 $from [expr {$y - $line_half}] $to [expr {$y + $line_half}] STRIPE
      odb::dbBox_create $pin $m6 $from [expr {$y - $line_half}] $to [expr {$y + $line_half}]
    }
    incr lines
    foreach x $straps {
      odb::dbSBox_create $wire $line_via $x $y STRIPE
      incr vias
    }
  }
}
puts "supply lines: $lines on M6 with $vias vias to M5"
