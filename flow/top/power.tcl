add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: rails, M5 straps with a pair in each edge strip, M8 and M9 mesh
# Straps are centred on their offsets, VSS first. Sign-off is to feed each
# rail at its M9 straps under a 40 um bump grid per rail: VSS at
# x = 29.2 + 40i and VDD at x = 19.2 + 40i, both at y = 20 + 40j.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.184 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.0 -pitch 19.2 -offset 4.896
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 9.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M5 to M8 stacks are one cut row high, with their M6 metal at minimum
# width on a free track, so the top leaves the reserved M6 tracks empty.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -ongrid M6 -min_width_layers M6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 supply pins meet the M8 straps through the same
# narrow stacks, so M7 stays free for signals over the partitions
define_pdn_grid -macro -cells lag_member -name member -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid member -layers {M5 M8} -max_rows 1 -ongrid M6 -min_width_layers M6

pdngen
