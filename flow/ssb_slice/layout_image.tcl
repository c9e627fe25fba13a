# Layout picture from a DEF: cells and macros, without the supply grid and rows
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(SOURCE_DEF)

save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {Instances/Physical/* false} \
    $::env(TARGET_IMAGE)
