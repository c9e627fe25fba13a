# Flat timing of the whole block in one mode and corner
foreach name {MODE CORNER} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
source [file join [file dirname [info script]] flat_design.tcl]

# Results, in ps
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    puts "ERROR: no timed path (worst setup slack $setup, hold $hold)"
    exit 1
}
puts [format "RESULT %s %s setup %.1f %.1f hold %.1f %.1f" $::env(MODE) $::env(CORNER) \
    $setup [total_negative_slack -max] $hold [total_negative_slack -min]]

# Failing ends
puts "MISSED BEGIN"
report_checks -path_delay max -slack_max 0 -format end -group_path_count 10
report_checks -path_delay min -slack_max 0 -format end -group_path_count 10
puts "MISSED END"
