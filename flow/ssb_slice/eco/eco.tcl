# Functional ECO on a routed slice, written as the variant's 6_1_fill.odb
foreach name {SOURCE_DB SOURCE_SDC SOURCE_SPEF ECO_NETLIST ECO_SCAN_NETLIST ECO_PATCH_HOOK SLOW_LIBERTY SIZING_ARGS \
              FAST_LIBERTY RC_SCRIPT RCX_RULES DONT_USE FILL_CELLS HOLD_MARGIN REPAIR_ARGS RESULTS START_STATE} {
    if {![info exists ::env($name)]} {
        error "$name is not given"
    }
}
set eco_dir [file dirname [file normalize [info script]]]

# Libraries, design and constraints
define_corners slow fast
foreach lib $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
read_db $::env(SOURCE_DB)
read_sdc $::env(SOURCE_SDC)
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

proc is_filler {inst} {
    expr {[[$inst getMaster] getType] in {CORE_SPACER} || [string match FILLER* [$inst getName]]}
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    list [$wire getLength] [$wire length]
}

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

# Start state, for the figures of the change
set state [open $::env(START_STATE) w]
set start_cells {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    puts $state [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
foreach {shape count} [grid_shapes $block] {
    puts $state [list grid $shape $count]
}
set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set start_pins [$net getName] [net_pins $net]
    puts $state [list net [$net getName] [wire_shape $net]]
}
close $state

# Timing of the routed source, on its extracted wires
read_spef $::env(SOURCE_SPEF)
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
set state [open $::env(START_STATE) a]
puts $state [list slack $setup_before $hold_before [total_negative_slack -max] [total_negative_slack -min]]
close $state
puts [format "before: setup %.1f ps (slow), hold %.1f ps (fast)" $setup_before $hold_before]

# Functional patch
# The flops of the routed slice go in as scan flops on their chains, so that
# the patch keeps the chains and their buffers.
source $eco_dir/scan_netlist.tcl
global_route -start_incremental
source $::env(ECO_PATCH_HOOK)
source $eco_dir/new_flops.tcl

# Nets left without pins by the patch
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
global_connect

# Cells added or given another master since the start
proc changed_cells {block start_cells} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_filler $inst]} {
            continue
        }
        if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Room beside changed cells
# The rows are full of fillers. Those within a few microns of a changed cell,
# in its row and the rows above and below, go, so the placer finds sites
# close to where the cell stands.
proc make_room {block cells} {
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {round(10.0 * $dbu)}]
    set fillers {}
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} {
            set box [$inst getBBox]
            dict lappend fillers "[$box yMin] [expr {[$box xMin] / $bin}]" $inst
        }
    }
    set first_row [lindex [$block getRows] 0]
    set row_height [[$first_row getSite] getHeight]
    set row_origin [lindex [$first_row getOrigin] 1]
    set reach [expr {round(3.0 * $dbu)}]
    set removed 0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set x0 [expr {$x - $reach}]
        set x1 [expr {$x + [[$inst getMaster] getWidth] + $reach}]
        set row [expr {$row_origin + (($y - $row_origin) / $row_height) * $row_height}]
        foreach row_y [list [expr {$row - $row_height}] $row [expr {$row + $row_height}]] {
            for {set column [expr {$x0 / $bin - 1}]} {$column <= $x1 / $bin} {incr column} {
                set key "$row_y $column"
                if {![dict exists $fillers $key]} {
                    continue
                }
                set left {}
                foreach filler [dict get $fillers $key] {
                    set box [$filler getBBox]
                    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                        odb::dbInst_destroy $filler
                        incr removed
                    } else {
                        lappend left $filler
                    }
                }
                dict set fillers $key $left
            }
        }
    }
    return $removed
}

# Places of unchanged cells
# The patch and the repairs may shift a cell of the base to make way; every
# unchanged cell goes back to its start place, and the changed ones give way.
proc restore_places {block start_cells} {
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_filler $inst] || ![dict exists $start_cells $name]} {
            continue
        }
        lassign [dict get $start_cells $name] master x y orient
        lassign [$inst getLocation] now_x now_y
        if {$master eq [[$inst getMaster] getName] && ($now_x != $x || $now_y != $y || [$inst getOrient] ne $orient)} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr restored
        }
    }
    if {$restored} {
        puts "restored: $restored unchanged cells back to their start places"
    }
}

# Placement of changed cells
# Every other cell is locked, so only new and resized cells move.
proc place_changed {block changed} {
    set open {}
    foreach inst $changed {
        dict set open [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $open [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Slew, load and fanout of the changed nets
# The patch drives each changed net with the new netlist's gate, which
# synthesis sized without wires, while the base's repair had buffered the
# same signal for its loads (grants fan out to every data select). Only the
# patch's own cells and nets are open to this repair.
proc hold_unchanged {block start_cells start_pins} {
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![is_filler $inst] && [dict exists $start_cells $name] \
            && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {POWER GROUND} && [dict exists $start_pins $name] \
            && [dict get $start_pins $name] eq [net_pins $net]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release {objects} {
    foreach object $objects {
        $object setDoNotTouch 0
    }
}

restore_places $block $start_cells
set patched [changed_cells $block $start_cells]
set removed_fillers [make_room $block $patched]
place_changed $block $patched
puts "patch: [llength $patched] cells added or changed, $removed_fillers fillers taken out for them"

estimate_parasitics -placement
set held [hold_unchanged $block $start_cells $start_pins]
repair_design
repair_timing -setup {*}$::env(SIZING_ARGS)
release $held
restore_places $block $start_cells
set patched [changed_cells $block $start_cells]
set removed_fillers [make_room $block $patched]
place_changed $block $patched
puts "patch repaired: [llength $patched] cells added or changed"

# Routing of the nets whose pins changed
proc touched_nets {block start_pins} {
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
            lappend touched $net
        }
    }
    return $touched
}

proc route_touched {block start_pins} {
    set touched [touched_nets $block $start_pins]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(RESULTS)/eco_route_drc.rpt -verbose 1
    return $touched
}

proc extracted_timing {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS)/eco_round.spef
    read_spef $::env(RESULTS)/eco_round.spef
    list [worst_slack -max -corner slow] [worst_slack -min -corner fast]
}

set touched [route_touched $block $start_pins]
lassign [extracted_timing] setup hold
puts [format "patch routed: %d nets with changed pins, setup %.1f ps, hold %.1f ps" [llength $touched] $setup $hold]
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1

# Repair of the changed paths, on extracted wires
# Setup repair sizes first and then may buffer, on any cell of a failing path
# but registers, macros and the clock tree. Hold repair works on the changed
# nets alone: the paths of the base meet hold, some of them inside the
# margin, and are left so.
for {set round 1} {$round <= 2 && ($setup < 0 || $hold < 0)} {incr round} {
    global_route -start_incremental

    set held_cells {}
    set held_nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_filler $inst] || [$master isBlock] || [regexp {^(SDFH|DFF|ICG|TAPCELL)} [$master getName]]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {CLOCK}} {
            $net setDoNotTouch 1
            lappend held_nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    [$iterm getInst] setDoNotTouch 1
                    lappend held_cells [$iterm getInst]
                }
            }
        }
    }
    repair_timing -setup {*}$::env(SIZING_ARGS)
    repair_timing -setup {*}$::env(REPAIR_ARGS)
    release $held_cells
    release $held_nets

    set held_cells [hold_unchanged $block $start_cells $start_pins]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(REPAIR_ARGS)
    release $held_cells

    restore_places $block $start_cells
    set changed [changed_cells $block $start_cells]
    set removed_fillers [make_room $block $changed]
    place_changed $block $changed
    set touched [route_touched $block $start_pins]
    lassign [extracted_timing] setup hold
    puts [format "repair round %d: %d cells added or changed in all, setup %.1f ps, hold %.1f ps" \
        $round [llength $changed] $setup $hold]
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS)/6_1_fill.odb
file copy -force $::env(SOURCE_SDC) $::env(RESULTS)/6_1_fill.sdc
