# Static drop of the top grid with each slice's current spread over its supply pins
# The drop analysis puts a hardened block's current at the middle of each of
# its supply pin shapes, which for the slice's full-width M6 straps is one
# column of nodes at the slice's centre. We cut every such strap into pieces
# of SEGMENT um in a copy of the slice's abstract, so that the same current
# enters along the whole strap, as it does in the slice's own grid.
# Inputs: LEFS (technology and cells), SLICE_LEF, DEF, BUMPS (net,
# layer, x, y), SLICE_MW, TOP_MW, SLICE_DROP_PCT, WORK; optional SEGMENT (um) and
# LIMIT_PCT (the top's share of the drop), TOTAL_PCT (both levels).
foreach name {LEFS SLICE_LEF DEF BUMPS SLICE_MW TOP_MW SLICE_DROP_PCT WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "ir_spread: $name is not set"
    }
}
set segment [expr {[info exists ::env(SEGMENT)] ? $::env(SEGMENT) : 10.8}]
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 2.0}]
set total_pct [expr {[info exists ::env(TOTAL_PCT)] ? $::env(TOTAL_PCT) : 3.0}]
set supply 0.7
file mkdir $::env(WORK)

# Abstract of the slice with its supply straps in pieces
set source [open $::env(SLICE_LEF)]
set lines [split [read $source] "\n"]
close $source
set pieces 0
set supply_pin 0
set out [open [file join $::env(WORK) ssb_slice.spread.lef] w]
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set supply_pin [expr {$pin in {VDD VSS}}]
    }
    if {$supply_pin && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {$x1 - $x0 >= $y1 - $y0} {
            set count [expr {max(1, int(ceil(($x1 - $x0) / $segment)))}]
            set step [expr {($x1 - $x0) / $count}]
            for {set index 0} {$index < $count} {incr index} {
                puts $out [format "%sRECT %.4f %s %.4f %s ;" $indent \
                    [expr {$x0 + $index * $step}] $y0 [expr {$x0 + ($index + 1) * $step}] $y1]
            }
        } else {
            set count [expr {max(1, int(ceil(($y1 - $y0) / $segment)))}]
            set step [expr {($y1 - $y0) / $count}]
            for {set index 0} {$index < $count} {incr index} {
                puts $out [format "%sRECT %s %.4f %s %.4f ;" $indent \
                    $x0 [expr {$y0 + $index * $step}] $x1 [expr {$y0 + ($index + 1) * $step}]]
            }
        }
        incr pieces $count
        continue
    }
    puts $out $line
}
close $out
if {$pieces == 0} {
    error "ir_spread: no supply pin shapes in $::env(SLICE_LEF)"
}
puts "slice supply pin shapes: $pieces pieces of at most $segment um"

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_lef [file join $::env(WORK) ssb_slice.spread.lef]
read_def $::env(DEF)

# Sheet resistances from the platform's wire figures at minimum width, and
# ohms per cut. The kit's figures stop at M7, so M8 and M9 take M7's sheet
# resistance.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set per_um {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311}
set per_cut {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {name ohms} $per_um {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$ohms * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
}
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}
dict for {name ohms} $per_cut {
    [$tech findLayer $name] setResistance $ohms
}

# Each slice draws SLICE_MW. The top's own cells share TOP_MW by their area,
# fill, taps and decaps drawing nothing.
set slices 0
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ssb_slice"} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(SLICE_MW) * 1e-3}]
        incr slices
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
    } else {
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lappend cells $inst $area
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$slices != 8} {
    error "ir_spread: $slices slices found, expected 8"
}
foreach {inst area} $cells {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$::env(TOP_MW) * 1e-3 * $area / $cell_area}]
}

# Bumps: each feeds its net at five points along a 16 um pad on the M9
# strap below it
set dbu [$block getDbUnitsPerMicron]
set bumps [dict create VDD {} VSS {}]
set source [open $::env(BUMPS)]
foreach line [split [read $source] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 4 || ![dict exists $bumps [lindex $line 0]]} {
        error "ir_spread: unreadable bump line '$line'"
    }
    dict lappend bumps [lindex $line 0] [lrange $line 1 3]
}
close $source

set worst {}
foreach net_name {VDD VSS} {
    if {![llength [dict get $bumps $net_name]]} {
        error "ir_spread: no bumps on $net_name"
    }
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net ${net_name}_bumps]
    }
    set pin [odb::dbBPin_create $bterm]
    foreach bump [dict get $bumps $net_name] {
        lassign $bump layer x y
        foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
            odb::dbBox_create $pin [$tech findLayer $layer] [expr {round(($x - 0.8) * $dbu)}] \
                [expr {round(($y + $offset - 0.8) * $dbu)}] [expr {round(($x + 0.8) * $dbu)}] \
                [expr {round(($y + $offset + 0.8) * $dbu)}]
        }
    }
    $pin setPlacementStatus FIRM
}

foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
}
foreach net_name {VDD VSS} {
    set voltages [file join $::env(WORK) $net_name.voltage.csv]
    analyze_power_grid -net $net_name -voltage_file $voltages -enable_em -em_outfile [file join $::env(WORK) $net_name.current.csv]

    # Worst node of the slices' pins and of the top's own cells
    set slice_drop 0.0
    set cell_drop 0.0
    set slice_at ""
    set cell_at ""
    set source [open $voltages]
    gets $source
    while {[gets $source line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {[regexp {^u_slice[0-7]$} $inst]} {
            if {$drop > $slice_drop} {
                set slice_drop $drop
                set slice_at "$inst ($x, $y)"
            }
        } elseif {$drop > $cell_drop} {
            set cell_drop $drop
            set cell_at "$inst ($x, $y)"
        }
    }
    close $source
    if {$slice_at eq "" || $cell_at eq ""} {
        error "ir_spread: $voltages holds no slice or no cell"
    }
    set slice_pct [expr {100.0 * $slice_drop / $supply}]
    set cell_pct [expr {100.0 * $cell_drop / $supply}]
    puts [format "drop %s: slice pins %.2f %% at %s, top cells %.2f %% at %s" \
        $net_name $slice_pct $slice_at $cell_pct $cell_at]
    lappend worst $net_name [expr {max($slice_pct, $cell_pct)}] $slice_pct
}

set failed 0
foreach {net_name top_pct slice_pct} $worst {
    set sum [expr {$slice_pct + $::env(SLICE_DROP_PCT)}]
    set verdict [expr {$top_pct <= $limit_pct && $sum <= $total_pct ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        set failed 1
    }
    puts [format "ir_spread %s %s: top %.2f %% of %.1f, slice pins plus the slice's own %.2f %% = %.2f %% of %.1f" \
        $net_name $verdict $top_pct $limit_pct $::env(SLICE_DROP_PCT) $sum $total_pct]
}
if {$failed} {
    error "ir_spread: drop over its limit"
}
