# Setup of the routed slice alone in the functional mode at the slow corner,
# in one timer and on one parasitics file: the worst slack over all
# endpoints, and the worst path of the bank's read-add-write loop (a path
# from a bank's register file, or register, to the same bank), which is
# then reported stage by stage with each net's load and slew.
# Environment: LIBERTY, NETLIST, SDC, SPEF, LABEL; LEFS (technology first)
# where the timer links against a database; TIMER_SETUP (optional commands
# sourced after the parasitics); DCALC_ARC (optional: from and to pin of one
# cell arc, whose delay calculation is reported).
foreach name {LIBERTY NETLIST SDC SPEF LABEL} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
if {[info exists ::env(LEFS)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ssb_slice
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if {[info exists ::env(TIMER_SETUP)] && $::env(TIMER_SETUP) ne ""} {
    source $::env(TIMER_SETUP)
    puts "TIMER SETUP $::env(TIMER_SETUP)"
}

set worst [sta::worst_slack_cmd max]
if {![string is double -strict $worst] || abs($worst) > 1e-6} {
    puts "ERROR: no setup slack"
    exit 1
}
set loop {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 200 -unique_paths_to_endpoint] {
    set end [get_full_name [$path_end pin]]
    set start [get_full_name [[[$path_end path] start_path] pin]]
    if {[regexp {^g_bank\\?\[(\d+)\\?\]} $end -> end_bank] && [regexp {^g_bank\\?\[(\d+)\\?\]} $start -> start_bank]
        && $end_bank == $start_bank} {
        lappend loop [list [$path_end slack] $end $start]
    }
}
if {[llength $loop] == 0} {
    puts "ERROR: no path of the bank loop within 200 ps of failing"
    exit 1
}
set loop [lsort -real -index 0 $loop]
lassign [lindex $loop 0] slack end start
# Slack of find_timing_paths is in seconds, as is worst_slack
puts [format "READING %s worst %.2f bank_loop %.2f %s %s" $::env(LABEL) [expr {$worst * 1e12}] \
          [expr {$slack * 1e12}] $start $end]
report_checks -from [get_pins $start] -to [get_pins $end] -fields {cap slew} -digits 2
if {[info exists ::env(DCALC_ARC)] && $::env(DCALC_ARC) ne ""} {
    lassign $::env(DCALC_ARC) from to
    report_dcalc -from [get_pins $from] -to [get_pins $to] -digits 3
}
