# Scan ports and the scan_en tree, before the repair after placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc is_buffer {inst} {
    regexp {^BUFx} [[$inst getMaster] getName]
}

proc new_buffer {block master name input output x y} {
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [um $x] [um $y]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Buffers on the top's own chain ports
# The chains of the top's flops are stitched after the flow has buffered its
# ports, so scan_in[4..5] and scan_out[4..5] meet a flop and its logic
# directly. Each gets a buffer of its own just inside its edge.
set port_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ported 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[} $name]} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
        continue
    }
    set index [string map {\[ "" \] ""} [string range $name [string first \[ $name] end]]
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {double([$pin_box yMin]) / $dbu}]
    set core_x0 [expr {double([$core xMin]) / $dbu}]
    set core_x1 [expr {double([$core xMax]) / $dbu}]
    set x [expr {$pin_x < $core_x0 ? $core_x0 + 1.0 : $core_x1 - 2.0}]
    # The port keeps the net of its own name, or readers of the netlist take
    # the buffer and the port for two drivers of one net.
    if {[$bterm getIoType] eq "INPUT"} {
        set load_net [odb::dbNet_create $block "scan_in_net_$index"]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $load_net
        }
        new_buffer $block $port_cell "scan_in_buffer_$index" $net $load_net $x $pin_y
    } else {
        set port_net [odb::dbNet_create $block "scan_out_net_$index"]
        $bterm disconnect
        $bterm connect $port_net
        new_buffer $block $port_cell "scan_out_buffer_$index" $net $port_net $x $pin_y
    }
    incr ported
}
puts "scan port buffers: $ported"

# scan_en tree
# scan_en enters on the west edge and reaches every scan flop and clock gate
# of both columns and the eight slices' pins, which face the central channel.
# A spine of buffers runs east along the middle of the channel, one at each
# slice column's pins and one half way between, and the columns get their own
# branches, fanned out by the repair below. Placement's buffers on the net are
# taken out first.
set scan_en_port [$block findBTerm scan_en]
set leaves {}
set old_buffers {}
set old_nets {}
set nets [list [$scan_en_port getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend old_buffers $inst
            set output [[$inst findITerm Y] getNet]
            lappend old_nets $output
            lappend nets $output
        } else {
            lappend leaves $iterm
        }
    }
}
foreach iterm $leaves {
    $iterm disconnect
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
    }
}
set first_slice [lindex [lsort -integer -index 1 [lmap inst $slices {list $inst [[$inst getBBox] xMin]}]] 0 0]
set last_slice [lindex [lsort -integer -index 1 [lmap inst $slices {list $inst [[$inst getBBox] xMax]}]] end 0]
set west_edge [expr {double([[$first_slice getBBox] xMin]) / $dbu}]
set east_edge [expr {double([[$last_slice getBBox] xMax]) / $dbu}]

# Middle of the central channel, between the rows' facing edges
set south_top 0
set north_bottom [$core yMax]
foreach inst $slices {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set channel_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set spine_y [expr {$channel_y - 1.35}]

set west_loads {}
set east_loads {}
set slice_pins {}
foreach iterm $leaves {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend slice_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
    } elseif {[lindex [$inst getLocation] 0] < ($west_edge + $east_edge) / 2 * $dbu} {
        lappend west_loads $iterm
    } else {
        lappend east_loads $iterm
    }
}

# Spine stops: each slice column's pins and the points half way between
set columns [lsort -real -unique [lmap entry $slice_pins {format %.3f [lindex $entry 0]}]]
set stops {}
foreach x $columns next [lrange $columns 1 end] {
    lappend stops $x
    if {$next ne ""} {
        lappend stops [expr {($x + $next) / 2.0}]
    }
}
lappend stops [expr {$east_edge + 4.0}]

set spine_cell [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set pin_box [$scan_en_port getBBox]
set root_x [expr {[$core xMin] / double($dbu) + 1.0}]
set root_net [odb::dbNet_create $block scan_en_root]
set root [new_buffer $block $spine_cell scan_en_root_buffer [$scan_en_port getNet] $root_net \
    $root_x [expr {double([$pin_box yMin]) / $dbu}]]
set west_net [odb::dbNet_create $block scan_en_west]
set west_buffer [new_buffer $block $spine_cell scan_en_west_buffer $root_net $west_net $root_x $spine_y]
foreach iterm $west_loads {
    $iterm connect $west_net
}

set spine {}
set previous $root_net
foreach x $stops index [lsearch -all $stops *] {
    set net [odb::dbNet_create $block "scan_en_spine_$index"]
    lappend spine [new_buffer $block $spine_cell "scan_en_spine_buffer_$index" $previous $net $x $spine_y] $net
    foreach entry $slice_pins {
        if {abs([lindex $entry 0] - $x) < 1.0} {
            [lindex $entry 1] connect $net
        }
    }
    set previous $net
}
foreach iterm $east_loads {
    $iterm connect $previous
}
global_connect

# The spine and the root keep their cells, and the repair fans out the two
# column nets. scan_en is held by case analysis in every mode, so the repair
# would leave its nets alone without -case_ports. Later repairs leave them
# alone too, so the slew keeps a margin for the extracted wires: without it
# 69 scan enable pins came out 3 ps over the 320 ps limit.
set_dont_touch [get_cells [list [$root getName] [$west_buffer getName]]]
set_dont_touch [get_nets [$root_net getName]]
foreach {buffer net} [lrange $spine 0 end-2] {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [$net getName]]
}
puts [format "scan_en: %d slice pins, %d west and %d east loads, spine of %d buffers at y %.3f um" \
    [llength $slice_pins] [llength $west_loads] [llength $east_loads] [expr {[llength $spine] / 2}] $spine_y]
estimate_parasitics -placement
repair_design -case_ports -slew_margin 20 -cap_margin 10
