# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC PARAMS KEPT BOXES DONT_USE THREADS LIBS.. -- RTL..
lassign $argv top out_dir sdc params kept boxes dont_use threads
set rest [lrange $argv 8 end]
set split [lsearch -exact $rest --]
set libraries [lrange $rest 0 [expr {$split - 1}]]
set sources [lrange $rest [expr {$split + 1}] end]
file mkdir $out_dir

set_thread_count $threads

# Libraries: LVT first, then SLVT, macros last
read_liberty {*}$libraries
set_dont_use $dont_use

# Registers stay as written, in the polarity of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top $top]
foreach param $params {
    lappend rtl_options -parameter $param
}

# Hardened blocks stay instances, timed by their own Liberty view
foreach box $boxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

# Modules that the ECOs rewrite keep their borders, so their cells carry the
# instance path and can be found in the layout.
if {[llength $kept]} {
    set_keep_hierarchy {*}$kept
}
link_design $top

# Clock gates are instantiated by the wrapper; keep each one, enabled or not
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $sdc

# Paths between registers are built 5% longer than the constraints say. The
# bank's read-add-write path, built to the estimate alone, came out some 60 ps
# late after placement: the layout's wires and full-adder chains cost more
# than the estimate counts.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat

# Cell counts: all cells, and logic without buffers, macros and ties
set kinds [dict create total 0 registers 0 buffers 0 inverters 0 macros 0 blocks 0 ties 0 clock_gates 0 slvt 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict incr kinds total
    if {$ref in $boxes} {
        dict incr kinds blocks
        continue
    }
    if {[string match *_SL $ref]} {
        dict incr kinds slvt
    }
    switch -glob -- $ref {
        fake*   { dict incr kinds macros }
        DFF*    -
        SDF*    { dict incr kinds registers }
        BUF*    -
        HB*     { dict incr kinds buffers }
        INV*    { dict incr kinds inverters }
        TIE*    { dict incr kinds ties }
        ICG*    { dict incr kinds clock_gates }
    }
}
set standard [expr {[dict get $kinds total] - [dict get $kinds macros] - [dict get $kinds blocks]}]
dict set kinds logic_without_buffers [expr {$standard - [dict get $kinds buffers] - [dict get $kinds ties]}]
dict set kinds slvt_percent [format %.1f [expr {100.0 * [dict get $kinds slvt] / max(1, $standard)}]]
set report [open $out_dir/cell_counts.txt w]
dict for {kind count} $kinds {
    puts $report "$kind $count"
    puts "cell count: $kind $count"
}
close $report
write_netlist -flat -paths $out_dir/$top.v
write_reference -findings $out_dir/$top.ref.findings $out_dir/$top.ref.v
