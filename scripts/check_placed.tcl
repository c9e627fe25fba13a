# Placed-design check: constraints cover every endpoint and match the design,
# macros are legal, and every supply pin is on a supply net
set failures 0
proc judge {ok label detail} {
    global failures
    if {$ok} {
        puts "PASS $label: $detail"
    } else {
        puts "FAIL $label: $detail"
        incr failures
    }
}

foreach name {LEFS LIBS DEF SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not given"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
foreach sdc $::env(SDC) {
    read_sdc $sdc
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [sta::redirect_string_end]
set unconstrained 0
set unclocked 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $report -> unconstrained
regexp {There (?:are|is) (\d+) unclocked register} $report -> unclocked
judge [expr {$unconstrained == 0}] "unconstrained endpoints" $unconstrained
judge [expr {$unclocked == 0}] "unclocked registers" $unclocked
if {$unconstrained || $unclocked} {
    puts [string range $report 0 2000]
}

# Macros: placed, inside the core, upright, apart
set core [$block getCoreArea]
set boxes {}
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr count
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED PLACED}}] "macro $name placed" [$inst getPlacementStatus]
    judge $inside "macro $name inside the core" [format "%.2f %.2f" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    judge [expr {[$inst getOrient] in {R0 R180 MX MY}}] "macro $name orientation" [$inst getOrient]
    foreach {other other_box} $boxes {
        set apart [expr {[$box xMin] >= [lindex $other_box 2] || [$box xMax] <= [lindex $other_box 0] ||
                         [$box yMin] >= [lindex $other_box 3] || [$box yMax] <= [lindex $other_box 1]}]
        if {!$apart} {
            judge 0 "macro $name apart" "overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
judge [expr {$count > 0}] "macros found" $count

# Supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$loose < 5} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
            incr loose
        }
    }
}
judge [expr {$loose == 0}] "supply pins on a net" "$loose unconnected"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        judge [expr {[llength [$net getBTerms]] > 0}] "supply net [$net getName] has a pin" [llength [$net getBTerms]]
    }
}

puts "check_placed: $failures failed"
exit [expr {$failures ? 1 : 0}]
