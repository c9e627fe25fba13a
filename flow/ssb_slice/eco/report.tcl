# Figures of an ECO variant against the database it started from
foreach name {SLOW_LIBERTY FAST_LIBERTY SOURCE_DB SOURCE_SDC SPEF START_STATE TARGET} {
    if {![info exists ::env($name)]} {
        error "$name is not given"
    }
}
define_corners slow fast
foreach lib $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
read_db $::env(SOURCE_DB)
read_sdc $::env(SOURCE_SDC)
read_spef $::env(SPEF)
set block [ord::get_db_block]

proc is_filler {inst} {
    expr {[[$inst getMaster] getType] in {CORE_SPACER} || [string match FILLER* [$inst getName]]}
}

# Supply wires and vias of the grid, shape by shape
proc grid_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    set layer [expr {$via eq "NULL" ? "[[$box getBlockVia] getName]" : "[$via getName]"}]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                dict incr shapes "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    return $shapes
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    list [$wire getLength] [$wire length]
}

# Start state
set start_cells {}
set start_wires {}
set slack_before ""
set start_grid {}
set file [open $::env(START_STATE)]
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        cell  { dict set start_cells [lindex $line 1] [lrange $line 2 end] }
        net   { dict set start_wires [lindex $line 1] [lindex $line 2] }
        slack { set slack_before [lrange $line 1 end] }
        grid  { dict set start_grid [lindex $line 1] [lindex $line 2] }
    }
}
close $file
if {![dict size $start_cells] || ![dict size $start_wires] || ![dict size $start_grid] || $slack_before eq ""} {
    error "$::env(START_STATE) lacks cells, nets, grid shapes or slack"
}

# Cells
set added {}
set resized {}
set moved {}
set seen {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $start_cells $name]} {
        lappend added "$name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
set removed {}
dict for {name fields} $start_cells {
    if {![dict exists $seen $name]} {
        lappend removed "$name [lindex $fields 0]"
    }
}

# Nets whose wires differ from the start
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_shape $net]} {
        incr rerouted
    }
}

# The power grid must come through shape for shape
set grid [grid_shapes $block]
set grid_changes 0
dict for {shape count} $start_grid {
    if {![dict exists $grid $shape] || [dict get $grid $shape] != $count} {
        incr grid_changes
    }
}
dict for {shape count} $grid {
    if {![dict exists $start_grid $shape]} {
        incr grid_changes
    }
}

set report [open $::env(TARGET) w]
proc say {report text} {
    puts $report $text
    puts $text
}
say $report "cells added [llength $added]"
say $report "cells removed [llength $removed]"
say $report "cells resized [llength $resized]"
say $report "cells moved [llength $moved]"
say $report "nets rerouted $rerouted"
say $report "power grid shapes [dict size $grid], changed $grid_changes"
lassign $slack_before setup hold setup_tns hold_tns
say $report [format "setup slack before %.1f ps, TNS %.1f ps (slow corner)" $setup $setup_tns]
say $report [format "hold slack before %.1f ps, TNS %.1f ps (fast corner)" $hold $hold_tns]
say $report [format "setup slack after %.1f ps, TNS %.1f ps (slow corner)" [worst_slack -max -corner slow] [total_negative_slack -max]]
say $report [format "hold slack after %.1f ps, TNS %.1f ps (fast corner)" [worst_slack -min -corner fast] [total_negative_slack -min]]
foreach {kind list} [list added $added removed $removed resized $resized moved $moved] {
    foreach entry $list {
        puts $report "$kind $entry"
    }
}
close $report
if {$grid_changes} {
    file rename -force $::env(TARGET) $::env(TARGET).failed
    error "the power grid differs from the start in $grid_changes shapes"
}
