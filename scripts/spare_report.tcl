# Spare cells of a routed level: the list (instance, master, place, free or
# used) and, for each unit that late changes rewrite, the distance from the
# unit's centre to the nearest free spare of each master
foreach name {LEFS DEF LIST DISTANCES UNITS} {
    if {![info exists ::env($name)]} {
        error "spare_report: $name is not given"
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# A spare is free while every input of it sits on a tie net of its cluster
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] in {SI SE CLK}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^spare_[0-9]+_tie[0-9]+_lo$} [$net getName]]} {
            return 0
        }
    }
    return 1
}

set list [open $::env(LIST) w]
puts $list "# instance master x_um y_um state"
set free {}
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_} $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set state [expr {[string match TIE* $master] ? "tie" : ([spare_free $inst] ? "free" : "used")}]
    puts $list [format "%s %s %.3f %.3f %s" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $state]
    dict incr counts "$state $master"
    if {$state eq "free"} {
        set kind [expr {[string match *_flop $name] ? "flip-flop" : $master}]
        dict lappend free $kind $inst
    }
}
close $list
if {![dict size $counts]} {
    error "spare_report: no spare cells in $::env(DEF)"
}
foreach key [lsort [dict keys $counts]] {
    puts "spares: $key [dict get $counts $key]"
}

# Units: {label prefix...}; a unit takes every cell whose plain name starts
# with a prefix, or, with the word registers, each such flip-flop alone
set units {}
foreach unit $::env(UNITS) {
    set prefixes [lassign $unit label kind]
    set members {}
    foreach inst [$block getInsts] {
        set name [plain_name $inst]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend members $inst
                break
            }
        }
    }
    if {![llength $members]} {
        error "spare_report: unit $label matches no cell"
    }
    if {$kind eq "registers"} {
        foreach inst $members {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend units [list [plain_name $inst] [center $inst]]
            }
        }
    } else {
        set sx 0
        set sy 0
        foreach inst $members {
            lassign [center $inst] x y
            incr sx $x
            incr sy $y
        }
        lappend units [list $label [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]]
    }
}

set distances [open $::env(DISTANCES) w]
set kinds [lsort [dict keys $free]]
puts $distances "# unit, then the distance (um, Manhattan) from its centre to the nearest free spare of each kind"
puts $distances "# unit $kinds"
set worst 0
set worst_unit ""
foreach unit $units {
    lassign $unit label point
    lassign $point ux uy
    set row {}
    set largest 0
    foreach kind $kinds {
        set best -1
        foreach inst [dict get $free $kind] {
            lassign [center $inst] x y
            set distance [expr {abs($x - $ux) + abs($y - $uy)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
            }
        }
        lappend row [format %.1f [expr {double($best) / $dbu}]]
        set largest [expr {max($largest, $best)}]
    }
    puts $distances "$label $row largest [format %.1f [expr {double($largest) / $dbu}]]"
    if {$largest > $worst} {
        set worst $largest
        set worst_unit $label
    }
}
close $distances
puts [format "spare_report: %d units, largest distance to a free spare of any kind %.1f um (%s)" \
          [llength $units] [expr {double($worst) / $dbu}] $worst_unit]
