# WELL TAPS
# The kit wants a tap within 30 um along each well. Taps 25 um apart in a
# checkerboard leave at most 12.5 um, and every row cut short beside an SRAM
# ends in a tap cell on both sides.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
