# Memory clock pins off the clock net before the tree is built
# Left on, the tree builder gives the kernel memories and banks a tree of their
# own, clocked well apart from the registers. post_cts.tcl hangs them on the
# register tree once it stands.
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    }
}
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
puts "memory clock pins: [llength $::memory_clock_pins] taken off [$clock_net getName]"

# The tree runs on M4 to M6, so its wires are estimated as M5, not with the
# platform's clock figure (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer M5
