# ssb_top, 1.15 GHz grade, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 869 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# link_clk
create_clock -name link_clk -period 4000 [get_ports link_clk]
set_clock_uncertainty -setup 28 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# Mode: functional. Scan shifting is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# Clock crossings
# link_clk and core_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer or is a FIFO word that the reader takes only while its
# Gray pointer holds it still. Each is bounded to one core period without clock
# latency, so the bits of a pointer reach their synchronizer within one sample
# of each other; the hold check has no meaning between the two clocks.
set_max_delay 869 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# The same holds for the read pointer and the flush acknowledge going back.
set_max_delay 869 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Port budgets
set core_side [at_mean_arrival core_clk]
set link_side [at_mean_arrival link_clk]

# Input stream, west
set_input_delay {*}$link_side -max 1800 [get_ports {in_valid in_data*}]
set_input_delay {*}$link_side -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$link_side -max 1800 [get_ports in_ready]
set_output_delay {*}$link_side -min 0 [get_ports in_ready]

# Result stream, east
set_input_delay {*}$core_side -max 470 [get_ports out_ready]
set_input_delay {*}$core_side -min 0 [get_ports out_ready]
set_output_delay {*}$core_side -max 425 [get_ports {out_valid out_data*}]
set_output_delay {*}$core_side -min 0 [get_ports {out_valid out_data*}]

# Resets and scan, 30% of their clock. Chain 5 holds the link_clk flops.
set_input_delay {*}$link_side -max 1200 [get_ports {link_rst_n scan_in[5]}]
set_input_delay {*}$link_side -min 0 [get_ports {link_rst_n scan_in[5]}]
set_output_delay {*}$link_side -max 1200 [get_ports {scan_out[5]}]
set_output_delay {*}$link_side -min 0 [get_ports {scan_out[5]}]
set_input_delay {*}$core_side -max 261 [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_side -min 0 [get_ports {core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core_side -max 261 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
