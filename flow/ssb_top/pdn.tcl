# Top power grid: rails and M5/M6 straps where the top has cells, M7 straps
# over everything, an M8/M9 mesh under the supply bumps
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Bump arrays: VDD at (offset_x + i * pitch, offset_y + j * pitch), VSS half
# a pitch further in x and y. The M9 and M8 straps run under every bump of
# their rail, so a bump lands on a crossing of two straps of its own net.
set pitch $::env(SSB_BUMP_PITCH)
set offset_x $::env(SSB_BUMP_OFFSET_X)
set offset_y $::env(SSB_BUMP_OFFSET_Y)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set mesh_width 1.6
set mesh_spacing [expr {$pitch / 2.0 - $mesh_width}]
set m9_offset [expr {$offset_x - $mesh_width / 2 - $core_x0}]
set m8_offset [expr {$offset_y - $mesh_width / 2 - $core_y0}]

# Standard cells in the columns and the central channel
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
# The mesh runs to the die's edges, so the straps reach under the whole pad of
# every bump, also in the outer rows (pdngen ends them at the outer crossings).
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $pitch -offset $m8_offset \
    -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $pitch -offset $m9_offset \
    -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches: pdngen's default arrays break the via spacing rules of V6 and V8
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ssb_slice -orient {R0 MX} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
