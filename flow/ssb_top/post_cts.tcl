# Constraints again, now that the tree stands
# The port delays count from the registers' mean clock arrival, which the SDC
# reads off the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(SSB_SDC_FILE)
set_propagated_clock [all_clocks]

# Chains in leaf order, so that scan hops stay on one leaf net
source $::env(SSB_SCAN_BY_LEAF)

# Where hold still needs a delay, the kit's hold-delay cells give it in one
# cell. The platform's list of unused cells bars them with the other
# fractional-drive cells, for synthesis and setup repair.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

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
