# Scan chains by location, after the first global placement
# Chain 0 takes the scan flops in the south half of the slice and chain 1 those
# in the north half. Each runs from its scan_in pin on the west edge to its
# scan_out pin on the east edge, through 10 um columns in a serpentine.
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

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
if {[llength $flops] < 2} {
    error "no scan flops to stitch"
}

# Split at the median height, so both chains have nearly the same length
set by_height [lsort -integer -index 2 $flops]
set half [expr {[llength $by_height] / 2}]
set groups [list [lrange $by_height 0 [expr {$half - 1}]] [lrange $by_height $half end]]

set chain 0
foreach group $groups {
    set keyed {}
    foreach entry $group {
        lassign $entry inst x y
        set lane [expr {$x / $column}]
        set height [expr {$lane % 2 ? -$y : $y}]
        lappend keyed [list $lane $height $x $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $ordered {
        set inst [lindex $entry 3]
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
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
    }
    $scan_out connect $previous
    puts "scan chain $chain: [llength $ordered] flops"
    incr chain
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
