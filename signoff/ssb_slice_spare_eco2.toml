include = "signoff/ssb_slice.limits.toml"
design = "build/spare/eco/eco/designs/ssb_slice.json"

[files]
# The revision's resynthesized netlist, its sticky registers named after
# the spare flip-flops that hold them in the layout (make STEPPING=spare
# build/spare/eco/eco/synth/ssb_slice.spares.v)
synth = "build/spare/eco/eco/synth/ssb_slice.spares.v"
def = "build/spare/ssb_slice/flow/results/asap7/ssb_slice/eco2/6_final.def"
gds = "build/spare/ssb_slice/flow/results/asap7/ssb_slice/eco2/6_final.gds"

# Power and drop from the top's workload run, with slice 0 as the instance
[power]
mode = "func"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Port budgets of the slice, from the chain hops (see the specification,
# section on slice port budgets): each bus is registered once inside a slice,
# and the hop between two slices' registers is split evenly.
[[timing.port]]
name = "slice_id*"
input_ns = [0.0, 0.094]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.471]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/ssb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; the RTL declares the ports only"

# ECO 2 lands on the routed stepping as a change of metal and via layers
# alone: its logic takes free spare gates and two spare flip-flops a lane,
# and only connections change. Every cell of the stepping, fill included,
# stays where it is with its master (base_layers), and the clock tree keeps
# its cells, places and sinks, since the sticky registers are spare
# flip-flops that the tree already clocks.
[frozen]
start = "build/spare/ssb_slice/routed.def"
keep = ["base_layers", "outline", "pins", "pin_order", "ports", "clock_tree", "placement"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
