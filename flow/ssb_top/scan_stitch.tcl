# Scan chains of the top's own flops, after the first global placement
# Chain 4 takes the core_clk flops and chain 5 the link_clk flops. Each runs
# from its scan_in pin on the west edge, up and down 10 um wide columns in a
# serpentine from west to east, to its scan_out pin: chain 4's on the east
# edge, chain 5's on the west edge.
# A synchronizer's first stage is followed straight by its second stage, so
# the first stage feeds nothing but the next flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {10 * $dbu}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

set domains [dict create core_clk {} link_clk {}]
set stray {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        lappend stray "[$inst getName] ($port)"
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
}
if {[llength $stray]} {
    error "scan flops on no known clock: [join [lrange $stray 0 4] {; }]"
}

foreach {chain port} {4 core_clk 5 link_clk} {
    set flops [dict get $domains $port]
    if {[llength $flops] < 2} {
        error "chain $chain: [llength $flops] flops on $port"
    }

    # Serpentine order, then each second stage moved behind its first stage
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set lane [expr {$x / $column}]
        set height [expr {$lane % 2 ? -$y : $y}]
        lappend keyed [list $lane $height $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set by_name [dict create]
    foreach inst $ordered {
        dict set by_name [$inst getName] $inst
    }
    set chain_order {}
    foreach inst $ordered {
        set name [$inst getName]
        if {[regsub {\.stable([^.]*)$} $name {.meta\1} first] && [dict exists $by_name $first]} {
            continue
        }
        lappend chain_order $inst
        if {[regsub {\.meta([^.]*)$} $name {.stable\1} second] && [dict exists $by_name $second]} {
            lappend chain_order [dict get $by_name $second]
        }
    }
    if {[llength $chain_order] != [llength $ordered]} {
        error "chain $chain: [llength $chain_order] flops ordered of [llength $ordered]"
    }
    set last [[lindex $chain_order end] getName]
    if {[string match *.meta* $last]} {
        error "chain $chain ends on the first stage of a synchronizer: $last"
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $chain_order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $block $inst]
    }

    # scan_out is tied low in the RTL: drop the tie and drive it from the chain
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
        error "no port scan_out\[$chain\]"
    }
    if {[$scan_out getNet] ne "NULL"} {
        $scan_out disconnect
    }
    $scan_out connect $previous
    puts "scan chain $chain: [llength $chain_order] flops on $port"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}
