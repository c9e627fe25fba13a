# Layout picture from a DEF: cells and macros, without the supply grid and rows
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(SOURCE_DEF)

# Microns per pixel: about 1,400 pixels across either level
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Instances/Physical/* false} \
    $::env(TARGET_IMAGE)
