# Slice pins on the west, east and south edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

proc port_bits {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# West and east pins pair up bit for bit at the same height, so a bus runs
# straight across the channel into the next slice. They stay in the lower
# half beside the logic band, because the kernel macros fill the upper half.
set pitch 0.192
set side_pairs {
    rst_in_n      rst_out_n
    scan_in*      scan_out*
    bc_in_valid   bc_out_valid
    bc_in_type*   bc_out_type*
    bc_in_data*   bc_out_data*
    rs_in_valid   rs_out_valid
    rs_in_data*   rs_out_data*
    cr_out*       cr_in*
}
set y 4.08
foreach {west east} $side_pairs {
    foreach west_pin [port_bits $block $west] east_pin [port_bits $block $east] {
        if {$west_pin ne ""} {
            place_pin -pin_name $west_pin -layer M4 -location [list 0 $y] -force_to_die_boundary
        }
        if {$east_pin ne ""} {
            place_pin -pin_name $east_pin -layer M4 -location [list $die_width $y] -force_to_die_boundary
        }
        set y [expr {$y + $pitch}]
    }
    set y [expr {$y + 4 * $pitch}]
}

# South edge: clock in the middle, where the top's trunk meets the slice
set x [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $x 0] -force_to_die_boundary
set x [expr {$x + 1.92}]
place_pin -pin_name scan_en -layer M5 -location [list $x 0] -force_to_die_boundary
foreach name [port_bits $block slice_id*] {
    set x [expr {$x + 0.96}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
}
