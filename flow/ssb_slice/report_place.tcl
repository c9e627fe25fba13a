# Placement judgement: utilization, congestion estimate and slow-corner timing
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(SOURCE_DB)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

puts "\n== area"
report_design_area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
puts [format "core %.1f um2, cells and taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "logic cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]

puts "\n== timing, slow corner, derates and uncertainty from the constraints"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

puts "\n== congestion estimate"
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -congestion_iterations 30 -verbose
