# Setup slack of every endpoint of the flat block within a bound, one line
# each (ENDPOINT slack_ps endpoint startpoint kind), for
# scripts/endpoint_classes.py. Kind is 'crossing' where the path starts on
# the other clock, else 'path'. With CHECK=hold the lines are the hold slacks
# (HOLD_ENDPOINT ...), so that neither reading passes for the other.
foreach name {MODE CORNER SLACK_BOUND_PS} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
if {$check ni {setup hold}} {
    puts "ERROR: CHECK is setup or hold, not $check"
    exit 1
}
set delay [dict get {setup max hold min} $check]
set tag [dict get {setup ENDPOINT hold HOLD_ENDPOINT} $check]
source [file join [file dirname [info script]] flat_design.tcl]

set count 0
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $::env(SLACK_BOUND_PS) -unique_paths_to_endpoint] {
    set path [$path_end path]
    set end [get_full_name [$path_end pin]]
    # The data path's first pin: a register's output, a memory's output or a port
    set start [get_full_name [[$path start_path] pin]]
    set kind path
    if {[get_name [$path_end source_clk]] ne [get_name [$path_end target_clk]]} {
        set kind crossing
    }
    puts [format "$tag %.2f %s %s %s" [expr {[$path_end slack] * 1e12}] $end $start $kind]
    incr count
}
puts "${tag}S $count"
