# Stand-alone constraints of one mode of a routed level, for the hand-off.
# The project's constraints set the port budgets against the registers' mean
# clock arrival with procedures of the sign-off command's SDC library. Here
# they are read on the routed database and its extracted parasitics, with the
# slow, typical and fast corners loaded together, and written back as plain
# SDC in which every port delay names its reference register clock pin
# (-reference_pin). The make rule then names, in place of that pin, the
# register nearest the mean arrival at every corner, each corner timed in a
# session of its own (scripts/clock_arrivals.tcl, scripts/reference_pins.py).
# The result reads in OpenSTA with nothing else installed.
#
# Scan shift holds scan_en at 1. OpenSTA then passes no rising clock edge
# through the kit's integrated clock gates (their conditional arcs), which
# would leave every gated register untimed. In shift mode the constant is
# therefore put on the scan flip-flops' SE pins, where it selects the scan
# path, and the clock gates' SE checks, which a constant has no use for, are
# disabled: the gates then pass the clock as they do with SE at 1.
#
# Environment: SLOW_LIBERTY, TYPICAL_LIBERTY, FAST_LIBERTY, SOURCE_DB, SPEF,
# SDC (the project's), TARGET (written), WORK (a scratch file prefix).
set shift_constant {set_case_analysis 1 [get_ports scan_en]}
set flop_select {set_case_analysis 1 [get_pins -of_objects [get_cells -filter {ref_name =~ SDF*}] -filter {direction == input && name == SE}]}
set gate_checks {set_disable_timing -from CLK -to SE [get_cells -filter {ref_name =~ ICG*}]}

define_corners SS TT FF
foreach {corner variable} {SS SLOW_LIBERTY TT TYPICAL_LIBERTY FF FAST_LIBERTY} {
    foreach lib $::env($variable) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(SOURCE_DB)
set ::clock_tree_built 1

set file [open $::env(SDC)]
set text [read $file]
close $file
set shift [expr {[string first $shift_constant $text] >= 0}]
if {$shift} {
    set text [string map [list $shift_constant "$flop_select\n$gate_checks"] $text]
}
set sdc $::env(WORK).project.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_sdc -no_timestamp -digits 6 $::env(WORK).written.sdc

# The written file names each SE pin and clock gate on its own line; they are
# given back as the two commands above.
set in [open $::env(WORK).written.sdc]
set out [open $::env(TARGET) w]
set delays 0
set references 0
set dropped 0
set unbound 0
while {[gets $in line] >= 0} {
    if {[string match "#*" $line]} continue
    if {$shift && ([regexp {^set_case_analysis 1 \[get_pins } $line] || [regexp {^set_disable_timing .*-from \{?CLK\}? -to \{?SE\}?} $line])} {
        incr dropped
        continue
    }
    # The driving cell is named without the slow corner's library, so that
    # each corner's session finds it in its own
    if {[regsub {^(set_driving_cell) -library \S+ } $line {\1 } line]} {
        incr unbound
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
        incr delays
        if {[string match {*-reference_pin*} $line]} {
            incr references
        }
    }
    puts $out $line
}
close $in
if {$shift} {
    puts $out "# Scan shift: scan_en at 1 on the scan flip-flops' select pins; the clock gates' SE checks off"
    puts $out $flop_select
    puts $out $gate_checks
}
close $out
if {$delays == 0} {
    puts "ERROR standalone_sdc: $::env(TARGET) holds no port delay"
    exit 1
}
if {$shift && $dropped == 0} {
    puts "ERROR standalone_sdc: shift mode, but no SE pin or clock gate constraint was written"
    exit 1
}
puts "standalone_sdc: $::env(TARGET): $delays port delays, $references of them against a reference pin[expr {$shift ? ", $dropped pin and gate lines given back as two commands" : ""}]"
