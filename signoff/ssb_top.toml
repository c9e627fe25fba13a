include = "signoff/ssb_top.limits.toml"
design = "design.json"

[files]
synth = "build/ssb_top/synth/ssb_top.v"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ssb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan; the RTL declares the ports only"
