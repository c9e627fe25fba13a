# ECO 2's changed nets routed alone, with every other wire held
# A scratch session on the patched layout (DEF, with the changed nets
# unrouted): each other net's wire becomes special wiring of the same shapes,
# which the router keeps as it is, and the changed nets are routed on the
# layers of ROUTE_LAYERS alone. ROUTED_DEF then holds their wiring, for
# scripts/def_splice.py to put into the patched layout.
foreach name {LEFS DEF NETS ROUTE_LAYERS ROUTED_DEF RESULTS} {
    if {![info exists ::env($name)]} {
        error "$name is not given"
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

set changed {}
set file [open $::env(NETS)]
while {[gets $file name] >= 0} {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $file
if {[dict size $changed] == 0} {
    error "no changed net in $::env(NETS)"
}

# Nets that only gained pins keep their wires (KEEP_PINS: 'net inst/pin ...',
# the pins that each gained). The router connects the new pins to the old
# wire's M2 or M3 segment nearest them, which stands in the scratch session as
# a port of the net (NAME__anchor); the rest of the old wire is held, and the
# old pins leave the net there, as the old wire reaches them.
set keep {}
if {[info exists ::env(KEEP_PINS)]} {
    set file [open $::env(KEEP_PINS)]
    while {[gets $file line] >= 0} {
        if {[llength $line] > 1} {
            dict set keep [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $file
}

proc box_distance {x y x1 y1 x2 y2} {
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    expr {$dx + $dy}
}

# Wire of a net, as special wiring of the same shapes but the one box SKIP
# (layer x1 y1 x2 y2); the count of shapes held
proc hold_wire {net {skip {}}} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    set count 0
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "net [$net getName]: a via without a technology via"
            }
            # The via's origin, from its shapes' box
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            set layer [$shape getTechLayer]
            if {[list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $skip} {
                set skip {}
                continue
            }
            odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    if {$skip ne {}} {
        error "net [$net getName]: the anchor segment is not in its wire"
    }
    return $count
}

set tech [ord::get_db_tech]
set kept 0
dict for {name pins} $keep {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || ![dict exists $changed $name]} {
        error "kept net $name is missing, unrouted or not changed"
    }
    set new {}
    set old {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin in $pins} {
            lappend new $iterm
        } else {
            lappend old $iterm
        }
    }
    if {[llength $new] != [llength $pins]} {
        error "kept net $name: its new pins are not [join $pins]"
    }
    set sx 0
    set sy 0
    foreach iterm $new {
        set box [[$iterm getInst] getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    }
    set cx [expr {$sx / [llength $new]}]
    set cy [expr {$sy / [llength $new]}]
    # The nearest segment of the old wire on M2 or M3, 0.1 um long or more
    set anchor {}
    set best {}
    set itr [odb::dbWireShapeItr]
    $itr begin [$net getWire]
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M2 M3}} {
            continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {max($x2 - $x1, $y2 - $y1) < 100} {
            continue
        }
        set distance [box_distance $cx $cy $x1 $y1 $x2 $y2]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set anchor [list [[$shape getTechLayer] getName] $x1 $y1 $x2 $y2]
        }
    }
    if {$anchor eq {}} {
        error "kept net $name: no M2 or M3 segment in its wire"
    }
    hold_wire $net $anchor
    foreach iterm $old {
        $iterm disconnect
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
    }
    set bterm [odb::dbBTerm_create $net ${name}__anchor]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    lassign $anchor layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr kept
}

# Every other wire, held as special wiring of the same shapes
set held 0
set shapes 0
set open_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[dict exists $changed $name]} {
        if {[$net getWire] ne "NULL"} {
            error "changed net $name still has a wire"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        # Only a net with fewer than two pins may stand without a wire
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open_nets $name
        }
        continue
    }
    incr shapes [hold_wire $net]
    $net setSpecial
    incr held
}
if {[llength $open_nets] > 0} {
    error "unrouted nets that are not changed: [lrange $open_nets 0 9]"
}
puts "held: $held nets, $shapes shapes; to route: [dict size $changed] nets on $::env(ROUTE_LAYERS), $kept of them from their old wires"

# The router's closing report counts this session's own shapes too: the old
# wires still cover the pins that left their nets here, and those read as
# shorts. The patched layout's rule check is the sign-off run's.
set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(RESULTS)/held_route_drc.rpt -verbose 1
write_def $::env(ROUTED_DEF)
