# Avellaneda-SSB slice, 1.15 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: the slice at 46% starting utilization
# (344.520 x 87.210 um)
[[goal]]
figure = "die_area_um2"
max = 30100
