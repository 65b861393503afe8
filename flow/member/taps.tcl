# Taps every 40 um in each row, staggered by half that between rows, keep
# every cell within 20 um of a tap in its own row. The pin channels and the
# gap between pairs leave row pieces too short for a tap, and tapcell drops
# those, so no cell lands between the SRAMs of a row.
set tap_cell TAPCELL_ASAP7_75t_R
set halo 1.08
tapcell -distance 20 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo
