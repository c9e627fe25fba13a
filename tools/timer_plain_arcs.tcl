# The router's timer in the plain reading of flat timing: each input of a
# gate timed alone, from its arc's Liberty table, as the sign-off run times
# them. By default (set_joint_inputs 1) the router times inputs of a gate that
# carry one signal as switching together, which adds up to about 8 ps to each
# full adder of the slice's adder chains.
set_joint_inputs 0
