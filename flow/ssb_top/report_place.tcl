# Top placement judgement: outline, channels, column utilization and slow-corner timing
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(SOURCE_DB)
read_sdc $::env(SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

puts "\n== outline"
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "die %.3f x %.3f um, aspect %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]

puts "\n== slices and channels"
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
        set box [$inst getBBox]
        puts [format "%-9s %-3s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    }
}
proc box_of {block name} {
    [$block findInst $name] getBBox
}
foreach {west east} {u_slice0 u_slice1 u_slice1 u_slice2 u_slice2 u_slice3 u_slice4 u_slice5 u_slice5 u_slice6 u_slice6 u_slice7} {
    puts [format "channel %s-%s %.3f um" $west $east \
        [um [expr {[[box_of $block $east] xMin] - [[box_of $block $west] xMax]}]]]
}
puts [format "central channel %.3f um" \
    [um [expr {[[box_of $block u_slice0] yMin] - [[box_of $block u_slice4] yMax]}]]]

# Columns: west of the first slice column and east of the last, less the
# slices' halos. Utilization is cells and taps over the rows inside.
puts "\n== logic columns"
set core [$block getCoreArea]
set halo_x [[[$block findInst u_slice0] getHalo] xMin]
set columns [dict create \
    west [list [$core xMin] [$core yMin] [expr {[[box_of $block u_slice0] xMin] - $halo_x}] [$core yMax]] \
    east [list [expr {[[box_of $block u_slice3] xMax] + $halo_x}] [$core yMin] [$core xMax] [$core yMax]]]
proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed_in [dict create]
dict for {name box} $columns {
    set row_area 0.0
    lassign $box x0 y0 x1 y1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set overlap_x [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        set overlap_y [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set row_area [expr {$row_area + [um $overlap_x] * [um $overlap_y]}]
        }
    }
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[inside $box {*}[centre $inst]]} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr cells
            dict set placed_in [$inst getName] $name
        }
    }
    puts [format "%-6s %.2f um wide: %d cells, %.1f um2 of %.1f um2 rows, utilization %.1f%%" \
        $name [um [expr {$x1 - $x0}]] $cells $cell_area $row_area [expr {100 * $cell_area / max(1.0, $row_area)}]]
}

# Units against their columns, by the instance names that synthesis keeps
set units {
    west  {u_link_reset.* u_framer.* u_input_fifo.* u_parser.* u_broadcaster.*
           u_core_reset.slice_reset_pipe*1* u_core_reset.west_reset_pipe*1*}
    east  {u_collector.* u_output_stage.* u_core_reset.*}
}
set stray [dict create west 0 east 0]
set elsewhere 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set where [expr {[dict exists $placed_in $name] ? [dict get $placed_in $name] : "channel"}]
    if {$where eq "channel" && [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE CORE_SPACER}} {
        incr elsewhere
    }
    foreach {unit patterns} $units {
        set found 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found 1
                break
            }
        }
        if {$found} {
            if {$where ne $unit} {
                dict incr stray $unit
            }
            break
        }
    }
}
dict for {unit count} $stray {
    puts "$unit unit cells placed outside their column: $count"
}
puts "logic cells outside every column: $elsewhere"

puts "\n== area"
report_design_area
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "top logic cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]

puts "\n== timing, slow corner, slice trial view, derates and uncertainty from the constraints"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format end
