source $::env(MEMBER_SCRIPTS)/setup.tcl
read_stage 2_floorplan
set_routing_layers -signal M2-M6

global_placement -timing_driven -density 0.6 -random_seed 1
source $scripts/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
run_hook place
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# every supply shape joined, so no cell or macro is left unpowered
check_power_grid -net VDD
check_power_grid -net VSS

source $scripts/report.tcl
write_stage 3_place
