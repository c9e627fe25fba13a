# Clock arrival at the port registers of the whole block, one corner
foreach name {CORNER CONSTANT_PORTS} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
source [file join [file dirname [info script]] flat_design.tcl]

# Registers on the paths of some pins, as their instance names
proc registers_at {inputs outputs} {
    set found {}
    if {[llength $inputs]} {
        lappend found {*}[get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend found {*}[get_fanin -to $outputs -startpoints_only -only_cells]
    }
    lsort -unique [lmap cell $found {get_full_name $cell}]
}

# The top's data ports, without the clocks and the ports that a mode holds constant
set clock_ports [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set skipped [concat $clock_ports $::env(CONSTANT_PORTS)]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped} {
        lappend inputs $port
    }
}
set outputs [all_outputs]
set groups [dict create port [registers_at $inputs $outputs]]

# The pins of every slice copy, the ends of the hops between neighbours
set hop_registers {}
foreach slice $::env(SLICES) {
    set slice_inputs {}
    set slice_outputs {}
    foreach pin [get_pins $slice/*] {
        set name [get_property $pin lib_pin_name]
        if {$name in $skipped || [string match slice_id* $name]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend slice_inputs $pin
        } else {
            lappend slice_outputs $pin
        }
    }
    lappend hop_registers {*}[registers_at $slice_inputs $slice_outputs]
}
dict set groups hop [lsort -unique $hop_registers]

# Arrival of the rising edge at each register's clock pin, midway between early and late
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set period [get_property $clock period]
    set edge_triggered {}
    foreach cell [all_registers -cells -edge_triggered -rise_clock $clock] {
        dict set edge_triggered [get_full_name $cell] 1
    }
    dict for {group names} $groups {
        set latencies {}
        foreach name $names {
            if {![dict exists $edge_triggered $name]} {
                continue
            }
            set pin [get_pins -of_objects [get_cells $name] -filter "is_clock"]
            with_output_to_variable text {report_arrival $pin}
            set pattern "\\($clock_name \\^\\) r (\[-0-9.]+):(\[-0-9.]+)"
            if {![regexp $pattern $text -> early late]} {
                puts "ERROR: no arrival of $clock_name at [get_full_name $pin]: $text"
                exit 1
            }
            lappend latencies [expr {($early + $late) / 2.0}]
        }
        if {[llength $latencies] == 0} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set low [tcl::mathfunc::min {*}$latencies]
        set high [tcl::mathfunc::max {*}$latencies]
        puts [format "LATENCY %s %s %s registers %d mean %.1f min %.1f max %.1f deviation %.1f period %.1f" \
            $group $clock_name $::env(CORNER) [llength $latencies] $mean $low $high \
            [expr {max($high - $mean, $mean - $low)}] $period]
    }
}
