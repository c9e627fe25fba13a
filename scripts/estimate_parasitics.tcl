# Wire parasitics of a placed level, estimated from where its cells stand
foreach name {LEFS LIBERTY DEF RC_SCRIPT SPEF} {
    if {![info exists ::env($name)]} {
        puts "ERROR: $name is not given"
        exit 1
    }
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_def $::env(DEF)
source $::env(RC_SCRIPT)
estimate_parasitics -placement -spef_file $::env(SPEF)
