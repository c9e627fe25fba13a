# Buffers on the scan outputs
# The chains are stitched after the flow has buffered the ports, so each
# scan_out pin would hang on its last flop's output net, beside the logic
# that the flop feeds. Each gets a buffer of its own at the east edge.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_out* $name]} {
        continue
    }
    set shared [$bterm getNet]
    set index [string map {\[ "" \] ""} [string range $name 8 end]]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    set net [odb::dbNet_create $block "scan_out_net_$index"]
    $bterm disconnect
    $bterm connect $net
    [$buffer findITerm A] connect $shared
    [$buffer findITerm Y] connect $net
    set pin_box [$bterm getBBox]
    $buffer setLocation [expr {[$pin_box xMin] - $inset}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
}
global_connect
