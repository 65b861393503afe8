# output ports that the ECO's wiring made slower than released get faster
# thresholds on the buffers and inverters between their register and the
# pin, a swap of like footprints that needs no new wiring. The top cannot be
# repaired, so each output is held within the flat margins: setup at most
# 2 ps below its released slack, and no swap costs more than 5 ps of hold.
source $::env(MEMBER_SCRIPTS)/setup.tcl
set clock_tree_built 1
read_stage 7_3_route
set block [ord::get_db_block]
set db [ord::get_db]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/7_4_boundary.spef
load_parasitics $build/7_4_boundary.spef

set released [dict create]
set slacks [open $::env(PORT_SLACKS) r]
foreach line [split [string trim [read $slacks]] \n] {
  dict set released [lindex $line 0] [lrange $line 1 2]
}
close $slacks

proc port_path {port} {
  set cells {}
  set net [[$::block findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

set faster {R L L SL}
set setup_band 2.0
set hold_band 5.0
set report [open $build/7_4_boundary.txt w]
puts $report "port released_setup_ps released_hold_ps setup_before_ps setup_after_ps hold_after_ps swapped"
set swaps 0
foreach port [lsort [dict keys $released]] {
  lassign [dict get $released $port] setup_target hold_target
  set pin [get_ports $port]
  set before [get_property $pin slack_max]
  if {$before >= $setup_target - $setup_band} continue
  set swapped {}
  foreach cell [lreverse [port_path $port]] {
    if {[get_property $pin slack_max] >= $setup_target - $setup_band} break
    set master [[$cell getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} continue
    if {![dict exists $faster $flavour]} continue
    set next [dict get $faster $flavour]
    $cell swapMaster [$db findMaster $stem$next]
    if {[get_property $pin slack_min] < $hold_target - $hold_band} {
      $cell swapMaster [$db findMaster $master]
      continue
    }
    lappend swapped "[$cell getName]:$next"
    incr swaps
  }
  puts $report [format "%s %.1f %.1f %.1f %.1f %.1f %s" $port $setup_target $hold_target $before \
    [get_property $pin slack_max] [get_property $pin slack_min] [join $swapped ,]]
}
close $report
puts "eco boundary: $swaps threshold swaps, listed in $build/7_4_boundary.txt"
write_stage 7_4_boundary
