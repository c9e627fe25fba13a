# Spare room beside the lane arbiter and rounders
# The ECOs rewrite these instances on the routed slice. Padding their cells
# holds the placement density lower around them, so new cells legalize close by.
set block [ord::get_db_block]
set padded {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::env(SSB_SPARE_ROOM_CELLS) {
        if {[string match $pattern $name] && ![[$inst getMaster] isBlock]} {
            lappend padded $inst
            break
        }
    }
}
set sites $::env(SSB_SPARE_ROOM_SITES)
if {[llength $padded]} {
    set_placement_padding -left $sites -right $sites -instances [lmap inst $padded {$inst getName}]
}
puts "spare room: [llength $padded] cells padded by $sites sites each side"
