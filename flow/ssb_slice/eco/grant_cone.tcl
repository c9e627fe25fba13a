# Timing of the bank grant cones, before a late change lands
#
# Reads one netlist of the slice and times, at the slow corner, the worst
# setup path through each bank arbiter's cells (u_crossbar.g_bank[b].u_arbiter)
# and through the lane order register of ECO 1 where the netlist has one.
# Either the routed database with its extracted wires (SOURCE_DB and SPEF), or
# a synthesized netlist with ideal wires (NETLIST), whose slack is that of
# synthesis: ideal clocks and no wire load.
# On the routed database it also gives where the cone's cells stand: the box
# of each arbiter's cells, the start and end registers of its worst path and
# the length of the longest routed net on it.
# Each line "cone LABEL bank B ..." is one bank; the paths follow in full.
foreach name {LIBERTY SDC LABEL} {
    if {![info exists ::env($name)]} {
        error "$name is not given"
    }
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
set routed [info exists ::env(SOURCE_DB)]
if {$routed} {
    read_db $::env(SOURCE_DB)
} elseif {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design ssb_slice
} else {
    error "neither SOURCE_DB nor NETLIST is given"
}
read_sdc $::env(SDC)
if {$routed} {
    if {![info exists ::env(SPEF)]} {
        error "SPEF is not given with SOURCE_DB"
    }
    read_spef $::env(SPEF)
} else {
    # Synthesis times with ideal clocks
    set_ideal_network [all_clocks]
    unset_propagated_clock [all_clocks]
}

# Output pins of the cells whose names start with PREFIX
proc cone_pins {prefix} {
    set pins {}
    foreach cell [get_cells -hierarchical *] {
        set name [get_full_name $cell]
        if {[string first $prefix $name] == 0} {
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc micron {dbu} {
    format %.1f [expr {$dbu / 1000.0}]
}

# Where a routed instance stands, in microns
proc place_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return "?"
    }
    lassign [$inst getLocation] x y
    return "([micron $x] [micron $y])"
}

proc instance_of_pin {pin_name} {
    regsub {/[^/]*$} $pin_name {} inst
    return $inst
}

# Routed length of a net in microns, or 0 without a wire
proc net_length {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0
    }
    micron [[$net getWire] getLength]
}

set found 0
set banks {}
for {set bank 0} {$bank < 16} {incr bank} {
    set pins [cone_pins "u_crossbar.g_bank\[$bank\].u_arbiter."]
    if {[llength $pins] == 0} {
        break
    }
    lappend banks $bank $pins
}
if {[llength $banks] == 0} {
    error "no arbiter cells under u_crossbar.g_bank"
}
set order_pins [cone_pins "u_crossbar.u_lane_order."]

set summaries {}
foreach {bank pins} $banks {
    set ends [find_timing_paths -path_delay max -through $pins -group_path_count 1]
    if {[llength $ends] == 0} {
        error "no timed path through the arbiter of bank $bank"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start_pin [get_full_name [get_property $end startpoint]]
    set end_pin [get_full_name [get_property $end endpoint]]
    set points [get_property $end points]
    set stages 0
    set longest 0
    set longest_net ""
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            incr stages
            if {$routed} {
                set net [get_full_name [get_nets -of_objects $pin]]
                set length [net_length $net]
                if {$length > $longest} {
                    set longest $length
                    set longest_net $net
                }
            }
        }
    }
    set line [format "cone %s bank %d slack %.1f ps stages %d from %s to %s" $::env(LABEL) $bank $slack $stages \
        $start_pin $end_pin]
    if {$routed} {
        set xs {}
        set ys {}
        foreach pin $pins {
            set inst [[ord::get_db_block] findInst [instance_of_pin [get_full_name $pin]]]
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        append line [format " arbiter box (%s %s)-(%s %s) start at %s end at %s longest net %s um (%s)" \
            [micron [lindex $xs 0]] [micron [lindex $ys 0]] [micron [lindex $xs end]] [micron [lindex $ys end]] \
            [place_of [instance_of_pin $start_pin]] [place_of [instance_of_pin $end_pin]] $longest $longest_net]
    }
    puts $line
    lappend summaries $line
}
if {[llength $order_pins]} {
    set ends [find_timing_paths -path_delay max -through $order_pins -group_path_count 1]
    foreach end $ends {
        puts [format "cone %s lane_order slack %.1f ps from %s to %s" $::env(LABEL) \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
}
puts [format "cone %s worst %.1f ps over all paths" $::env(LABEL) [worst_slack -max]]

foreach {bank pins} $banks {
    puts "\nWorst path through the arbiter of bank $bank ($::env(LABEL))"
    report_checks -path_delay max -through $pins -fields {fanout cap slew} -digits 1
}
