source flow/top/libraries.tcl
read_db $::env(TOP_BUILD)/2_floorplan.odb
set lag_tx_test_free 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/top/geometry.tcl
set_routing_layers -signal M2-M7

# chains and pins follow a first placement of the hub and corridor
set density $::env(TOP_PLACE_DENSITY)
global_placement -skip_io -density $density
source flow/top/scan_stitch.tcl
source flow/top/pins.tcl
global_placement -timing_driven -routability_driven -density $density

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# every supply shape joined, so no cell or macro is left unpowered
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(TOP_BUILD)/3_place_setup.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
set stage 3_place
source flow/top/report.tcl

write_db $::env(TOP_BUILD)/3_place.odb
write_def $::env(TOP_BUILD)/3_place.def
