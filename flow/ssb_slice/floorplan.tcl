# Macro placement: kernel memories along the north edge, banks at the east end
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

# Macro origins snap to a grid that is a multiple of the site width (0.054) and
# of the M5 pitch (0.048) in x, and of the M4 pitch in y, so the left-edge M4
# pins of every orientation land on tracks.
set grid_x 0.432
set grid_y 0.048
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set kernel [macros_of $block fakeram_256x64]
set banks [macros_of $block fakeregfile_64x64]
if {[llength $kernel] != 10 || [llength $banks] != 4} {
    error "expected 10 kernel macros and 4 banks, found [llength $kernel] and [llength $banks]"
}

proc master_size {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size [lindex $kernel 0]] kernel_width kernel_height
lassign [master_size [lindex $banks 0]] bank_width bank_height

# Each pair faces its pins into a shared channel: the west macro is mirrored
# (MY), the east one upright (R0). Back edges carry no pins and stand close.
set end_margin 3.024
set bank_channel 6.048
set bank_gap [expr {2 * $halo + 0.432}]

# Banks: two facing pairs flush with the east end of the core
set x [snap [expr {$core_x1 - $end_margin - $bank_width}] $grid_x]
set y [snap [expr {$core_y1 - $bank_height}] $grid_y]
set bank_places {}
foreach orient {R0 MY R0 MY} {
    lappend bank_places [list $x $orient]
    if {$orient eq "R0"} {
        set x [snap [expr {$x - $bank_channel - $bank_width}] $grid_x]
    } else {
        set x [snap [expr {$x - $bank_gap - $bank_width}] $grid_x]
    }
}
set bank_places [lreverse $bank_places]
foreach inst $banks place $bank_places {
    lassign $place bank_x orient
    place_macro -macro_name [$inst getName] -location [list $bank_x $y] -orientation $orient -exact
}
set banks_west [lindex $bank_places 0 0]

# Kernel memories: five pairs spread evenly between the west end and the banks.
# The pin channel takes what the pair pitch allows, between 6 and 10 um.
set span [expr {$banks_west - $bank_gap - $core_x0 - $end_margin}]
set pair_pitch [expr {$span / 5.0}]
set kernel_channel [expr {min(10.0, $pair_pitch - 2 * $kernel_width - 2 * $halo - 0.432)}]
if {$kernel_channel < 6.0} {
    error "core too narrow for the kernel row: pin channel [format %.2f $kernel_channel] um"
}
set y [snap [expr {$core_y1 - $kernel_height}] $grid_y]
set kernel_bottom $y
set channels {}
for {set pair 0} {$pair < 5} {incr pair} {
    set west_x [snap [expr {$core_x0 + $end_margin + $pair * $pair_pitch}] $grid_x]
    set east_x [snap [expr {$west_x + $kernel_width + $kernel_channel}] $grid_x]
    place_macro -macro_name [[lindex $kernel [expr {2 * $pair}]] getName] \
        -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [[lindex $kernel [expr {2 * $pair + 1}]] getName] \
        -location [list $east_x $y] -orientation R0 -exact
    lappend channels [list [expr {$west_x + $kernel_width}] $east_x]
}
puts "kernel pair pitch [format %.2f $pair_pitch] um, pin channel [format %.2f $kernel_channel] um"

# Halos and fixed placement on every macro
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $kernel $banks] {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    $inst setPlacementStatus FIRM
}

# Soft blockages keep the global placer's fill out of the pin channels between
# facing kernel macros, so the macro pins' wires and the registers at the
# channel mouths have room to route.
foreach channel $channels {
    lassign $channel x0 x1
    set blockage [odb::dbBlockage_create $block [expr {round(($x0 + $halo) * $dbu)}] \
        [expr {round($kernel_bottom * $dbu)}] [expr {round(($x1 - $halo) * $dbu)}] [$core yMax]]
    $blockage setSoft
}
