# Top pins: input stream and link side on the west edge, result stream and
# core side on the east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc port_bits {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Each edge holds one group of pins, centred on the die. The clocks and
# scan_en sit at the central channel, where their trunks start.
set pitch 0.384
proc place_group {block x patterns centre pitch middle} {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[port_bits $block $pattern]
    }
    set half [expr {[llength $pins] / 2}]
    set pins [concat [lrange $pins 0 [expr {$half - 1}]] $centre [lrange $pins $half end]]
    set y [expr {$middle - $pitch * ([llength $pins] - 1) / 2.0}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M4 -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    return [llength $pins]
}

set middle [expr {$die_height / 2}]
# Chain 5 holds only link-side flops of the west column, so both its ends are
# on the west edge. Chain 4 runs from the west column to the east one.
set west [place_group $block 0 {in_data* in_valid in_ready link_rst_n scan_in* scan_out?5?} {link_clk scan_en} $pitch $middle]
set east [place_group $block $die_width {out_data* out_valid out_ready core_rst_n scan_out?[0-4]?} {core_clk} $pitch $middle]
puts "pins: $west west, $east east"
