# Pin order of a level from its DEF: each pin's edge and position, by edge and position
foreach name {LEFS DEF TARGET} {
    if {![info exists ::env($name)]} {
        puts "pin_order: $name is not given"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list \
        west [expr {$x - [$die xMin] / double($dbu)}] \
        east [expr {[$die xMax] / double($dbu) - $x}] \
        south [expr {$y - [$die yMin] / double($dbu)}] \
        north [expr {[$die yMax] / double($dbu) - $y}]]
    set edge west
    set nearest 1e9
    foreach {side distance} $distances {
        if {$distance < $nearest} {
            set nearest $distance
            set edge $side
        }
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list $edge $along [$bterm getName] $x $y]
}

set out [open $::env(TARGET) w]
puts $out "# pin edge x_um y_um"
foreach row [lsort -index 0 [lsort -index 1 -real $rows]] {
    lassign $row edge along name x y
    puts $out [format "%s %s %.3f %.3f" $name $edge $x $y]
}
close $out
puts "pin_order: [llength $rows] pins written to $::env(TARGET)"
