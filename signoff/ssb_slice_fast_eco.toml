include = "signoff/ssb_slice_fast.limits.toml"
# The ECO revision (ECO 1 and ECO 2) on the 1.15 GHz grade's routed slice:
# RTL and bench of the patched copy (make GRADE=fast eco-rtl-eco)
design = "build/fast/eco/eco/designs/ssb_slice.json"

[vars]
build = "build/fast"

[files]
synth = "$build/eco/eco/synth/ssb_slice.v"
def = "$build/ssb_slice/flow/results/asap7/ssb_slice/eco2/6_final.def"
gds = "$build/ssb_slice/flow/results/asap7/ssb_slice/eco2/6_final.gds"

# Power and drop from the top's workload run at the grade's period, with
# slice 0 as the instance
[power]
mode = "func"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Port budgets of the slice at 869 ps, from the chain hops (see the
# specification, section on slice port budgets): each bus is registered once
# inside a slice, and the hop between two slices' registers is split evenly.
[[timing.port]]
name = "slice_id*"
input_ns = [0.0, 0.087]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.434]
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
sdc = ["constraints/ssb_slice_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_slice_fast.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; the RTL declares the ports only"

# The late changes start from the grade's routed slice (as make grade builds
# it) and leave its outline, pins, clock tree and macros where they are. The
# grid shares every one of its layers (M1, M2, M5, M6) with signal wires and
# vias, so a layer comparison cannot hold it alone: the ECO figures compare
# it shape by shape instead. The exceptions follow the changes of this
# grade's own ECO run (its eco_figures.txt), because a name that matches no
# change fails; the base revision's names are another database's.
[frozen]
start = "$build/ssb_slice/routed.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = ["*.u_arbiter.*", "u_crossbar.u_lane_order.*", "_43886_", "_43889_", "_43890_", "_43894_", "_43895_", "_43896_", "_43897_", "_43898_", "_43902_", "_43904_", "_43906_", "_43907_", "_43908_", "_43909_", "_43910_", "_43912_", "_48161_", "_48162_", "_48173_", "_48174_", "_48175_", "_48176_", "rebuffer4266", "*.u_lane.product_cos_sticky*", "*.u_lane.product_sin_sticky*", "*_rounder.*"]
reason = "*.u_arbiter.*: the arbiters' old gates are removed and their new grant gates placed. u_crossbar.u_lane_order.*: the new order register, whose six flip-flops join leaves of the tree (clock_tree counts them as added). _43886_ to _48176_: the 22 gates of the old request and grant cones outside the arbiters, which the patch removes. rebuffer4266: a repair buffer that the grade's flow put on an old grant net, removed with it. *.u_lane.product_cos_sticky* and *.u_lane.product_sin_sticky*: the eight sticky flip-flops of ECO 2, which join leaves of the tree. *_rounder.*: the rounders' old carry-in gates are removed or resized and the new ones placed."

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1000
