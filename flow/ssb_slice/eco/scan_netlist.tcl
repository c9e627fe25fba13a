# Scan-ready copy of the synthesized netlist of the changed RTL
set block [ord::get_db_block]

proc plain_name {name} {
    string map {\\ ""} $name
}

# Source of a scan input in the routed slice: a flop or a scan_in port,
# through buffers and inverter pairs
proc chain_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop [plain_name [$inst getName]] $inversions]
        }
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            error "scan net [$net getName] is driven by [$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan path into [$net getName] is deeper than 64 cells"
}

# Chains of the routed slice: predecessor and master of every scan flop, and
# the flop in front of each scan_out port
set predecessor {}
set base_master {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
        continue
    }
    set name [plain_name [$inst getName]]
    dict set base_master $name $master
    lassign [chain_source [[$inst findITerm SI] getNet]] kind source inversions
    if {$inversions % 2} {
        error "scan input of $name is inverted on its way from $source"
    }
    dict set predecessor $name [list $kind $source]
}
set chain_tail {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        lassign [chain_source [$bterm getNet]] kind source inversions
        dict set chain_tail $chain [list $kind $source]
    }
}

# Instances of the patched netlist
set file [open $::env(ECO_NETLIST)]
set lines [split [read $file] "\n"]
close $file

set instances {}
set output_nets {}
set current ""
set index 0
foreach line $lines {
    if {[regexp {^\s+(\S+)\s+(\\\S+|\S+)\s+\($} $line -> master name]} {
        set current [string trimleft $name \\]
        dict set instances $current [list master $master start $index pins {}]
    } elseif {$current ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
        dict set instances $current pins $pin [string trim $net]
        if {$pin in {Y QN}} {
            dict set output_nets [string trim $net] $current
        }
    } elseif {[regexp {^\s+\);$} $line]} {
        set current ""
    }
    incr index
}

# Nearest surviving element in front of a flop, walking back over flops that
# the patch removes
proc surviving_source {entry} {
    global predecessor instances
    lassign $entry kind source
    set steps 0
    while {$kind eq "flop" && ![dict exists $instances $source]} {
        lassign [dict get $predecessor $source] kind source
        if {[incr steps] > 100000} {
            error "scan chain loops at $source"
        }
    }
    return [list $kind $source]
}

# An escaped net name ends at white space, so it keeps a blank behind it
proc source_net {entry} {
    global instances
    lassign [surviving_source $entry] kind source
    if {$kind eq "port"} {
        return $source
    }
    set net [dict get $instances $source pins QN]
    if {[string index $net 0] eq "\\"} {
        append net " "
    }
    return $net
}

# Flops of the routed slice become scan flops on their old chain position
# Synthesis writes plain flops. Given those, the patch would turn every scan
# flop back and drop the scan enable tree and the chains' hold buffers. Flops
# that only the new netlist holds stay plain and join the chains afterwards.
set edits {}
set kept 0
set fresh {}
dict for {name fields} $instances {
    set master [dict get $fields master]
    if {![string match DFFHQN* $master]} {
        continue
    }
    if {![dict exists $base_master $name]} {
        lappend fresh $name
        continue
    }
    set start [dict get $fields start]
    set header [lindex $lines $start]
    regsub {^(\s+)\S+} $header "\\1[dict get $base_master $name]" header
    dict set edits $start [list $header "    .SE(scan_en)," "    .SI([source_net [dict get $predecessor $name]]),"]
    incr kept
}

# scan_out ports hang on the last surviving flop of their chain
dict for {chain entry} $chain_tail {
    set port "scan_out\[$chain\]"
    if {![dict exists $output_nets $port]} {
        error "the patched netlist does not drive $port"
    }
    set driver [dict get $output_nets $port]
    set start [dict get $instances $driver start]
    set fields [dict get $instances $driver]
    if {![string match BUF* [dict get $fields master]]} {
        error "$port is driven by [dict get $fields master], not a buffer"
    }
    set input_line [expr {$start + 2}]
    if {![regexp {^\s+\.A\(} [lindex $lines $input_line]]} {
        error "unexpected pin order in the buffer in front of $port"
    }
    dict set edits $input_line [list "    .A([source_net $entry])"]
}

set target [open $::env(ECO_SCAN_NETLIST) w]
set index 0
foreach line $lines {
    if {[dict exists $edits $index]} {
        puts $target [join [dict get $edits $index] "\n"]
    } else {
        puts $target $line
    }
    incr index
}
close $target
puts "scan-ready netlist: $kept flops on their chains, [llength $fresh] new flops left plain"
