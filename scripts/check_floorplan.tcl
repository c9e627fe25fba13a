# Floorplan and scan targets of the slice or the top, on the DEF of the floorplan or of the placed layout
set failures 0
proc judge {ok label detail} {
    global failures
    if {$ok} {
        puts "PASS $label: $detail"
    } else {
        puts "FAIL $label: $detail"
        incr failures
    }
}

foreach name {LEFS DEF STAGE CONFIG} {
    if {![info exists ::env($name)]} {
        puts "FAIL setup: $name is not given"
        exit 1
    }
}
set stage $::env(STAGE)
if {$stage ni {floorplan placed}} {
    puts "FAIL setup: STAGE must be floorplan or placed, not $stage"
    exit 1
}
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "slice"}]
if {$level ni {slice top}} {
    puts "FAIL setup: LEVEL must be slice or top, not $level"
    exit 1
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc through_buffers {net} {
    # The driver of a net, seen through buffers and inverters
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop [$inst getName]]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [list cell "[$inst getName] ($master)"]
        }
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return [list none ""]
}

# Flow settings
set settings {}
set config [open $::env(CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
set layer_limits [dict create slice {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6} top {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7}]
foreach {key wanted} [dict get $layer_limits $level] {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
    judge [expr {$value eq $wanted}] "setting $key" "$value, target $wanted"
}

if {$level eq "top"} {
    # Outline: about 7:1, long axis east-west
    set die [$block getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    judge [expr {$aspect >= 6.5 && $aspect <= 7.5}] "outline" \
        [format "%.3f x %.3f um, aspect %.2f:1, target 6.5 to 7.5" [um [$die dx]] [um [$die dy]] $aspect]

    # Slices: row 0 (north) u_slice0 to 3 upright, row 1 (south) u_slice4 to 7
    # mirrored about x, each row west to east. DEF writes MX as FS.
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set slices [$inst getName] $inst
        }
    }
    set wanted_names {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
    judge [expr {[lsort [dict keys $slices]] eq $wanted_names}] "slices" [lsort [dict keys $slices]]
    if {[lsort [dict keys $slices]] eq $wanted_names} {
        set wrong {}
        foreach name $wanted_names index {0 1 2 3 4 5 6 7} {
            set inst [dict get $slices $name]
            set orient [$inst getOrient]
            set wanted_orient [expr {$index < 4 ? "R0" : "MX"}]
            if {$orient ne $wanted_orient} {
                lappend wrong "$name $orient"
            }
        }
        judge [expr {[llength $wrong] == 0}] "slice orientation" \
            "north row R0, south row MX[expr {[llength $wrong] ? ", wrong: [join $wrong {; }]" : ""}]"

        # Channels: between neighbours in a row and between the rows
        set limit 12.0
        set widths {}
        set order_faults {}
        foreach row {{u_slice0 u_slice1 u_slice2 u_slice3} {u_slice4 u_slice5 u_slice6 u_slice7}} {
            foreach west [lrange $row 0 2] east [lrange $row 1 3] {
                set west_box [[dict get $slices $west] getBBox]
                set east_box [[dict get $slices $east] getBBox]
                lappend widths "$west-$east [format %.3f [um [expr {[$east_box xMin] - [$west_box xMax]}]]]"
                if {[$east_box yMin] != [$west_box yMin]} {
                    lappend order_faults "$west and $east not in one row"
                }
            }
        }
        foreach north {u_slice0 u_slice1 u_slice2 u_slice3} south {u_slice4 u_slice5 u_slice6 u_slice7} {
            set north_box [[dict get $slices $north] getBBox]
            set south_box [[dict get $slices $south] getBBox]
            lappend widths "$south-$north [format %.3f [um [expr {[$north_box yMin] - [$south_box yMax]}]]]"
            if {[$north_box xMin] != [$south_box xMin]} {
                lappend order_faults "$north not above $south"
            }
        }
        set too_wide [lsearch -all -inline -not [lmap entry $widths {
            set width [lindex $entry 1]
            expr {$width > 0 && $width <= $limit ? "" : $entry}
        }] ""]
        judge [expr {[llength $too_wide] == 0}] "channels" \
            "[llength $widths] channels, widest [tcl::mathfunc::max {*}[lmap entry $widths {lindex $entry 1}]] um, target above 0 and at most $limit[expr {[llength $too_wide] ? ", out: [join $too_wide {; }]" : ""}]"
        judge [expr {[llength $order_faults] == 0}] "slice rows" \
            "two rows of four, aligned[expr {[llength $order_faults] ? ": [join $order_faults {; }]" : ""}]"
    }

    # Pins: west and east edges only, on the signal layers. Chain 5 holds the
    # west column's link-side flops, so its scan_out is on the west edge too.
    set sides {
        west {in_* link_clk link_rst_n scan_en scan_in* scan_out?5?}
        east {out_* core_clk core_rst_n scan_out?[0-4]?}
    }
    set misplaced {}
    set placed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set wanted ""
        foreach {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set wanted $side
                }
            }
        }
        set found {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[scan $layer M%d layer_level] != 1 || $layer_level > 7} {
                    lappend misplaced "$name on $layer"
                }
                if {[$box xMin] <= [$die xMin]} { lappend found west }
                if {[$box xMax] >= [$die xMax]} { lappend found east }
                if {[$box yMin] <= [$die yMin]} { lappend found south }
                if {[$box yMax] >= [$die yMax]} { lappend found north }
            }
        }
        if {$wanted eq "" || [lsort -unique $found] ne [list $wanted]} {
            lappend misplaced "$name on [expr {[llength $found] ? [lsort -unique $found] : {no edge}}], wanted [expr {$wanted eq {} ? {none} : $wanted}]"
        } else {
            incr placed
        }
    }
    judge [expr {[llength $misplaced] == 0}] "pin sides" \
        "$placed pins on their edges[expr {[llength $misplaced] ? ", wrong: [join [lrange $misplaced 0 9] {; }]" : ""}]"

    # Layers: signal wires up to M7, supply up to M9
    set high {}
    foreach net [$block getNets] {
        set top_level [expr {[$net getSigType] in {POWER GROUND} ? 9 : 7}]
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                set layer [$wire getTechLayer]
                if {$layer ne "NULL" && [scan [$layer getName] M%d layer_level] == 1 && $layer_level > $top_level} {
                    lappend high "[$net getName] [$layer getName]"
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [scan [$layer getName] M%d layer_level] == 1 && $layer_level > 7} {
                    lappend high "[$net getName] [$layer getName]"
                }
            }
        }
    }
    judge [expr {[llength $high] == 0}] "routing layers" \
        "signals M1 to M7, supply to M9[expr {[llength $high] ? ", above: [join [lrange [lsort -unique $high] 0 4] {; }]" : ""}]"

    # Scan chains of the top's own flops: 4 (core_clk) and 5 (link_clk)
    if {$stage eq "placed"} {
        set flops {}
        set plain_flops {}
        foreach inst [$block getInsts] {
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name]} {
                lappend flops $inst
            } elseif {[regexp {^(DFF|SDFL)} $master_name]} {
                lappend plain_flops $inst
            }
        }
        judge [expr {[llength $plain_flops] == 0}] "scan flops" \
            "[llength $flops] scan flops, [llength $plain_flops] flops without scan"
        set next {}
        set broken {}
        foreach flop $flops {
            lassign [through_buffers [[$flop findITerm SI] getNet]] kind from
            if {$kind ni {port flop}} {
                lappend broken "[$flop getName] SI from $kind $from"
                continue
            }
            if {[dict exists $next $from]} {
                lappend broken "$from feeds both [dict get $next $from] and [$flop getName]"
            }
            dict set next $from [$flop getName]
        }
        set on_chain 0
        foreach chain {4 5} {
            set at "scan_in\[$chain\]"
            set length 0
            while {[dict exists $next $at] && $length <= [llength $flops]} {
                set at [dict get $next $at]
                incr length
            }
            set out [$block findBTerm "scan_out\[$chain\]"]
            lassign [expr {$out eq "NULL" ? {none ""} : [through_buffers [$out getNet]]}] kind tail
            judge [expr {$length > 0 && $kind eq "flop" && $tail eq $at && ![string match *.meta* $tail]}] "scan chain $chain" \
                "$length flops, scan_out\[$chain\] driven by $kind $tail"
            incr on_chain $length
        }
        judge [expr {[llength $broken] == 0 && $on_chain == [llength $flops]}] "scan stitching" \
            "$on_chain of [llength $flops] flops on a chain[expr {[llength $broken] ? ", [join [lrange $broken 0 4] {; }]" : ""}]"
    }

    puts "check_floorplan top $stage: $failures failed"
    exit [expr {$failures ? 1 : 0}]
}
set halo_setting [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 0}]

# Utilization: cells, taps and macros over the core, at the floorplan
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match SDFH* [$master getName]]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|SDFL)} [$master getName]]} {
        lappend plain_flops $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$stage eq "floorplan"} {
    judge [expr {abs($utilization - 46.0) <= 2.0}] utilization \
        [format "%.1f%% of %.0f um2, target 46 +- 2" $utilization $core_area]
} else {
    puts [format "INFO utilization after placement %.1f%%" $utilization]
}

# Macros: allowed orientations, halos, no rows inside a halo
set kernel [llength [lsearch -all -inline [lmap inst $macros {[$inst getMaster] getName}] fakeram_256x64]]
set banks [llength [lsearch -all -inline [lmap inst $macros {[$inst getMaster] getName}] fakeregfile_64x64]]
judge [expr {$kernel == 10 && $banks == 4}] "macro count" "$kernel kernel memories, $banks banks"
set rows [$block getRows]
set turned {}
set no_halo {}
set crowded {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 R180 MX MY}} {
        lappend turned "$name $orient"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend no_halo "$name none"
        continue
    }
    set sides [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {um $value}]
    if {$halo_setting <= 0 || [tcl::mathfunc::min {*}$sides] < $halo_setting} {
        lappend no_halo "$name [join $sides /]"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            lappend crowded "$name [$row getName]"
        }
    }
}
judge [expr {[llength $turned] == 0}] "macro orientation" \
    "[llength $macros] macros, R0/R180/MX/MY only[expr {[llength $turned] ? ", turned: [join $turned {; }]" : ""}]"
judge [expr {[llength $no_halo] == 0}] "macro halos" \
    "target $halo_setting um on every side[expr {[llength $no_halo] ? ", short: [join $no_halo {; }]" : ""}]"
judge [expr {[llength $crowded] == 0}] "macro keep-outs" \
    "[llength $crowded] rows inside a halo[expr {[llength $crowded] ? ": [join [lrange $crowded 0 4] {; }]" : ""}]"

# Pins: each bus on its edge, nothing on the north edge
set die [$block getDieArea]
set sides {
    west  {bc_in_* rs_in_* rst_in_n scan_in* cr_out*}
    east  {bc_out_* rs_out_* rst_out_n scan_out* cr_in*}
    south {core_clk scan_en slice_id*}
}
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    lappend misplaced "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set wanted ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set found {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[scan $layer M%d level] != 1 || $level < 2 || $level > 6} {
                lappend misplaced "$name on $layer"
            }
            if {[$box xMin] <= [$die xMin]} { lappend found west }
            if {[$box xMax] >= [$die xMax]} { lappend found east }
            if {[$box yMin] <= [$die yMin]} { lappend found south }
            if {[$box yMax] >= [$die yMax]} { lappend found north }
        }
    }
    if {$wanted eq "" || [lsort -unique $found] ne [list $wanted]} {
        lappend misplaced "$name on [expr {[llength $found] ? [lsort -unique $found] : {no edge}}], wanted [expr {$wanted eq {} ? {none} : $wanted}]"
    } else {
        incr placed
    }
}
judge [expr {[llength $misplaced] == 0}] "pin sides" \
    "$placed pins on their edges[expr {[llength $misplaced] ? ", wrong: [join [lrange $misplaced 0 9] {; }]" : ""}]"

# Supply grid: nothing above M6, the top's layers stay free
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [scan [$layer getName] M%d level] == 1 && $level > 6} {
                lappend high [$layer getName]
            }
        }
    }
}
judge [expr {[llength $high] == 0}] "supply layers" "[llength $high] shapes above M6"

# Scan chains: every scan flop on one chain from scan_in[k] to scan_out[k]
if {$stage eq "placed"} {
    judge [expr {[llength $plain_flops] == 0}] "scan flops" \
        "[llength $flops] scan flops, [llength $plain_flops] flops without scan"
    set next {}
    set broken {}
    foreach flop $flops {
        set name [$flop getName]
        lassign [through_buffers [[$flop findITerm SI] getNet]] kind from
        lassign [through_buffers [[$flop findITerm SE] getNet]] enable_kind enable
        if {$enable_kind ne "port" || $enable ne "scan_en"} {
            lappend broken "$name SE from $enable_kind $enable"
        }
        if {$kind ni {port flop}} {
            lappend broken "$name SI from $kind $from"
            continue
        }
        if {[dict exists $next $from]} {
            lappend broken "$from feeds both [dict get $next $from] and $name"
        }
        dict set next $from $name
    }
    set on_chain 0
    foreach chain {0 1} {
        set at "scan_in\[$chain\]"
        set length 0
        while {[dict exists $next $at] && $length <= [llength $flops]} {
            set at [dict get $next $at]
            incr length
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        lassign [expr {$out eq "NULL" ? {none ""} : [through_buffers [$out getNet]]}] kind tail
        judge [expr {$length > 0 && $kind eq "flop" && $tail eq $at}] "scan chain $chain" \
            "$length flops, scan_out\[$chain\] driven by $kind $tail"
        incr on_chain $length
    }
    judge [expr {[llength $broken] == 0 && $on_chain == [llength $flops]}] "scan stitching" \
        "$on_chain of [llength $flops] flops on a chain[expr {[llength $broken] ? ", [join [lrange $broken 0 4] {; }]" : ""}]"
}

puts "check_floorplan $stage: $failures failed"
exit [expr {$failures ? 1 : 0}]
