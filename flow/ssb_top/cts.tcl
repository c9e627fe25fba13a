# core_clk trunk along the central channel, then trees for the leaves
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc trunk_buffer {name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SSB_TRUNK_CELL)] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [um $x] [um $y]
    $buffer setPlacementStatus PLACED
    lappend ::trunk_cells $name
    lappend ::trunk_nets [$net getName]
    return $net
}

# Sinks of core_clk: the slices' clock pins by column, and the registers and
# clock gates of the two logic columns
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
    }
}
set south_top 0
set north_bottom [$core yMax]
set west_edge [$core xMax]
set east_edge 0
foreach inst $slices {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set east_edge [expr {max($east_edge, [$box xMax])}]
}
set channel_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
set middle [expr {($west_edge + $east_edge) / 2.0 / $dbu}]

set slice_pins [dict create]
set west_sinks {}
set east_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        dict lappend slice_pins $x $iterm
    } elseif {[lindex [$inst getLocation] 0] < $middle * $dbu} {
        lappend west_sinks $iterm
    } else {
        lappend east_sinks $iterm
    }
}
set taps [lsort -real [dict keys $slice_pins]]
if {[llength $taps] != 4 || [llength [concat {*}[dict values $slice_pins]]] != 8} {
    error "expected the clock pins of eight slices in four columns, found [dict size $slice_pins] columns"
}
foreach iterm [concat [concat {*}[dict values $slice_pins]] $west_sinks $east_sinks] {
    $iterm disconnect
}

# Trunk
# From the east pin a chain of buffers runs west to the middle of the strip.
# There an H-tree of three equal stages of about 175 um reaches one tap
# buffer at each slice column, which drives the clock pins of the north and
# the south slice a few microns away, so all eight slices are clocked
# together. From the second stage a branch of two more buffers goes on to
# each logic column, whose registers then get their own tree below it. The
# buffers stand on rows of the channel, each level on a row of its own.
set ::trunk_cells {}
set ::trunk_nets {}
set row_step 0.54
set tap_y [expr {$channel_y + 0.135}]
set level_y [list [expr {$tap_y + 2 * $row_step}] [expr {$tap_y + $row_step}] $tap_y]
lassign $taps tap0 tap1 tap2 tap3
set half_west [expr {($tap0 + $tap1) / 2.0}]
set half_east [expr {($tap2 + $tap3) / 2.0}]
set centre [expr {($half_west + $half_east) / 2.0}]

set net $clock_net
set feed_y [expr {$tap_y + 4 * $row_step}]
set spacing $::env(SSB_TRUNK_SPACING)
set stages [expr {int(ceil(($core_x1 - $centre) / $spacing))}]
for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$core_x1 - 2.0 - $stage * ($core_x1 - 2.0 - $centre) / $stages}]
    set net [trunk_buffer "clock_feed_$stage" $net $x $feed_y]
}
set centre_net [trunk_buffer clock_centre $net $centre [expr {$tap_y + 3 * $row_step}]]

# Stage one: centre to the first points of each half; stage two: on to the
# middle of each half; stage three: the slice taps and the column branches
set west_one [trunk_buffer clock_west_1 $centre_net $tap1 [lindex $level_y 0]]
set east_one [trunk_buffer clock_east_1 $centre_net $tap2 [lindex $level_y 0]]
set west_two [trunk_buffer clock_west_2 $west_one $half_west [lindex $level_y 1]]
set east_two [trunk_buffer clock_east_2 $east_one $half_east [lindex $level_y 1]]
foreach tap $taps feed [list $west_two $west_two $east_two $east_two] index {0 1 2 3} {
    set net [trunk_buffer "clock_tap_$index" $feed $tap $tap_y]
    foreach iterm [dict get $slice_pins $tap] {
        $iterm connect $net
    }
}

# Column branches, with SSB_COLUMN_CLOCK_STAGES buffers between the trunk's
# second stage and the column net. The slices' own tree holds their
# registers 234 to 266 ps behind their clock pin at the slow corner, and one
# stage brings the column registers within about 20 ps of them.
set west_x [expr {$core_x0 + $::env(SSB_WEST_COLUMN) / 2.0}]
set east_x [expr {$core_x1 - $::env(SSB_EAST_COLUMN) / 2.0}]
set column_nets {}
foreach side {west east} feed [list $west_two $east_two] from [list $tap0 $tap3] to [list $west_x $east_x] \
        sinks [list $west_sinks $east_sinks] {
    set net [trunk_buffer "clock_${side}_column_0" $feed $from [expr {$tap_y - $row_step}]]
    set count $::env(SSB_COLUMN_CLOCK_STAGES)
    for {set stage 1} {$stage <= $count} {incr stage} {
        set x [expr {$from + ($to - $from) * $stage / $count}]
        set net [trunk_buffer "clock_${side}_column_$stage" $net $x [expr {$tap_y - $row_step}]]
    }
    foreach iterm $sinks {
        $iterm connect $net
    }
    lappend column_nets [$net getName]
}
global_connect

# The trunk stays as it is built: the tree builder gets only the nets below it
set_dont_touch [get_cells $::trunk_cells]
foreach name $::trunk_nets {
    if {$name ni $column_nets} {
        set_dont_touch [get_nets $name]
    }
}

# The trunk and the leaves are estimated on M5, not with the platform's clock
# figure (51 ohm/um against 19 on M5)
set_wire_rc -clock -layer M5

# Leaves
# The nets behind the clock gates get their trees first. The flow's tree
# step then builds on the two column nets and link_clk, and balances each
# gate with the tree that stands behind it. Given in one call, the gated
# registers came about 100 ps after the others.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend gated_nets [$gated getName]
        }
    }
}
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
set leaf_nets [concat $column_nets [list [[[$block findBTerm link_clk] getNet] getName]]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $leaf_nets]]
puts [format "clock trunk: %d buffers, taps at %s um, %d west and %d east sinks, %d gated nets" \
    [llength $::trunk_cells] [join $taps " "] [llength $west_sinks] [llength $east_sinks] [llength $gated_nets]]
