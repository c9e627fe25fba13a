# ECO 2 with held wires: the patched layout with the changed nets' wiring
# spliced in (scripts/def_splice.py), timed on its extracted wires and
# written as the variant's 6_1_fill.odb
foreach name {LEFS DEF SDC SLOW_LIBERTY FAST_LIBERTY RC_SCRIPT RCX_RULES RESULTS CHOICE_REPORT NETS} {
    if {![info exists ::env($name)]} {
        error "$name is not given"
    }
}
define_corners slow fast
foreach lib $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The spare gates keep their dont_touch, as in the stepping
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)

# Every signal net of two pins or more is routed
set open_nets {}
set changed_wire 0
set names {}
set file [open $::env(NETS)]
while {[gets $file name] >= 0} {
    if {$name ne ""} {
        dict set names $name 1
    }
}
close $file
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] eq "NULL"} {
        if {$pins > 1} {
            lappend open_nets [$net getName]
        }
        continue
    }
    if {[dict exists $names [$net getName]]} {
        incr changed_wire [[$net getWire] getLength]
    }
}
if {[llength $open_nets] > 0} {
    error "unrouted nets: [lrange $open_nets 0 9]"
}
puts [format "wire of the nets with changed pins: %.1f um" [expr {double($changed_wire) / $dbu}]]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS)/eco_round.spef
read_spef $::env(RESULTS)/eco_round.spef
puts [format "routed: setup %.1f ps (slow), hold %.1f ps (fast)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# The changed cones: into each sticky register, and through the new carries
set file [open $::env(CHOICE_REPORT)]
while {[gets $file line] >= 0} {
    if {[regexp {^lane \d+ \S+_sticky (\S+)$} $line -> flop]} {
        report_checks -path_delay max -corner slow -to [get_pins $flop/D] -format end
        report_checks -path_delay min -corner fast -to [get_pins $flop/D] -format end
    }
}
close $file
foreach net [get_nets eco2_lane*_carry] {
    report_checks -path_delay max -corner slow -through $net -format end
}
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1

global_connect
write_db $::env(RESULTS)/6_1_fill.odb
file copy -force $::env(SDC) $::env(RESULTS)/6_1_fill.sdc
