# Well taps and end caps
# Taps stand 25 um apart, inside the 30 um that a cell may lie from one. Rows
# are cut back by the macro halo; a row piece too short for a tap is dropped,
# so no cell can land out of reach of one.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
