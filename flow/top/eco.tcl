source flow/top/corners.tcl

# The route stage repairs func mode alone, and the scan ports are false there,
# so their hold on the routed wires is repaired here in a session of shift
# mode.
set SIGNOFF_MODE shift
read_stage 5_clock
source flow/top/geometry.tcl

# The released lag_tx leaves its mac_ready nets alone here, so that it still
# builds to its released layout. The reason, that a delay on them cost
# func-mode setup at SS, went with the boundary register on mac_ready, and
# lag_tx drops this at its next rebuild. A derivative never takes it.
if {[info exists ::env(ECO_KEEP_MAC_READY)] && $::env(ECO_KEEP_MAC_READY) eq "1"} {
  set nets [get_nets -of_objects [get_ports mac_ready*]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set_dont_touch $net
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "lag_member"} continue
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
}

# Only scan inputs are repaired here. Every other data pin keeps the same
# hold window in both modes, func mode has repaired it already, and a delay
# added for shift mode could cost func-mode setup, so this session leaves
# those pins out of its hold checks. Sign-off times them in both modes.
set others {}
foreach pin [all_registers -data_pins] {
  if {![regexp {/(SI|scan_in\[[0-9]+\])$} [get_full_name $pin]]} {
    lappend others $pin
  }
}
set_false_path -hold -to $others
source $::env(PNR_HOOKS)/eco_top.tcl

# the router's own check of the repaired routes, for the routed gate
detailed_route -output_drc $::env(TOP_BUILD)/5_eco.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set stage 5_eco_shift
source flow/top/figures.tcl
write_stage 5_eco
