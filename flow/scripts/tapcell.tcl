# TAPS
# The kit wants every cell within 30 um of a tap along both wells. Taps every 25 um in a
# checkerboard, and an end tap at both ends of every row segment, keep within that.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
