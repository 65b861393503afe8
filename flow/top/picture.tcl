read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MEMBER_LEF)
read_def $::env(PICTURE_DEF)

# Cells in the spine are far below a pixel at this scale, so the placement
# shows as a density map over the partitions and pins. The supply mesh and
# the reserved M6 tracks would cover it.
save_image -width 600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
