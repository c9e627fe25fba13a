# Hold buffers of a routed level, by the pins they pad
foreach name {LEFS DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
foreach file [concat $::env(LEFS) [list $::env(DEF)]] {
    if {![file isfile $file] || ![file readable $file]} {
        puts "ERROR: cannot read $file"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "ERROR: no design in $::env(DEF)"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Cell kinds
set memory_masters {fakeram_256x64 fakeregfile_64x64}

proc is_hold {inst} {
    regexp {^hold\d+$} [$inst getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_sequential {inst} {
    regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_slice {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_input {inst} {
    set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $inputs] != 1} {
        error "[$inst getName] ([[$inst getMaster] getName]) has [llength $inputs] signal inputs"
    }
    return [lindex $inputs 0]
}

proc signal_output {inst} {
    set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $outputs] != 1} {
        error "[$inst getName] ([[$inst getMaster] getName]) has [llength $outputs] signal outputs"
    }
    return [lindex $outputs 0]
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[pin_name $iterm] is on no net"
    }
    return $net
}

# The one driver of a net, as {port bterm} or {pin iterm}
proc driver_of {net} {
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [list pin $iterm]
        }
    }
    if {[llength $drivers] != 1} {
        error "net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

# Loads of a net, as {port bterm} or {pin iterm}
proc loads_of {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list pin $iterm]
        }
    }
    return $loads
}

# Top flops sit in the logic columns west and east of the slices
set slices_west ""
set slices_east ""
foreach inst [$block getInsts] {
    if {[is_slice $inst]} {
        set box [$inst getBBox]
        if {$slices_west eq "" || [$box xMin] < $slices_west} {
            set slices_west [$box xMin]
        }
        if {$slices_east eq "" || [$box xMax] > $slices_east} {
            set slices_east [$box xMax]
        }
    }
}
set top_level [expr {$slices_west ne ""}]

proc flop_place {inst} {
    global slices_west slices_east top_level
    if {!$top_level} {
        return flop
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$center < $slices_west} {
        return "flop west"
    } elseif {$center > $slices_east} {
        return "flop east"
    }
    return "flop channel"
}

# Memory pin groups
proc memory_group {master pin} {
    set name [regsub {\[\d+\]$} $pin ""]
    set groups {
        addr_in address raddr_in {read address} waddr_in {write address}
        wd_in {data in} wdata_in {data in} wmask_in {write mask}
        we_in {write enable} wen_in {write enable} ce_in {chip enable} ren_in {read enable}
    }
    if {[dict exists $groups $name]} {
        return "$master [dict get $groups $name]"
    }
    return "$master $name"
}

# Class of an end point: {class detail end}, where end is where a scan hop
# arrives. Logic cells are no end point and return an empty list.
proc classify_port {bterm} {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        return [list scan "scan_out port" port]
    }
    return [list others "output port [$bterm getName]" ""]
}

proc classify_pin {iterm} {
    global memory_masters
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $memory_masters} {
        return [list memory [memory_group $master $pin] ""]
    }
    if {[is_slice $inst]} {
        if {[string match {scan_in\[*\]} $pin]} {
            return [list scan "slice scan_in" slice]
        }
        if {$pin eq "scan_en"} {
            return [list others "slice scan_en" ""]
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "core_clk"} {
            return [list others "slice clock" ""]
        }
        return [list functional "slice input" ""]
    }
    if {[[$inst getMaster] isBlock]} {
        return [list others "macro pin of $master" ""]
    }
    if {[is_sequential $inst]} {
        switch -- $pin {
            SI {
                return [list scan "flop SI" [flop_place $inst]]
            }
            SE {
                return [list others "flop SE" ""]
            }
            CLK {
                return [list others "flop clock" ""]
            }
        }
        return [list functional "flop $pin" ""]
    }
    if {[string match ICG* $master]} {
        return [list others "clock gate $pin" ""]
    }
    return {}
}

# Majority of a {class count} dictionary, ties going to the first in this order
set class_order {memory scan functional others}

proc majority {counts} {
    global class_order
    set best ""
    foreach class $class_order {
        if {[dict exists $counts $class] && ($best eq "" || [dict get $counts $class] > [dict get $counts $best])} {
            set best $class
        }
    }
    return $best
}

# Most frequent key of a {key count} dictionary, ties to the first in sort order
proc most {counts} {
    set best ""
    foreach key [lsort [dict keys $counts]] {
        if {$best eq "" || [dict get $counts $key] > [dict get $counts $best]} {
            set best $key
        }
    }
    return $best
}

# End points behind a logic cell, through every cell that is not one
set cone_cache [dict create]

proc cone_of {start} {
    global cone_cache
    set key [$start getName]
    if {[dict exists $cone_cache $key]} {
        return [dict get $cone_cache $key]
    }
    set counts [dict create]
    set ends {}
    set groups [dict create]
    set kinds [dict create]
    set seen [dict create $key 1]
    set queue [list $start]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [loads_of [$output getNet]] {
                lassign $load kind term
                if {$kind eq "port"} {
                    set found [classify_port $term]
                } else {
                    set found [classify_pin $term]
                    if {![llength $found]} {
                        set next [$term getInst]
                        if {![dict exists $seen [$next getName]]} {
                            dict set seen [$next getName] 1
                            lappend queue $next
                        }
                        continue
                    }
                }
                lassign $found class detail end
                dict incr counts $class
                if {$end ne ""} {
                    lappend ends $end
                }
                if {$class eq "memory"} {
                    dict incr groups $detail
                }
                dict incr kinds [expr {$class eq "others" ? $detail : $class}]
            }
        }
    }
    set result [list $counts $ends $groups $kinds]
    dict set cone_cache $key $result
    return $result
}

# Hold buffers, each with the first cell upstream that is no repeater
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend hold_buffers $inst
    }
}
if {![llength $hold_buffers]} {
    puts "ERROR: no hold buffers (hold<N>) in $::env(DEF)"
    exit 1
}

# Source of a net through repeaters, as {kind name}
proc source_of {net {stop_at_hold 0}} {
    for {set depth 0} {$depth < 256} {incr depth} {
        lassign [driver_of $net] kind term
        if {$kind eq "port"} {
            return [list port [$term getName]]
        }
        set inst [$term getInst]
        if {$stop_at_hold && [is_hold $inst]} {
            return [list hold [$inst getName]]
        }
        if {![is_repeater $inst]} {
            if {[is_slice $inst]} {
                return [list slice [pin_name $term]]
            }
            if {[is_sequential $inst]} {
                return [list [flop_place $inst] [pin_name $term]]
            }
            return [list logic [pin_name $term]]
        }
        set net [net_of [signal_input $inst]]
    }
    error "no source within 256 repeaters of net [$net getName]"
}

# Chains, each from a hold buffer with no other one upstream. Plain buffers
# and inverters between hold buffers are passed on the way forward, so that
# the hold buffers behind them stay on the same chain.
set chains {}
set owner [dict create]
foreach root $hold_buffers {
    set start [source_of [net_of [signal_input $root]] 1]
    if {[lindex $start 0] eq "hold"} {
        continue
    }
    set buffers {}
    set sinks {}
    set queue [list $root]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set inst [lindex $queue $index]
        if {[is_hold $inst]} {
            lappend buffers $inst
            if {[dict exists $owner [$inst getName]]} {
                error "[$inst getName] is on two chains"
            }
            dict set owner [$inst getName] [$root getName]
        }
        set output [signal_output $inst]
        set loads [loads_of [net_of $output]]
        if {![llength $loads]} {
            error "[pin_name $output] drives nothing"
        }
        foreach load $loads {
            lassign $load kind term
            if {$kind eq "port"} {
                lappend sinks [concat [classify_port $term] [list [$term getName] direct]]
                continue
            }
            set next [$term getInst]
            if {[is_repeater $next]} {
                lappend queue $next
                continue
            }
            set found [classify_pin $term]
            if {[llength $found]} {
                lappend sinks [concat $found [list [pin_name $term] direct]]
                continue
            }

            # A logic pin takes the class of most end points behind it
            lassign [cone_of $next] counts ends groups kinds
            if {![dict size $counts]} {
                lappend sinks [list others "logic without loads" "" [pin_name $term] logic]
                continue
            }
            set class [majority $counts]
            set detail "logic to [join [lmap {key value} $kinds {expr {"$value $key"}}] {, }]"
            if {$class eq "memory"} {
                set detail [most $groups]
            }
            set end ""
            if {[llength $ends]} {
                set ends_by_kind [dict create]
                foreach end $ends {
                    dict incr ends_by_kind $end
                }
                set end [most $ends_by_kind]
            }
            lappend sinks [list $class $detail $end [pin_name $term] logic]
        }
    }
    lappend chains [list $root $start $buffers $sinks]
}
if {[dict size $owner] != [llength $hold_buffers]} {
    error "[dict size $owner] of [llength $hold_buffers] hold buffers on a chain"
}

# Scan hops, named by where they start and end
proc hop_name {start end} {
    global top_level
    set flop [expr {$top_level ? "top flop" : "flop"}]
    if {$top_level && [string match "flop *" $start] && [string match "flop *" $end]} {
        return [expr {$start eq $end ? "same column ([lindex $end 1])" : "between columns"}]
    }
    if {$start eq "slice" && $end eq "slice"} {
        return "between slices"
    }
    if {$start eq "slice" && [string match flop* $end]} {
        return "slice to $flop"
    }
    set words [dict create port "scan_in port" slice slice logic logic]
    set from [expr {[dict exists $words $start] ? [dict get $words $start] : $flop}]
    set words [dict create port "scan_out port" slice slice]
    set to [expr {[dict exists $words $end] ? [dict get $words $end] : $flop}]
    return "$from to $to"
}

# Every scan hop of the level, padded or not
set all_hops [dict create]
foreach inst [$block getInsts] {
    if {[is_sequential $inst] && [$inst findITerm SI] ne "NULL"} {
        set ends [list [list [$inst findITerm SI] [flop_place $inst]]]
    } elseif {[is_slice $inst]} {
        set ends {}
        foreach iterm [$inst getITerms] {
            if {[string match {scan_in\[*\]} [[$iterm getMTerm] getName]]} {
                lappend ends [list $iterm slice]
            }
        }
    } else {
        continue
    }
    foreach pair $ends {
        lassign $pair iterm end
        dict incr all_hops [hop_name [lindex [source_of [net_of $iterm]] 0] $end]
    }
}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        if {[$bterm getNet] eq "NULL"} {
            error "port [$bterm getName] is on no net"
        }
        dict incr all_hops [hop_name [lindex [source_of [$bterm getNet]] 0] port]
    }
}

# Tally by class, master, memory pin group and scan hop
proc area_of {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

foreach class $class_order {
    foreach table {class_buffers class_chains class_mixed class_sinks class_logic} {
        set ${table}($class) 0
    }
    set class_area($class) 0.0
}
set hop_names [dict keys $all_hops]
if {$top_level} {
    lappend hop_names "same column (west)" "same column (east)" "between columns" "between slices" "slice to top flop"
}
foreach hop $hop_names {
    set hop_buffers($hop) 0
    set hop_chains($hop) 0
}
set mixed {}
set other_sinks {}
foreach chain $chains {
    lassign $chain root start buffers sinks
    set counts [dict create]
    foreach sink $sinks {
        dict incr counts [lindex $sink 0]
    }
    set class [majority $counts]
    set count [llength $buffers]
    incr class_buffers($class) $count
    incr class_chains($class)
    foreach sink $sinks {
        lassign $sink sink_class detail end name via
        incr class_sinks($sink_class)
        if {$via eq "logic"} {
            incr class_logic($sink_class)
            set kind "through logic"
        } elseif {$sink_class eq "memory"} {
            set kind "[lindex $detail 0] pin"
        } else {
            set kind $detail
        }
        dict incr sink_kinds($sink_class) $kind
        if {$sink_class eq "others"} {
            lappend other_sinks [list $name $detail $via [$root getName] $class]
        }
    }
    foreach inst $buffers {
        set master [[$inst getMaster] getName]
        set area [area_of $inst]
        set class_area($class) [expr {$class_area($class) + $area}]
        if {![info exists master_count($master)]} {
            set master_count($master) 0
            set master_area($master) 0.0
        }
        incr master_count($master)
        set master_area($master) [expr {$master_area($master) + $area}]
    }
    set start_kind [lindex $start 0]
    if {$top_level && [string match "flop *" $start_kind]} {
        set start_kind "top $start_kind"
    }
    dict incr start_chains($class) $start_kind
    dict incr start_buffers($class) $start_kind $count
    if {[dict size $counts] > 1} {
        incr class_mixed($class)
        lappend mixed [list [$root getName] $count $class $counts]
    }

    # Memory chains by the pin group of most of their memory pins
    if {$class eq "memory"} {
        set groups [dict create]
        foreach sink $sinks {
            if {[lindex $sink 0] eq "memory"} {
                dict incr groups [lindex $sink 1]
            }
        }
        set group [most $groups]
        foreach table {group_buffers group_chains group_pins} {
            if {![info exists ${table}($group)]} {
                set ${table}($group) 0
            }
        }
        incr group_buffers($group) $count
        incr group_chains($group)
        incr group_pins($group) [dict get $groups $group]
    }

    # Scan chains by where the hop starts and where most of its scan pins are
    if {$class eq "scan"} {
        set ends [dict create]
        foreach sink $sinks {
            lassign $sink sink_class detail end
            if {$sink_class eq "scan" && $end ne ""} {
                dict incr ends $end
            }
        }
        if {![dict size $ends]} {
            error "scan chain at [$root getName] ends nowhere"
        }
        set end [most $ends]
        set hop [hop_name [lindex $start 0] $end]
        if {![info exists hop_buffers($hop)]} {
            error "padded scan hop $hop at [$root getName] is none of the level's hops"
        }
        incr hop_buffers($hop) $count
        incr hop_chains($hop)
    }
}

# Report
set total_buffers [llength $hold_buffers]
set total_area 0.0
foreach class $class_order {
    set total_area [expr {$total_area + $class_area($class)}]
}
set lines {}
lappend lines "hold buffers of [$block getName] in $::env(DEF)"
lappend lines ""
lappend lines [format "%-12s %8s %7s %10s %7s %7s %6s %6s %9s" class buffers share "area um2" share \
    chains mixed sinks "via logic"]
set total_sinks 0
set total_logic 0
foreach class $class_order {
    lappend lines [format "%-12s %8d %6.1f%% %10.2f %6.1f%% %7d %6d %6d %9d" $class $class_buffers($class) \
        [expr {100.0 * $class_buffers($class) / $total_buffers}] $class_area($class) \
        [expr {$total_area > 0 ? 100.0 * $class_area($class) / $total_area : 0}] \
        $class_chains($class) $class_mixed($class) $class_sinks($class) $class_logic($class)]
    incr total_sinks $class_sinks($class)
    incr total_logic $class_logic($class)
}
lappend lines [format "%-12s %8d %6.1f%% %10.2f %6.1f%% %7d %6d %6d %9d" total $total_buffers 100.0 $total_area 100.0 \
    [llength $chains] [llength $mixed] $total_sinks $total_logic]

lappend lines ""
lappend lines [format "%-12s %-32s %6s" class "sink" sinks]
foreach class $class_order {
    if {[info exists sink_kinds($class)]} {
        foreach kind [lsort [dict keys $sink_kinds($class)]] {
            lappend lines [format "%-12s %-32s %6d" $class $kind [dict get $sink_kinds($class) $kind]]
        }
    }
}

lappend lines ""
lappend lines [format "%-12s %-32s %6s %8s" class "chain starts at" chains buffers]
foreach class $class_order {
    if {[info exists start_chains($class)]} {
        foreach kind [lsort [dict keys $start_chains($class)]] {
            lappend lines [format "%-12s %-32s %6d %8d" $class $kind [dict get $start_chains($class) $kind] \
                [dict get $start_buffers($class) $kind]]
        }
    }
}

lappend lines ""
lappend lines [format "%-22s %8s %10s" cell buffers "area um2"]
foreach master [lsort -dictionary [array names master_count]] {
    lappend lines [format "%-22s %8d %10.2f" $master $master_count($master) $master_area($master)]
}

lappend lines ""
lappend lines [format "%-36s %8s %7s %6s" "memory pin group" buffers chains pins]
if {![array size group_buffers]} {
    lappend lines "(none)"
}
foreach group [lsort [array names group_buffers]] {
    lappend lines [format "%-36s %8d %7d %6d" $group $group_buffers($group) $group_chains($group) $group_pins($group)]
}

lappend lines ""
lappend lines [format "%-36s %6s %7s %8s" "scan hop" hops padded buffers]
foreach hop [lsort [array names hop_buffers]] {
    set hops [expr {[dict exists $all_hops $hop] ? [dict get $all_hops $hop] : 0}]
    lappend lines [format "%-36s %6d %7d %8d" $hop $hops $hop_chains($hop) $hop_buffers($hop)]
}

lappend lines ""
lappend lines "mixed chains: [llength $mixed]"
foreach entry [lsort -index 0 -dictionary $mixed] {
    lassign $entry root count class counts
    lappend lines [format "  %-10s %3d buffers, counted as %-10s sinks: %s" $root $count $class \
        [join [lmap {key value} $counts {expr {"$value $key"}}] ", "]]
}

lappend lines ""
lappend lines "other sinks: [llength $other_sinks]"
foreach entry [lsort -index 0 -dictionary $other_sinks] {
    lassign $entry name detail via root class
    lappend lines [format "  %-36s %-6s chain %-10s (%s) %s" $name $via $root $class $detail]
}

foreach line $lines {
    puts $line
}
if {[info exists ::env(TARGET)] && $::env(TARGET) ne ""} {
    file mkdir [file dirname $::env(TARGET)]
    set file [open $::env(TARGET) w]
    puts $file [join $lines "\n"]
    close $file
}
