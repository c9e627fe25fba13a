# Spare cells, after the first global placement
# Clusters of unconnected gates and one scan flip-flop each, for later
# changes of metal and via layers only. A cluster stands at each point of a
# grid over the standard-cell area and, more densely, around the logic that
# late changes rewrite (the groups below). Every gate input is tied low
# through a tie cell of the cluster, outputs stay open, and gates and tie
# cells are dont_touch, so that repair leaves them alone. The flip-flop is
# left free: the tree builder clocks it like any other sink, and the chain
# stitching that follows puts it on a scan chain, with D tied low.
#
# Settings (environment):
#   SSB_SPARE_MIX     master and count of each gate of a cluster
#   SSB_SPARE_FLOP    the scan flip-flop master
#   SSB_SPARE_TIE     the tie-low master
#   SSB_SPARE_TIE_LOADS  most gate inputs on one tie cell
#   SSB_SPARE_PITCH   grid pitch in x and y (um)
#   SSB_SPARE_SPACING least distance in x or y from a grid cluster to the
#                     next cluster (um)
#   SSB_SPARE_GROUPS  a Tcl file that sets spare_groups: a list of
#                     {name clusters clock substrings...}; a group's
#                     clusters stand around the centroid of the cells whose
#                     names hold one of the substrings, and its flip-flops
#                     take the named clock port
#   SSB_SPARE_CLEARANCE  distance kept from macros and the core's edge (um)
#   SSB_SPARE_GRID_FLOPS 1 if the grid's clusters hold a flip-flop too
foreach name {SSB_SPARE_MIX SSB_SPARE_FLOP SSB_SPARE_TIE SSB_SPARE_TIE_LOADS SSB_SPARE_PITCH SSB_SPARE_SPACING SSB_SPARE_GROUPS
              SSB_SPARE_CLEARANCE SSB_SPARE_GRID_FLOPS} {
    if {![info exists ::env($name)]} {
        error "spares: $name is not set"
    }
}

set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_core [$::spare_block getCoreArea]
set ::spare_clearance [expr {round($::env(SSB_SPARE_CLEARANCE) * $::spare_dbu)}]

proc master_of {db name} {
    set master [$::spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

set ::spare_mix {}
foreach {name count} $::env(SSB_SPARE_MIX) {
    lappend ::spare_mix [master_of $::spare_db $name] $count
}
set ::spare_flop_master [master_of $::spare_db $::env(SSB_SPARE_FLOP)]
set ::spare_tie_master [master_of $::spare_db $::env(SSB_SPARE_TIE)]
set ::spare_tie_pin ""
foreach mterm [$::spare_tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set ::spare_tie_pin [$mterm getName]
    }
}

# Macro boxes with the clearance around them
set ::spare_blocked {}
foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_blocked [list [expr {[$box xMin] - $::spare_clearance}] [expr {[$box yMin] - $::spare_clearance}] \
                             [expr {[$box xMax] + $::spare_clearance}] [expr {[$box yMax] + $::spare_clearance}]]
    }
}
# Width and height of a cluster, about: its cells in rows of 4 um, 3 rows
set ::spare_cluster_w [expr {round(5.0 * $::spare_dbu)}]
set ::spare_cluster_h [expr {round(1.2 * $::spare_dbu)}]

proc free_point {x y} {
    if {$x < [$::spare_core xMin] + $::spare_clearance || $x + $::spare_cluster_w > [$::spare_core xMax] - $::spare_clearance
        || $y < [$::spare_core yMin] + $::spare_clearance || $y + $::spare_cluster_h > [$::spare_core yMax] - $::spare_clearance} {
        return 0
    }
    foreach box $::spare_blocked {
        lassign $box x0 y0 x1 y1
        if {$x + $::spare_cluster_w > $x0 && $x < $x1 && $y + $::spare_cluster_h > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# The row under a point, for its orientation and site grid
set ::spare_rows [$::spare_block getRows]
proc row_at {y} {
    foreach row $::spare_rows {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return "NULL"
}

proc port_net {block name} {
    set bterm [$::spare_block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "spares: port $name has no net"
    }
    return [$bterm getNet]
}
set ::spare_scan_en_net [port_net $::spare_block scan_en]

set ::spare_clusters 0
set ::spare_placed_points {}
set ::spare_cell_count 0
proc add_cluster {x y clock label} {
    set tie_loads $::env(SSB_SPARE_TIE_LOADS)
    set id $::spare_clusters
    incr ::spare_clusters
    lappend ::spare_placed_points [list $x $y]
    set cells {}
    set index 0
    foreach {master count} $::spare_mix {
        for {set i 0} {$i < $count} {incr i} {
            set name [format "spare_%s_%s_%d" $id [string map {_ASAP7_75t_L "" _ASAP7_75t_SL ""} [$master getName]] $i]
            lappend cells [odb::dbInst_create $::spare_block $master $name]
        }
    }
    set flops {}
    if {$clock ne ""} {
        set flop [odb::dbInst_create $::spare_block $::spare_flop_master [format "spare_%s_flop" $id]]
        set flops [list $flop]
    } else {
        set flop "NULL"
    }

    # Inputs tied low, a tie cell for each group of inputs
    set tie "NULL"
    set loads $tie_loads
    set ties 0
    foreach inst [concat $cells $flops] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [$mterm getName]
            if {$inst eq $flop && $pin ne "D"} {
                continue
            }
            if {$loads >= $tie_loads} {
                set tie [odb::dbInst_create $::spare_block $::spare_tie_master [format "spare_%s_tie%d" $id $ties]]
                set net [odb::dbNet_create $::spare_block [format "spare_%s_tie%d_lo" $id $ties]]
                [$tie findITerm $::spare_tie_pin] connect $net
                $tie setDoNotTouch 1
                lappend cells $tie
                incr ties
                set loads 0
            }
            $iterm connect $net
            incr loads
        }
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    if {$flop ne "NULL"} {
        [$flop findITerm SE] connect $::spare_scan_en_net
        [$flop findITerm CLK] connect [port_net $::spare_block $clock]
    }

    # Placed in rows of about 4 um from the cluster's corner; the detailed
    # placer legalizes them with their neighbours
    set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
    set cx $x
    set cy $y
    foreach inst [concat $flops $cells] {
        set row [row_at $cy]
        if {$row eq "NULL"} {
            error "spares: no row at $cx $cy"
        }
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set px [expr {$origin + (($cx - $origin) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $px [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        set cx [expr {$cx + [[$inst getMaster] getWidth]}]
        if {$cx - $x > round(4.0 * $::spare_dbu)} {
            set cx $x
            set cy [expr {[[$row getBBox] yMax]}]
        }
        incr ::spare_cell_count
    }
    puts [format "spare cluster %d (%s) at %.2f %.2f: %d cells" $id $label \
              [expr {double($x) / $::spare_dbu}] [expr {double($y) / $::spare_dbu}] [expr {[llength $cells] + [llength $flops]}]]
}

proc near_placed {x y distance} {
    foreach point $::spare_placed_points {
        lassign $point px py
        if {abs($px - $x) < $distance && abs($py - $y) < $distance} {
            return 1
        }
    }
    return 0
}

# Dense clusters around each group's logic, on a spiral of free points
source $::env(SSB_SPARE_GROUPS)
set step_x [expr {round(6.0 * $::spare_dbu)}]
set step_y [expr {round(3.0 * $::spare_dbu)}]
foreach group $spare_groups {
    set substrings [lassign $group name count clock]
    set sx 0
    set sy 0
    set n 0
    foreach inst [$::spare_block getInsts] {
        # names hold escaped brackets; the substrings are plain
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach substring $substrings {
            if {[string first $substring $inst_name] >= 0} {
                lassign [$inst getLocation] ix iy
                incr sx $ix
                incr sy $iy
                incr n
                break
            }
        }
    }
    if {$n == 0} {
        error "spares: group $name matches no cell"
    }
    set gx [expr {$sx / $n}]
    set gy [expr {$sy / $n}]
    set made 0
    for {set ring 0} {$ring < 40 && $made < $count} {incr ring} {
        for {set i [expr {-$ring}]} {$i <= $ring && $made < $count} {incr i} {
            for {set j [expr {-$ring}]} {$j <= $ring && $made < $count} {incr j} {
                if {max(abs($i), abs($j)) != $ring} {
                    continue
                }
                set x [expr {$gx + $i * $step_x}]
                set y [expr {$gy + $j * $step_y}]
                if {[free_point $x $y] && ![near_placed $x $y [expr {round(2.5 * $::spare_dbu)}]]} {
                    add_cluster $x $y $clock "$name, $n cells"
                    incr made
                }
            }
        }
    }
    if {$made < $count} {
        error "spares: only $made of $count clusters found room around $name"
    }
}

# The grid over the rest of the standard-cell area
lassign $::env(SSB_SPARE_PITCH) pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $::spare_dbu)}]
set pitch_y [expr {round($pitch_y * $::spare_dbu)}]
set spacing [expr {round($::env(SSB_SPARE_SPACING) * $::spare_dbu)}]
set grid_clock [expr {[info exists spare_grid_clock] ? $spare_grid_clock : "core_clk"}]
for {set y [expr {[$::spare_core yMin] + $pitch_y / 2}]} {$y < [$::spare_core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$::spare_core xMin] + $pitch_x / 2}]} {$x < [$::spare_core xMax]} {incr x $pitch_x} {
        if {[free_point $x $y] && ![near_placed $x $y $spacing]} {
            add_cluster $x $y [expr {$::env(SSB_SPARE_GRID_FLOPS) ? $grid_clock : ""}] grid
        }
    }
}
puts "spares: $::spare_clusters clusters, $::spare_cell_count cells"
