# setup and hold slack of every output port of a routed partition, the
# worst over the slow and fast corners
source $::env(MEMBER_SCRIPTS)/setup.tcl
set clock_tree_built 1
read_stage 6_final
load_parasitics $build/6_final.spef

set out [open $::env(PORT_SLACKS) w]
foreach port [get_ports -filter "direction == output"] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {[string is double -strict $setup] && [string is double -strict $hold]} {
    puts $out "[get_full_name $port] $setup $hold"
  }
}
close $out
