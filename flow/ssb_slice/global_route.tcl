# Layer capacities for global routing
# With the platform's quarter held back on every layer, one M2 edge in the band
# under the middle kernel pair, near (141, 40) um, stayed a track over capacity
# through every round, while M2 carried 13% of its tracks over the die. M2
# holds back a fifth there instead; M3 to M6 keep the quarter.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-M6 0.25
