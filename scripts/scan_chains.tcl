# Scan chains of a placed or routed level, from its DEF: length, polarity and order
foreach name {LEFS DEF CHAINS} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Slice chains, for a level that holds slices
set slice_chains {}
if {[info exists ::env(SLICE_CHAINS)]} {
    set file [open $::env(SLICE_CHAINS)]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) length (\d+) invert ([01])$} $line -> chain length invert]} {
            dict set slice_chains $chain [list $length $invert]
        }
    }
    close $file
}

# Source of a net: a port, a flop, or a slice's scan output, seen through
# buffers and inverters. Returns the source and the inversions on the way.
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [list port [$bterm getName]] $inversions]
            }
        }
        set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : ""}
        }] ""]
        if {[llength $drivers] != 1} {
            return [list [list none "[$net getName] with [llength $drivers] drivers"] $inversions]
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list [list flop [$inst getName]] $inversions]
        }
        if {[[$inst getMaster] isBlock]} {
            return [list [list pin [$inst getName]/[[$driver getMTerm] getName]] $inversions]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return [list [list cell "[$inst getName] ($master)"] $inversions]
        }
        set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}
        }] ""]
        set net [[lindex $inputs 0] getNet]
    }
    return [list [list none "too deep"] $inversions]
}

# Chain elements keyed by their source: every scan flop (SI to QN, which
# inverts) and every slice chain (scan_in[k] to scan_out[k])
set next {}
set faults {}
proc add_element {source element} {
    global next faults
    set key [lindex $source 0]
    if {[lindex $key 0] ni {port flop pin}} {
        lappend faults "[join $element] fed by [join $key]"
    } elseif {[dict exists $next $key]} {
        lappend faults "[join $key] feeds both [join [lindex [dict get $next $key] 0]] and [join $element]"
    } else {
        dict set next $key [list $element [lindex $source 1]]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        add_element [source_of [[$inst findITerm SI] getNet]] [list flop [$inst getName]]
    } elseif {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                add_element [source_of [$iterm getNet]] [list slice [$inst getName] $chain]
            }
        }
    }
}

# Walk each chain from its scan_in port to its scan_out port
set chains [open $::env(CHAINS) w]
set order [open $::env(CHAINS).order w]
set scan_outs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend scan_outs [$bterm getName]
    }
}
set scan_outs [lsort -dictionary $scan_outs]
set flops_on_chains 0
set step_limit [llength [$block getInsts]]
foreach port $scan_outs {
    regexp {\[(\d+)\]} $port -> chain
    set at [list port "scan_in\[$chain\]"]
    set length 0
    set inversions 0
    set steps 0
    while {[dict exists $next $at] && $steps <= $step_limit} {
        lassign [dict get $next $at] element path_inversions
        incr inversions $path_inversions
        incr steps
        if {[lindex $element 0] eq "flop"} {
            set name [lindex $element 1]
            puts $order "$chain $length $name"
            incr length
            incr inversions
            incr flops_on_chains
            set at [list flop $name]
        } else {
            lassign $element kind name slice_chain
            if {![dict exists $slice_chains $slice_chain]} {
                lappend faults "chain $chain: no slice chain $slice_chain given for $name"
                break
            }
            lassign [dict get $slice_chains $slice_chain] slice_length slice_invert
            puts $order "$chain $length $name/chain$slice_chain"
            incr length $slice_length
            incr inversions $slice_invert
            set at [list pin "$name/scan_out\[$slice_chain\]"]
        }
    }
    lassign [source_of [[$block findBTerm $port] getNet]] tail tail_inversions
    if {$tail ne $at || $length == 0} {
        lappend faults "chain $chain ends at [join $at] after $length flops, $port is fed by [join $tail]"
        continue
    }
    incr inversions $tail_inversions
    puts $chains "chain $chain length $length invert [expr {$inversions % 2}]"
    puts "chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $chains
close $order

set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$flops_on_chains != $scan_flops} {
    lappend faults "$flops_on_chains of $scan_flops scan flops on a chain"
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "ERROR: $fault"
    }
    file delete $::env(CHAINS)
    exit 1
}
