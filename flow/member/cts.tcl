source $::env(MEMBER_SCRIPTS)/setup.tcl
read_stage 3_place
set_routing_layers -signal M2-M6 -clock M4-M6

# every port that switches gets a buffer of its own, beside its pin
buffer_ports -inputs -outputs
detailed_placement

# clock wires are estimated on M5, which has well under half the platform's
# default resistance for clock nets
set_wire_rc -clock -layer M5

# SRAM clock pins leave the clock net until the register tree stands, since
# the tree builder would clock them on a macro tree of their own
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [$pin getNet]]
  $pin disconnect
}

clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
  -no_inverters -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW)
source $scripts/tree.tcl
run_hook cts

# port budgets now count from the mean arrival at the registers
set clock_tree_built 1
load_parasitics placement
report_clock_skew -digits 1

repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

set report_stage 4_cts
source $scripts/corner_report.tcl
run_hook report
write_stage 4_cts
