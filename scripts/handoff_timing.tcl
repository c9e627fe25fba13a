# Timing of a routed level in plain OpenSTA, from the hand-off's stand-alone
# constraints: one corner and one mode a session, nothing sourced but the
# hand-off's files. Prints the worst setup and hold slack over every endpoint,
# ports included, in ns.
# Environment: LIBERTY (the corner's), NETLIST, DESIGN, SPEF, SDC, LABEL
# (MODE/CORNER, as the sign-off report names its items).
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
foreach {kind min_max} {setup max hold min} {
    set slack [sta::worst_slack_cmd $min_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        puts "ERROR handoff_timing: no $kind slack for $::env(LABEL)"
        exit 1
    }
    # The timer's user unit here is the Liberty's ps
    puts [format "slack %s/%s %.6f" $kind $::env(LABEL) [expr {[sta::time_sta_ui $slack] / 1000.0}]]
}
