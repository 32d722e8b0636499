# WELL TAPS
# The kit wants a tap within 30 um along each well. With a distance of 25 um
# every row has a tap each 50 um, staggered by 25 um between neighbouring
# rows, so no cell is more than 25 um from a tap in its own row. Every row
# cut short beside an SRAM ends in a tap cell on both sides.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
