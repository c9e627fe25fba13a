# Scan chains in clock-leaf order, after the tree is built
# The chains were stitched by location before the tree existed, so many hops
# ran between flops on different leaf nets, and the skew between those leaves
# cost a string of hold buffers per hop. Each chain keeps its flops, its ends
# and its direction; only its order changes, so that all flops of one leaf
# net follow each other. Leaves come in the order in which the chain first
# reached them, and the flops of a leaf keep their order along the chain.
# A synchronizer's second stage stays right behind its first stage.
set block [ord::get_db_block]

proc scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# What the chain reaches from a net, through buffers: flops by their SI pin,
# and the scan_out port. Each comes with the element on this net that leads
# to it (the SI pin, the port, or the input of the first buffer on the way).
# The buffers passed go into ::scan_hop_buffers.
proc chain_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[scan_flop $inst] && $pin eq "SI"} {
            lappend found [list flop $inst $iterm]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend ::scan_hop_buffers [$inst getName]
            foreach next [chain_sinks [[$inst findITerm Y] getNet]] {
                lappend found [lreplace $next 2 2 $iterm]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $bterm]
        }
    }
    return $found
}

proc chain_walk {block chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan_by_leaf: no net on scan_in\[$chain\]"
    }
    set net [$bterm getNet]
    set flops {}
    set seen [dict create]
    while 1 {
        set sinks [chain_sinks $net]
        set next [lsearch -all -inline -index 0 $sinks flop]
        set ends [lsearch -all -inline -index 0 $sinks port]
        if {[llength $next] == 1 && [llength $ends] == 0} {
            set inst [lindex $next 0 1]
            if {[dict exists $seen [$inst getName]]} {
                error "scan_by_leaf: chain $chain loops at [$inst getName]"
            }
            dict set seen [$inst getName] 1
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        } elseif {[llength $next] == 0 && [llength $ends] == 1} {
            return [list $flops [lindex $ends 0 2]]
        } else {
            error "scan_by_leaf: chain $chain forks or ends after [llength $flops] flops"
        }
    }
}

proc clock_net_name {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan_by_leaf: [$inst getName] has no clock"
    }
    return [$net getName]
}

# The level's own chains (SSB_SCAN_CHAINS), not those that run through slices
set chains $::env(SSB_SCAN_CHAINS)
set moved_total 0
set ::scan_hop_buffers {}
foreach chain $chains {
    lassign [chain_walk $block $chain] flops chain_end
    if {[llength $flops] < 2} {
        error "scan_by_leaf: chain $chain holds [llength $flops] flops"
    }

    # Units: a flop, or a synchronizer's two stages
    set names [lmap inst $flops {$inst getName}]
    set units {}
    set skip [dict create]
    foreach inst $flops {
        set name [$inst getName]
        if {[dict exists $skip $name]} {
            continue
        }
        set unit [list $inst]
        if {[regsub {\.meta([^.]*)$} $name {.stable\1} second]} {
            set index [lsearch -exact $names $second]
            if {$index >= 0} {
                lappend unit [lindex $flops $index]
                dict set skip $second 1
            }
        }
        lappend units $unit
    }

    # Leaves in the order the chain first reaches them
    set leaves {}
    set members [dict create]
    foreach unit $units {
        set leaf [clock_net_name [lindex $unit 0]]
        if {![dict exists $members $leaf]} {
            lappend leaves $leaf
        }
        dict lappend members $leaf $unit
    }
    set order {}
    foreach leaf $leaves {
        foreach unit [dict get $members $leaf] {
            lappend order {*}$unit
        }
    }
    if {[llength $order] != [llength $flops]} {
        error "scan_by_leaf: chain $chain reordered [llength $order] of [llength $flops] flops"
    }
    if {[string match *.meta* [[lindex $order end] getName]]} {
        error "scan_by_leaf: chain $chain would end on a synchronizer's first stage"
    }

    # Hops before and after: hops between two leaf nets
    set before 0
    set after 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[clock_net_name [lindex $flops $index]] ne [clock_net_name [lindex $flops [expr {$index - 1}]]]} {
            incr before
        }
        if {[clock_net_name [lindex $order $index]] ne [clock_net_name [lindex $order [expr {$index - 1}]]]} {
            incr after
        }
    }

    # Restitch: the first flop keeps the chain's input net, every other SI
    # takes its predecessor's QN, and the output port follows the last flop
    set start [[[lindex $flops 0] findITerm SI] getNet]
    set previous $start
    set moved 0
    foreach inst $order {
        set si [$inst findITerm SI]
        set net [$si getNet]
        if {$net ne $previous} {
            $si disconnect
            $si connect $previous
            incr moved
        }
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $qn connect $previous
        }
    }
    if {[$chain_end getNet] ne $previous} {
        $chain_end disconnect
        $chain_end connect $previous
    }
    incr moved_total $moved
    puts "scan chain $chain: [llength $order] flops on [llength $leaves] leaf nets, hops between leaves $before before, $after after"
}

# Buffers of the old hops left driving nothing
set buffers 0
set removed 1
while {$removed} {
    set removed 0
    foreach name [lsort -unique $::scan_hop_buffers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr buffers
        set removed 1
    }
}
puts "scan_by_leaf: $moved_total scan inputs moved, $buffers idle buffers removed"
