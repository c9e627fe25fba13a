include = "signoff/ssb_top.limits.toml"
design = "design.json"

[files]
synth = "build/ssb_top/synth/ssb_top.v"
def = "build/ssb_top/placed.def"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Trial views of the placed slice (placement parasitics), until the routed
# slice gives its own
[[macro]]
name = "ssb_slice"
lef = "build/ssb_top/views/ssb_slice.place.lef"
lib = { slow = "build/ssb_top/views/ssb_slice.place.slow.lib", typical = "build/ssb_top/views/ssb_slice.place.typical.lib", fast = "build/ssb_top/views/ssb_slice.place.fast.lib" }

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

[[crossing]]
scheme = "reset"
from = ["link_rst_n", "core_rst_n"]
modes = ["func"]
reason = "each reset pin enters through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray", "u_input_fifo.read_gray", "u_input_fifo.flush_request", "u_input_fifo.u_request_sync.stable"]
reason = "Gray-coded FIFO pointers, and the flush request and its acknowledge as levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.word*"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it, and it stands still until the pointer comes round again"
