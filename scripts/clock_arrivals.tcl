# Clock arrival at every register clock pin of a routed level, one corner
# loaded, for the choice of the hand-off's reference register
# (scripts/reference_pins.py). With several corners loaded in one session the
# latencies of the corners mix; each corner therefore runs in a session of
# its own, on the level's extracted parasitics.
# Lines: MEAN clock ps, and ARRIVAL clock pin ps for each register whose
# active edge is the clock's rising edge (the registers that a port delay
# may name as its reference).
# Environment: LIBERTY (one corner), SOURCE_DB, SPEF, SDC (the project's).
foreach name {LIBERTY SOURCE_DB SPEF SDC} {
    if {![info exists ::env($name)]} {
        puts "ERROR clock_arrivals: $name is not given"
        exit 1
    }
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(SOURCE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The project's constraints source the sign-off command's SDC library, whose
# measure of the registers' clock arrival (in the place-and-route tool's
# session: the rising-edge registers' latency, in ps) gives the port budgets'
# mean
if {[info commands ::clock_arrival::sinks] eq ""} {
    puts "ERROR clock_arrivals: the SDC library's arrival measure is not loaded"
    exit 1
}
set count 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set found [::clock_arrival::sinks $name]
    if {[dict size $found] != 1} {
        puts "ERROR clock_arrivals: $name has arrivals at [dict size $found] corners, expected one"
        exit 1
    }
    set pins [lindex [dict values $found] 0]
    puts [format "MEAN %s %.4f" $name [::clock_arrival::mean $pins]]
    dict for {pin time} $pins {
        puts [format "ARRIVAL %s %s %.4f" $name [get_full_name $pin] $time]
        incr count
    }
}
if {$count == 0} {
    puts "ERROR clock_arrivals: no register clock pin"
    exit 1
}
puts "ARRIVALS $count"
