# Supply bumps: every lattice point over the core must sit on a crossing of
# M8 and M9 straps of its own net. The list feeds the sign-off drop analysis.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SSB_BUMP_PITCH) * $dbu)}]
set offset_x [expr {round($::env(SSB_BUMP_OFFSET_X) * $dbu)}]
set offset_y [expr {round($::env(SSB_BUMP_OFFSET_Y) * $dbu)}]

proc straps {block net_name layer_name} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $boxes
}

proc covers {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set bumps {}
set missing {}
foreach net {VDD VSS} shift [list 0 [expr {$pitch / 2}]] {
    set m8 [straps $block $net M8]
    set m9 [straps $block $net M9]
    for {set y [expr {$offset_y + $shift}]} {$y <= [$core yMax]} {incr y $pitch} {
        if {$y < [$core yMin]} continue
        for {set x [expr {$offset_x + $shift}]} {$x <= [$core xMax]} {incr x $pitch} {
            if {$x < [$core xMin]} continue
            if {[covers $m8 $x $y] && [covers $m9 $x $y]} {
                lappend bumps [list $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            } else {
                lappend missing "$net ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
            }
        }
    }
}
if {[llength $missing]} {
    error "bumps off their straps: [join [lrange $missing 0 5] {; }]"
}

set target [file join $::env(RESULTS_DIR) bumps.txt]
set out [open $target w]
foreach bump $bumps {
    lassign $bump net x y
    puts $out [format "%s M9 %.3f %.3f" $net $x $y]
}
close $out
foreach net {VDD VSS} {
    puts "bumps: [llength [lsearch -all -index 0 $bumps $net]] on $net"
}
