# Avellaneda-SSB top level, 1.15 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.869

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Result stream, on core_clk
[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Input stream, on link_clk
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan, resets and the rest, as a share of the delay's clock
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput, from the workload run of the bench
[[goal]]
figure = "bench_frame_cycles"
max = 3200

[[goal]]
figure = "bench_stall_pct"
max = 19.99

# Outline at RTL freeze: the strip that 46% slice utilization gives
# (1,420.848 x 200.340 um, 7.09:1)
[[goal]]
figure = "die_area_um2"
max = 284700
