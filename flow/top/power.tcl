add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top cells: rails, M5 straps with a pair in each edge strip, M8 and M9 mesh
# Straps are centred on their offsets, VSS first. M9 straps may be at most
# 2 um wide, so the mesh gets its width from their number: a pair every 6 um
# puts 30% of M9 on each net, which holds the drop under the bumps of a 40 um
# grid to about half of the top's 2% share. Sign-off feeds each net at every
# strap of that net under a bump.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.184 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.088 -pitch 17.28 -offset 2.976
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# M8 repeats every 17.28 um, eight times a partition row, so every channel
# holds a strap of each net and pdngen adds none of its own. Each strap is
# centred midway between two reserved M6 tracks, and the M5 to M8 stacks are
# one cut row high on that centre, so their M6 metal keeps off the reserved
# tracks. The stacks' cuts go at 78 nm, because pdngen's own array puts the
# V6 cuts closer than the deck's 45 nm spacing.
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps over their minimum-width M6 supply lines
define_pdn_grid -macro -cells lag_member -name member -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid member -layer M7 -width 0.544 -spacing 0.48 -pitch 10.752 -offset 2.0
add_pdn_connect -grid member -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid member -layers {M7 M8}

pdngen
