# tapcell drops the row pieces in the pin channels, which are too short for
# a tap, so no cell lands between the SRAMs of a row
set tap_cell TAPCELL_ASAP7_75t_R
set halo 1.08
tapcell -distance 20 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo
