# Extraction of one small layout of scripts/extraction_probe.py, as the
# flow's final report extracts a routed level: the kit's extraction rules,
# one process corner, the platform's wire and via values sourced first.
# Environment: LEFS (technology first), LIBERTY (one file of the kit), DEF,
# RC_SCRIPT, RULES, SPEF (written).
foreach name {LEFS LIBERTY DEF RC_SCRIPT RULES SPEF} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
# The platform's values are in the units of the kit's Liberty
read_liberty $::env(LIBERTY)
source $::env(RC_SCRIPT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
