# Constraints again, now that the tree stands
# The port delays count from the registers' mean clock arrival, which the SDC
# reads off the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(SSB_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew

# Setup and hold repair on the tree
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
