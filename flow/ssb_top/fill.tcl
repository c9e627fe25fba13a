# Filler and decap cells before detailed routing
# The router then sees their metal, so decaps never land against a wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
