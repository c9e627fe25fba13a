# Well taps and end caps in the logic columns and the central channel
# Taps stand 25 um apart, inside the 30 um that a cell may lie from one. The
# slices' halos cut the rows, and row pieces too short for a tap are dropped.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
