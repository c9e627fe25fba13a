# Memories onto the register tree, clocked early
# Each memory gets a buffer of its own, of the same cell as the nearest leaf
# buffer of the register tree. It is fed SSB_MEMORY_CLOCK_LEAD levels above
# that leaf buffer's input, so the memory is clocked that many buffer stages
# ahead of the registers beside it. The macros want 50 ps of input hold, and
# the paths from registers into them have over 140 ps of setup slack, so the
# early clock takes the place of hold buffers on every memory input.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]

proc is_buffer {inst} {
    regexp {^BUFx} [[$inst getMaster] getName]
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}

set leaves {}
set parent [dict create]
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        if {[drives_registers $output]} {
            lappend leaves $inst
        }
        dict set parent [$output getName] $net
        lappend nets $output
    }
}
if {![llength $leaves]} {
    error "no leaf buffers found under [$clock_net getName]"
}

set index 0
foreach macro_name [lsort -unique [lmap entry $::memory_clock_pins {lindex $entry 0}]] {
    set macro [$block findInst $macro_name]
    set pins {}
    foreach entry $::memory_clock_pins {
        if {[lindex $entry 0] eq $macro_name} {
            lappend pins [$macro findITerm [lindex $entry 1]]
        }
    }
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }

    set feed [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $::env(SSB_MEMORY_CLOCK_LEAD)} {incr level} {
        if {[dict exists $parent [$feed getName]]} {
            set feed [dict get $parent [$feed getName]]
        }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] "memory_clock_buffer_$index"]
    set net [odb::dbNet_create $block "memory_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
puts "memory clock buffers: $index, $::env(SSB_MEMORY_CLOCK_LEAD) levels above [llength $leaves] leaf nets of the register tree"
detailed_placement

# Constraints again, now that the tree stands
# The port delays count from the registers' mean clock arrival, which the SDC
# reads off the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
source $::env(SSB_SDC_FILE)
set_propagated_clock [all_clocks]

# The flow keeps scan_en free, so shift paths are repaired for hold as well
unset_case_analysis [get_ports scan_en]

# Chains in leaf order, so that scan hops stay on one leaf net
source $::env(SSB_SCAN_BY_LEAF)

# Where hold still needs a delay, the kit's hold-delay cells give it in one
# cell. The platform's list of unused cells bars them with the other
# fractional-drive cells, for synthesis and setup repair.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Output ports as strong as the driver that every slice input assumes
# In the top each output drives the next slice's input pin across a 4 um
# channel with no rows, so nothing can be buffered there. Some inputs carry a
# long wire inside the slice (up to 29 fF), and an output buffer of x2 drove
# six of them 0.3 ps past their 227 ps limit at the slow corner (top-r4).
# Buffers below x4 are sized up and held, so later repairs keep them.
set output_buffer [[ord::get_db] findMaster $::env(SSB_OUTPUT_BUFFER)]
set sized 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {^BUFx(2|3)_ASAP7} $master]} {
            $inst swapMaster $output_buffer
            incr sized
        }
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}
puts "output port buffers sized up to [$output_buffer getName]: $sized"

# Setup and hold repair on the tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
