# Slice power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Memories: M5 straps of their own over each macro join its M4 supply bars
# to the M6 straps. A bank is only 8.36 um wide, so the core straps at
# 5.4 um crossed it once, and the static drop at the banks reached 1.5% of
# the supply. The macros are never turned, so one grid covers every allowed orientation.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
