# Where the slice's spare clusters gather (flow/spares.tcl): the logic that
# the late changes rewrite. Each entry is {name clusters clock substrings...};
# a group's centroid is that of the cells whose names hold a substring.
# Each lane's fold and product registers and rounders (the rounding and
# sticky logic of ECO 2), each bank's arbiter (the grant cones of ECO 1) and
# the crossbar's queues and order logic.
set spare_groups {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend spare_groups [list lane$lane 4 core_clk "g_lane\[$lane\].u_lane.fold_" "g_lane\[$lane\].u_lane.product_" \
                              "g_lane\[$lane\].u_lane.u_cos_rounder." "g_lane\[$lane\].u_lane.u_sin_rounder."]
}
for {set bank 0} {$bank < 4} {incr bank} {
    lappend spare_groups [list arbiter$bank 2 core_clk "u_crossbar.g_bank\[$bank\].u_arbiter."]
}
lappend spare_groups [list crossbar 2 core_clk "u_crossbar."]
