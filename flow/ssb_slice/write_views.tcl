# Slice views for the top: abstract LEF and a timing model of one corner
# Each corner is written in a session of its own. With both corners loaded,
# the fast model took the slow clock-to-output and hid hold at the top.
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(SOURCE_DB)

# A routed slice is timed on its tree and extracted wires, so the constraints
# see the built tree (port budgets from the registers' mean clock arrival).
set routed [info exists ::env(SPEF)]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

set cell [expr {[info exists ::env(CELL_NAME)] ? $::env(CELL_NAME) : "ssb_slice"}]
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $cell $::env(TARGET_LIB)
puts "view $::env(VIEW_NAME): [file tail $::env(TARGET_LIB)] from [file tail $::env(SOURCE_DB)], $parasitics"

# The abstract blocks every layer that the slice uses, so the top routes over
# it on M7 alone and reaches its pins only from the edges.
if {[info exists ::env(TARGET_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(TARGET_LEF)
    puts "view $::env(VIEW_NAME): [file tail $::env(TARGET_LEF)]"
}
