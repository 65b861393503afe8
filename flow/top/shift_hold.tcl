source flow/top/corners.tcl

# Func mode leaves the scan ports false, so their hold is repaired here in a
# session of shift mode alone. Its 10 ns clocks leave setup out of reach, and
# the other hold paths are those that the func repair has already met.
set SIGNOFF_MODE shift
read_stage 4_cts
source flow/top/geometry.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin 2
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
write_stage 4_cts
