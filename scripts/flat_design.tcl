# The whole block for the timer in one mode, with each level's parasitics
foreach name {LIBERTY SLICE_NETLIST TOP_NETLIST SLICES SDC SLICE_SPEF TOP_SPEF CLOCK_TREE} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
foreach file [list {*}$::env(LIBERTY) $::env(SLICE_NETLIST) $::env(TOP_NETLIST) $::env(SDC) \
                  $::env(SLICE_SPEF) $::env(TOP_SPEF)] {
    if {![file readable $file]} {
        puts "ERROR: missing $file"
        exit 1
    }
}

# Netlists, linked from Liberty alone
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -hier ssb_top -no_black_boxes]} {
    puts "ERROR: ssb_top does not link"
    exit 1
}

# Every slice copy of the layout is present and holds the slice netlist
set linked {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "ssb_slice"} {
        lappend linked [get_full_name $cell]
    }
}
if {[lsort $linked] ne [lsort $::env(SLICES)]} {
    puts "ERROR: slice copies linked: [lsort $linked], in the layout: [lsort $::env(SLICES)]"
    exit 1
}
# An empty module of the same name would link as well
foreach slice $linked {
    set leaves [llength [get_cells $slice/*]]
    if {$leaves < 1000} {
        puts "ERROR: $slice holds $leaves cells"
        exit 1
    }
}

# With a clock tree the port delays count from the mean clock arrival at the
# port registers, which the constraints find once clock_tree_built is set.
if {$::env(CLOCK_TREE)} {
    set clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

# Parasitics: the top's own nets, then each slice copy
read_spef $::env(TOP_SPEF)
foreach slice $linked {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# Drivers without parasitics are allowed only on constants and on nets without loads
redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
        continue
    }
    set pin [get_pins $pin_name]
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net -filter "direction == input"]] == 0} {
        continue
    }
    incr unannotated
    if {$unannotated <= 10} {
        puts "ERROR: no parasitics on the net of $pin_name"
    }
}
if {$unannotated} {
    puts "ERROR: $unannotated loaded nets without parasitics"
    exit 1
}

# A reading of the timer other than its default (scripts/flat_timing.sh):
# the commands of TIMER_SETUP, sourced once the design is read
if {[info exists ::env(TIMER_SETUP)] && $::env(TIMER_SETUP) ne ""} {
    if {![file readable $::env(TIMER_SETUP)]} {
        puts "ERROR: missing $::env(TIMER_SETUP)"
        exit 1
    }
    source $::env(TIMER_SETUP)
    puts "TIMER SETUP $::env(TIMER_SETUP)"
}
