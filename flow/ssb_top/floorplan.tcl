# Slice placement: two rows of four, the south row mirrored about x
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ssb_slice"} {
        lappend slices [list [$inst getName] $inst]
    }
}
set slices [lmap pair [lsort -dictionary -index 0 $slices] {lindex $pair 1}]
set names [lmap inst $slices {$inst getName}]
if {$names ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}} {
    error "expected slices u_slice0 to u_slice7, found: $names"
}
set master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# Slice origins lie on 0.432 um in x, a multiple of the site (0.054) and of
# the M4 and M5 pitches, so the slice's edge pins land on the top's tracks. In
# y the M4 pins need the origin on the 0.048 um M4 grid for R0, and 0.030 um
# above it for MX, where the pins count down from the slice's top edge.
set grid_x 0.432
set grid_y 0.048
proc snap_up {value grid {phase 0}} {
    expr {ceil(($value - $phase) / $grid - 1e-6) * $grid + $phase}
}
proc snap_down {value grid {phase 0}} {
    expr {floor(($value - $phase) / $grid + 1e-6) * $grid + $phase}
}
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set track_y [expr {double([lindex [[$block findTrackGrid $m4] getGridY] 0]) / $dbu}]
set pin_y ""
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {$pin_y eq "" && [$box getTechLayer] eq $m4} {
                set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
}
if {$pin_y eq ""} {
    error "the slice has no pin on M4"
}
proc phase {value grid} {
    expr {$value - floor($value / $grid + 1e-6) * $grid}
}
set upright_phase [phase [expr {$track_y - $pin_y}] $grid_y]
set mirrored_phase [phase [expr {$track_y - $slice_height + $pin_y}] $grid_y]

set west_column $::env(SSB_WEST_COLUMN)
set east_column $::env(SSB_EAST_COLUMN)
set column_gap $::env(SSB_COLUMN_GAP)
set min_channel $::env(SSB_SLICE_CHANNEL)
set max_channel $::env(SSB_MAX_CHANNEL)

# Columns of slices, west to east
set column_x {}
set x [snap_up [expr {$core_x0 + $west_column + $column_gap}] $grid_x]
for {set column 0} {$column < 4} {incr column} {
    lappend column_x $x
    set x [snap_up [expr {$x + $slice_width + $min_channel}] $grid_x]
}
set slices_x1 [expr {[lindex $column_x 3] + $slice_width}]
set east_room [expr {$core_x1 - $slices_x1 - $column_gap}]
if {$east_room < $east_column - 1e-6} {
    error [format "core too narrow: east column %.2f um, wanted %.2f" $east_room $east_column]
}

# Rows: the north row against the core's top edge, the south row against its
# bottom edge, so the central channel takes what is left
set north_y [snap_down [expr {$core_y1 - $slice_height}] $grid_y $upright_phase]
set south_y [snap_up $core_y0 $grid_y $mirrored_phase]
set central_channel [expr {$north_y - $south_y - $slice_height}]

foreach inst $slices index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    if {$index < 4} {
        set location [list [lindex $column_x $column] $north_y]
        set orient R0
    } else {
        set location [list [lindex $column_x $column] $south_y]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
}

# Halos and fixed placement on every slice
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst $slices {
    odb::dbBox_create $inst [um $halo_x] [um $halo_y] [um $halo_x] [um $halo_y]
    $inst setPlacementStatus FIRM
}

# Slice to slice hops
# Each bus hop runs straight across a 4 um channel from one slice's edge pins
# to the next. The channel has no rows, so a buffer that timing-driven
# placement put on a hop would land in a logic column, hundreds of um away.
# The hops are kept as they are.
set hops 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set between_slices 1
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            set between_slices 0
            break
        }
    }
    if {$between_slices} {
        $net setDoNotTouch 1
        incr hops
    }
}
puts "slice hops kept: $hops nets"

set channels {}
for {set column 0} {$column < 3} {incr column} {
    lappend channels [expr {[lindex $column_x [expr {$column + 1}]] - [lindex $column_x $column] - $slice_width}]
}
set widest [tcl::mathfunc::max $central_channel {*}$channels]
puts [format "slices: columns at %s um, channels %s um, central channel %.3f um" \
    [join [lmap value $column_x {format %.3f $value}] " "] \
    [join [lmap value $channels {format %.3f $value}] " "] $central_channel]
if {$widest > $max_channel + 1e-6 || $central_channel < 0} {
    error [format "channel of %.3f um between slices, limit %.1f" $widest $max_channel]
}

# Logic columns
# Soft blockages close the central channel to the global placer, so the top's
# logic settles in the two columns, pulled by its pins and the row ends.
set west_x1 [expr {[lindex $column_x 0] - $halo_x}]
set east_x0 [expr {$slices_x1 + $halo_x}]
set blockage [odb::dbBlockage_create $block \
    [um [expr {[lindex $column_x 0] - $column_gap}]] [um [expr {$south_y + $slice_height}]] \
    [um [expr {$slices_x1 + $column_gap}]] [um $north_y]]
$blockage setSoft

# Core reset relay
# Each reset pipe takes its first stage beside the synchronizer in the east
# column and its second stage beside its loads in the west column. The one
# hop between them crosses the strip and is buffered by the repair after
# placement. With the first stage fenced in the middle of the channel, both
# of its 700 um wires stayed unbuffered and the second stage missed setup.
proc fence {block name box patterns expected} {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members != $expected} {
        error "fence $name: expected $expected registers, found $members"
    }
}
# The fences are small: a region is closed to every cell outside it.
set relay_y0 [expr {$south_y + $slice_height + $halo_y}]
set relay_y1 [expr {$relay_y0 + 4.0}]
fence $block east_relay [list $east_x0 $relay_y0 $core_x1 $relay_y1] \
    {u_core_reset.slice_reset_pipe*0* u_core_reset.west_reset_pipe*0*} 2
fence $block west_relay [list $core_x0 $relay_y0 $west_x1 $relay_y1] \
    {u_core_reset.slice_reset_pipe*1* u_core_reset.west_reset_pipe*1*} 2
