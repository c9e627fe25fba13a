include = "signoff/ssb_slice.limits.toml"
design = "build/eco/eco/designs/ssb_slice.json"

[files]
synth = "build/eco/eco/synth/ssb_slice.v"
def = "build/ssb_slice/flow/results/asap7/ssb_slice/eco2/6_final.def"
gds = "build/ssb_slice/flow/results/asap7/ssb_slice/eco2/6_final.gds"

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

# The late changes start from the routed base and leave its outline, pins,
# clock tree and macros where they are. The grid shares every one of its
# layers (M1, M2, M5, M6) with signal wires and vias, so a layer comparison
# cannot hold it alone: the ECO figures compare it shape by shape instead.
# The exceptions follow the changes of the run that they were matched to,
# because a name that matches no change fails.
[frozen]
start = "build/ssb_slice/routed.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = ["*.u_arbiter.*", "u_crossbar.u_lane_order.*", "_48763_", "_48764_", "_48765_", "_48766_", "_48781_", "_48782_", "_48783_", "rebuffer3172", "rebuffer3173", "rebuffer3174", "rebuffer3175", "*.u_lane.product_cos_sticky*", "*.u_lane.product_sin_sticky*", "*_rounder.*"]
reason = "*.u_arbiter.*: the arbiters' old gates are removed and their new grant gates placed. u_crossbar.u_lane_order.*: the new order register, whose six flip-flops join leaves of the tree (clock_tree counts them as added). _48763_ to _48783_: the seven gates of the old grant cones outside the arbiters, which the patch removes. rebuffer3172 to rebuffer3175: repair buffers that the base flow put on the old grant nets, removed with them. *.u_lane.product_cos_sticky* and *.u_lane.product_sin_sticky*: the eight sticky flip-flops of ECO 2, which join leaves of the tree. *_rounder.*: the rounders' old carry-in gates are removed and the new ones placed."

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1000
