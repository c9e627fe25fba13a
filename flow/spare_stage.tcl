# Stage after the first global placement of the stepping with spare cells:
# the spare clusters first, so that their flip-flops join the scan chains
# that are stitched next
source $::env(SSB_SPARES_SCRIPT)
source $::env(SSB_SCAN_STITCH_SCRIPT)
