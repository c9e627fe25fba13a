# One stage of the top's layout, one corner a session
# PARASITICS is placement, global_routing or a SPEF file. Behind the tree the
# clocks are propagated and the port delays count from it.
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(SOURCE_DB)
set tree [expr {$::env(TREE) eq "built"}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$tree} {
    set_propagated_clock [all_clocks]
}
source $::env(RC_SCRIPT)
set parasitics $::env(PARASITICS)
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
    set parasitics "extracted wires"
}

puts "\n== timing, $::env(CORNER_NAME) corner, $parasitics, [expr {$tree ? "built tree" : "ideal clocks"}]"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\n== area"
report_design_area
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set kind [expr {[string match {hold*} $name] ? "hold buffers" : [string match {clock_*} $name] ? "clock trunk" : "other"}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE} || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        set kind "taps and fill"
    }
    dict incr counts $kind
}
dict for {kind count} $counts {
    puts "cells, $kind: $count"
}
