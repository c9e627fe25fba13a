# ECO 2 on the stepping's routed slice, in metal and via layers only
# Each lane's new logic, mapped onto the spare cells' masters, is connected to
# free spares: no cell is added, removed, moved or resized. Written as a DEF
# with the changed nets unrouted, for the routing with every other wire held.
foreach name {SOURCE_DB SOURCE_SDC SOURCE_SPEF MAPPED_CELLS SLOW_LIBERTY FAST_LIBERTY RC_SCRIPT
              RESULTS START_STATE LANES CHOICE_REPORT UNROUTED_DEF} {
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
source $::env(RC_SCRIPT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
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

read_spef $::env(SOURCE_SPEF)
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
set state [open $::env(START_STATE) a]
puts $state [list slack $setup_before $hold_before [total_negative_slack -max] [total_negative_slack -min]]
close $state
puts [format "before: setup %.1f ps (slow), hold %.1f ps (fast)" $setup_before $hold_before]

# Mapped logic of one lane
set mapped {}
set file [open $::env(MAPPED_CELLS)]
while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend mapped $line
    }
}
close $file

# Lookups
# Instance names hold escaped brackets; flops carry the synthesis suffix.
proc lane_flop {block lane register bit} {
    set name [format {g_lane\[%d\].u_lane.%s\[%d\]$_DFF_P_} $lane $register $bit]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no flop $name"
    }
    return $inst
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin drives no net"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Registers in the fan-in of a net, through logic
proc fanin_registers {net limit} {
    set registers {}
    set seen {}
    set todo [list $net]
    while {[llength $todo] && [dict size $seen] < $limit} {
        set todo [lassign $todo current]
        set source [driver $current]
        if {$source eq "NULL"} {
            continue
        }
        set inst [$source getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        if {[[$inst getMaster] isSequential] || [string match SDFH* [[$inst getMaster] getName]]} {
            lappend registers [plain_name $inst]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend todo [$iterm getNet]
            }
        }
    }
    return $registers
}

# The rounder's carry-in and lowest kept bit
# The increment takes product bits 8 and 9 at its lowest stage, and both
# enter it alike. Bit 9 has product_*_high[4] in its fan-in and bit 8 has not.
proc rounder_inputs {block lane product} {
    set prefix [format "g_lane\[%d\].u_lane.u_%s_rounder." $lane $product]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [plain_name $inst]] == 0} {
            dict set cells [$inst getName] 1
        }
    }
    if {![dict size $cells]} {
        error "no cells of $prefix"
    }
    set outside {}
    dict for {name _} $cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set source [driver $net]
            if {$source ne "NULL" && ![dict exists $cells [[$source getInst] getName]]} {
                dict set outside [$net getName] $net
            }
        }
    }
    set high [format "g_lane\[%d\].u_lane.product_%s_high" $lane $product]
    set bit8 {}
    set bit9 {}
    dict for {name net} $outside {
        set registers [fanin_registers $net 400]
        foreach bit {3 4 5} {
            set has$bit 0
            foreach register $registers {
                if {[string first "$high\[$bit\]" $register] == 0} {
                    set has$bit 1
                }
            }
        }
        if {$has3 && !$has4} {
            lappend bit8 $net
        } elseif {$has4 && !$has5} {
            lappend bit9 $net
        }
    }
    if {[llength $bit8] != 1 || [llength $bit9] != 1} {
        error "lane $lane $product rounder: [llength $bit8] nets read as bit 8 and [llength $bit9] as bit 9"
    }
    set sinks {}
    foreach iterm [[lindex $bit8 0] getITerms] {
        if {[$iterm isInputSignal]} {
            if {![dict exists $cells [[$iterm getInst] getName]]} {
                error "product bit 8 of lane $lane $product also reaches [[$iterm getInst] getName]"
            }
            lappend sinks $iterm
        }
    }
    list [lindex $bit8 0] [lindex $bit9 0] $sinks
}

# Free spares
# A spare is free while every input sits on a tie net of its cluster.
proc tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_[0-9]+_tie[0-9]+_lo$} [$net getName]]}
}

proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[$iterm getNet] ne "NULL" && ![string match SDFH* [[$inst getMaster] getName]]} {
                return 0
            }
        } elseif {[$mterm getName] in {D A A1 A2 A3 B B1 B2 C}} {
            if {![tie_net [$iterm getNet]]} {
                return 0
            }
        }
    }
    return 1
}

# The flip-flops may have been sized by the repairs, so they go by name.
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_} [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]] \
        && [free_spare $inst]} {
        set kind [expr {[string match *_flop [$inst getName]] ? "flop" : [[$inst getMaster] getName]}]
        dict lappend spares $kind $inst
    }
}
dict for {master list} $spares {
    puts "free spares: [llength $list] $master"
}
set used {}

proc nearest_spare {master x y} {
    global spares used
    if {![dict exists $spares $master]} {
        error "no spare $master"
    }
    set best "NULL"
    set best_distance 0
    foreach inst [dict get $spares $master] {
        if {[dict exists $used [$inst getName]]} {
            continue
        }
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $master left"
    }
    return $best
}

proc mean_point {points} {
    set sx 0
    set sy 0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

# Each lane
set choice [open $::env(CHOICE_REPORT) w]
set carry_nets {}
set sticky_flops {}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    set ports {}
    set fixed {}
    set anchors {}
    foreach {port register} {pixel_n fold_cos_pixel cos_n fold_cos sin_n fold_sin} {
        for {set bit 0} {$bit < 8} {incr bit} {
            set flop [lane_flop $block $lane $register $bit]
            dict set ports "$port\[$bit\]" [output_net $flop QN]
            dict set fixed "$port\[$bit\]" [list [center $flop]]
            lappend anchors [center $flop]
        }
    }
    foreach product {cos sin} {
        lassign [rounder_inputs $block $lane $product] bit8 bit9 sinks
        dict set ports ${product}_p8 $bit8
        dict set ports ${product}_p9 $bit9
        dict set fixed ${product}_p8 [list [center [[driver $bit8] getInst]]]
        dict set fixed ${product}_p9 [list [center [[driver $bit9] getInst]]]
        set sink_points [lmap iterm $sinks {center [$iterm getInst]}]
        dict set fixed ${product}_carry $sink_points
        dict set rounder_sinks $product $sinks
        set anchors [concat $anchors $sink_points]
    }
    set anchor [mean_point $anchors]

    # Sticky registers: the free spare flip-flops nearest the lane
    foreach product {cos sin} {
        set flop [nearest_spare flop {*}$anchor]
        dict set used [$flop getName] 1
        lappend sticky_flops $flop
        dict set flops $product $flop
        dict set ports ${product}_sticky_n [output_net $flop QN]
        dict set fixed ${product}_sticky_n [list [center $flop]]
        dict set fixed ${product}_sticky_d [list [center $flop]]
        puts $choice "lane $lane ${product}_sticky [$flop getName]"
    }

    # Spares for the mapped cells: first near the lane, then each near the
    # mean of its pins, a few rounds
    set assigned {}
    foreach line $mapped {
        lassign $line master name
        set inst [nearest_spare $master {*}$anchor]
        dict set used [$inst getName] 1
        dict set assigned $name $inst
    }
    for {set round 0} {$round < 4} {incr round} {
        foreach line $mapped {
            lassign $line master name pins
            set points {}
            foreach {pin net} $pins {
                if {[dict exists $fixed $net]} {
                    set points [concat $points [dict get $fixed $net]]
                }
                foreach other $mapped {
                    lassign $other other_master other_name other_pins
                    if {$other_name ne $name && [lsearch -exact [dict values $other_pins] $net] >= 0} {
                        lappend points [center [dict get $assigned $other_name]]
                    }
                }
            }
            set current [dict get $assigned $name]
            dict unset used [$current getName]
            set inst [nearest_spare $master {*}[mean_point $points]]
            dict set used [$inst getName] 1
            dict set assigned $name $inst
        }
    }

    # Connections
    set lane_nets {}
    foreach product {cos sin} {
        set flop [dict get $flops $product]
        set net [odb::dbNet_create $block [format "eco2_lane%d_%s_sticky_d" $lane $product]]
        dict set lane_nets ${product}_sticky_d $net
        set d [$flop findITerm D]
        $d disconnect
        $d connect $net
        set carry [odb::dbNet_create $block [format "eco2_lane%d_%s_carry" $lane $product]]
        dict set lane_nets ${product}_carry $carry
        lappend carry_nets $carry
        foreach iterm [dict get $rounder_sinks $product] {
            $iterm disconnect
            $iterm connect $carry
        }
    }
    foreach line $mapped {
        lassign $line master name pins
        set inst [dict get $assigned $name]
        set connected 0
        # Spares stand dont_touch, which bars new connections as well
        $inst setDoNotTouch 0
        foreach {pin net_name} $pins {
            if {[dict exists $ports $net_name]} {
                set net [dict get $ports $net_name]
            } elseif {[dict exists $lane_nets $net_name]} {
                set net [dict get $lane_nets $net_name]
            } else {
                set net [odb::dbNet_create $block [format "eco2_lane%d_%s" $lane [string trim $net_name _]]]
                dict set lane_nets $net_name $net
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "[$inst getName] has no pin $pin"
            }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            incr connected
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [tie_net [$iterm getNet]]} {
                error "[$inst getName] keeps a tied input after the mapping"
            }
        }
        $inst setDoNotTouch 1
        lassign [center $inst] x y
        puts $choice [format "lane %d %s %s %s %.2f %.2f" $lane $name $master [$inst getName] \
                          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    foreach product {cos sin} {
        if {[llength [[dict get $lane_nets ${product}_carry] getITerms]] < 2} {
            error "lane $lane: the $product carry has no driver"
        }
    }
}
close $choice

# Timing of the changed cones before routing, on placement wires
estimate_parasitics -placement
puts "cones before routing (placement wires):"
foreach flop $sticky_flops {
    report_checks -path_delay max -corner slow -to [get_pins [$flop getName]/D] -format end
}
foreach net $carry_nets {
    report_checks -path_delay max -corner slow -through [get_nets [$net getName]] -format end
}
puts [format "placement wires: setup %.1f ps (slow), hold %.1f ps (fast)" \
          [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# The nets whose pins changed
proc wire_length {nets} {
    set total 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            incr total [[$net getWire] getLength]
        }
    }
    return $total
}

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
set wire_before [wire_length $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets with changed pins: [llength $touched]"
puts [format "wire of the nets with changed pins before the change: %.1f um" [expr {double($wire_before) / $dbu}]]

# The changed nets are routed in a session of their own with every other wire
# held (flow/ssb_slice/eco/held_route.tcl): the patched layout with those nets
# unrouted, and their names
write_def $::env(UNROUTED_DEF)
set names [open $::env(UNROUTED_DEF).nets w]
foreach net $touched {
    puts $names [$net getName]
}
close $names
