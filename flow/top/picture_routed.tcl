read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MEMBER_LEF)
read_def $::env(PICTURE_DEF)

# signal and clock wires over the partitions; the supply mesh would cover them
save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} \
  $::env(PICTURE)
