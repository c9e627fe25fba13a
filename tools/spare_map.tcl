# gatesyn script: gatesyn tools/spare_map.tcl TOP OUT_DIR SDC CELLS LIBS.. -- RTL..
# Maps a late change's logic onto the spare cells' masters alone
lassign $argv top out_dir sdc cells
set rest [lrange $argv 4 end]
set split [lsearch -exact $rest --]
set libraries [lrange $rest 0 [expr {$split - 1}]]
set sources [lrange $rest [expr {$split + 1}] end]
file mkdir $out_dir

set_thread_count 1
read_liberty {*}$libraries

# Every master but the spares' is barred
set barred {}
foreach lib_cell [get_lib_cells */*] {
    set name [get_property $lib_cell name]
    if {$name ni $cells} {
        lappend barred $name
    }
}
set_dont_use $barred

set_register_policy keep
set_design_rules -same_polarity
read_rtl -top $top {*}$sources
link_design $top
read_sdc $sdc
synthesize
report_results
write_netlist -flat $out_dir/$top.v
