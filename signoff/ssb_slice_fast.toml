include = "signoff/ssb_slice_fast.limits.toml"
design = "designs/ssb_slice_fast.json"

# The grade's own build folder. The timing of the released base at the
# grade's period (the grade's first run record) passes -D build=build.
[vars]
build = "build/fast"

[files]
synth = "$build/ssb_slice/synth/ssb_slice.v"
def = "$build/ssb_slice/routed.def"
gds = "$build/ssb_slice/flow/results/asap7/ssb_slice/base/6_final.gds"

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
