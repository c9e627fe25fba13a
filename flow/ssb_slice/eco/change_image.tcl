# Picture of a metal-only change: the lanes' part of the routed revision, with
# the nets whose pins changed highlighted (NETS, one name a line) over the
# other wires and cells. AREA is the window in um (x0 y0 x1 y1).
foreach name {LEFS SOURCE_DEF NETS AREA TARGET_IMAGE} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]
set file [open $::env(NETS)]
set count 0
while {[gets $file name] >= 0} {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "ERROR: no net $name"
        exit 1
    }
    if {[$net getWire] ne "NULL"} {
        select -type Net -name $name -highlight 0
        incr count
    }
}
close $file
if {$count == 0} {
    puts "ERROR: no changed net with a wire"
    exit 1
}
puts "change_image: $count nets highlighted"
save_image -area $::env(AREA) -resolution 0.03 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Instances/Physical/* false} \
    $::env(TARGET_IMAGE)
