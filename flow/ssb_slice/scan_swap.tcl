# Scan flops: every DFFHQN becomes the SDFH of the same size and threshold
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} {
    error "scan_en has no net to drive the scan enables"
}
set scan_en_net [$scan_en getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en_net
    $flop setOrient $orient
    $flop setLocation {*}$location
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $flop setPlacementStatus $status
    }
    incr swapped
}
puts "scan flops: $swapped swapped to SDFH"

# The SI pins stay open until the chains are stitched after global placement.
# The flow's own constraints leave scan_en free from here on, so the shift
# paths (SE and SI) are timed and repaired for hold with the functional ones;
# each sign-off mode holds scan_en by its own case analysis.
unset_case_analysis [get_ports scan_en]
