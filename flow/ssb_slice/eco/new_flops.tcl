# New flops onto the frozen clock tree and into the scan chains
set block [ord::get_db_block]
set db [ord::get_db]

proc location_of {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc distance {inst other} {
    lassign [location_of $inst] x0 y0
    lassign [location_of $other] x1 y1
    expr {abs($x0 - $x1) + abs($y0 - $y1)}
}

proc is_register {inst} {
    regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}

# Root of a clock net: the clock port, or the output of a clock gate, seen up
# through the tree's buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$driver getName]]
        }
        if {![regexp {^(BUF|CKBUF|INV)} $master]} {
            error "clock net [$net getName] is driven by [$driver getName] ($master)"
        }
        set net [[$driver findITerm A] getNet]
    }
    error "clock tree deeper than 64 levels above [$net getName]"
}

# Leaf buffers of a tree: buffers whose output net clocks registers, found
# from the root net down, without passing a clock gate
proc leaf_buffers {root_net} {
    set leaves {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            foreach load [$output getITerms] {
                if {[[$load getMTerm] getName] eq "CLK" && [is_register [$load getInst]]} {
                    lappend leaves $inst
                    break
                }
            }
            lappend nets $output
        }
    }
    return $leaves
}

# Register clock pins on a net
proc register_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

# Nearest leaf with room: at most 25 register clock pins with the new flop,
# and at most two new flops on one leaf, so that no leaf's slew or latency
# moves by more than a sink or two
set ::leaf_sink_cap 25
set ::leaf_new_cap 2
set ::leaf_new_flops [dict create]
proc leaf_with_room {inst leaves} {
    set ranked [lsort -real -index 1 [lmap leaf $leaves {list $leaf [distance $inst $leaf]}]]
    foreach entry $ranked {
        set leaf [lindex $entry 0]
        set pin [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]
        set net [[$leaf findITerm $pin] getNet]
        set placed [expr {[dict exists $::leaf_new_flops [$net getName]] ? [dict get $::leaf_new_flops [$net getName]] : 0}]
        if {[register_sinks $net] + 1 <= $::leaf_sink_cap && $placed < $::leaf_new_cap} {
            dict incr ::leaf_new_flops [$net getName]
            return $leaf
        }
    }
    error "no clock leaf with room for [$inst getName] among [llength $leaves] leaves"
}

proc nearest {inst candidates} {
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        set d [distance $inst $candidate]
        if {$best eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}

# Scan elements by their source: the pin that reads each flop's output on the
# chain (an SI pin, or the input of a scan_out buffer)
proc chain_sink_of {flop} {
    set visited {}
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                foreach bterm [$output getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} {
                        return $iterm
                    }
                }
                if {[lsearch -exact $visited $output] < 0} {
                    lappend visited $output
                    lappend nets $output
                }
            }
        }
    }
    error "no scan path leaves [$flop getName]"
}

set fresh {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        lappend fresh $inst
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

set clock_port_net [[$block findBTerm core_clk] getNet]
set free_leaves [leaf_buffers $clock_port_net]
if {![llength $free_leaves]} {
    error "no leaf buffers under [$clock_port_net getName]"
}

# Each new flop becomes its scan master in the same place. Its clock pin goes
# to the nearest leaf of its own tree (the free register tree, or the tree
# below its module's clock gate), and it takes the scan enable net and the
# chain position right behind the nearest scan flop on that leaf.
set ::eco_new_flops {}
foreach inst $fresh {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> size vt]} {
        error "new flop $name is a $master_name, which has no scan master"
    }

    # Clock leaf
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {[lindex $root 0] eq "port"} {
        set leaves $free_leaves
    } else {
        set gate [$block findInst [lindex $root 1]]
        set gate_net [[$gate findITerm GCLK] getNet]
        set leaves [leaf_buffers $gate_net]
        if {![llength $leaves]} {
            set leaves [list $gate]
        }
    }
    set leaf [leaf_with_room $inst $leaves]
    set leaf_pin [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]
    set clock_net [[$leaf findITerm $leaf_pin] getNet]

    # Scan master in the same place
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data_net
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$flop findITerm QN] connect $output_net
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED

    # Scan enable and chain position from the nearest scan flop on the same
    # leaf, so the chain keeps to the order of the tree's leaves
    set same_leaf {}
    foreach other $scan_flops {
        if {[[$other findITerm CLK] getNet] eq $clock_net} {
            lappend same_leaf $other
        }
    }
    set neighbour [nearest $flop [expr {[llength $same_leaf] ? $same_leaf : $scan_flops}]]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set sink [chain_sink_of $neighbour]
    set chain_net [$sink getNet]
    $sink disconnect
    $sink connect $output_net
    [$flop findITerm SI] connect $chain_net
    lappend scan_flops $flop

    lappend ::eco_new_flops $name
    puts [format "new flop %s: clock %s (%s, %d register sinks now), after %s in the chain, %.1f um from it" $name \
        [$clock_net getName] [join $root] [register_sinks $clock_net] [$neighbour getName] \
        [expr {[distance $flop $neighbour] / double([$block getDbUnitsPerMicron])}]]
}
puts "new flops: [llength $::eco_new_flops] on clock leaves and scan chains"
