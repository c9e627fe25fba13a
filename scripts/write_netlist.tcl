# Netlist of a placed or routed level, from its DEF
foreach name {LEFS DEF NETLIST} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Cells without signal pins (taps, fill, decaps) stay out
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist $::env(NETLIST), without [join $physical {, }]"
