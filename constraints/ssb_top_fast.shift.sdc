# ssb_top, 1.15 GHz grade, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Both clocks shift at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 28 [get_clocks link_clk]
set_clock_uncertainty -hold 8 [get_clocks link_clk]

# Mode: scan shift. Every scan flop takes SI, and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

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
# The two shift clocks have no fixed phase either. No chain crosses between
# them (chain 4 holds the core_clk flops, chain 5 the link_clk flops), and the
# functional crossings keep their bound of one core period without clock
# latency. Their hold check has no meaning between the two clocks.
set_max_delay 869 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# The same holds for the paths going back.
set_max_delay 869 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Port budgets: 30% of the 10 ns shift clock on every port
set core_side [at_mean_arrival core_clk]
set link_side [at_mean_arrival link_clk]
set link_ports_in [get_ports {link_rst_n in_valid in_data* scan_in[5]}]
set link_ports_out [get_ports {in_ready scan_out[5]}]
set core_ports_in [get_ports {core_rst_n out_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_ports_out [get_ports {out_valid out_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$link_side -max 3000 $link_ports_in
set_input_delay {*}$link_side -min 0 $link_ports_in
set_output_delay {*}$link_side -max 3000 $link_ports_out
set_output_delay {*}$link_side -min 0 $link_ports_out
set_input_delay {*}$core_side -max 3000 $core_ports_in
set_input_delay {*}$core_side -min 0 $core_ports_in
set_output_delay {*}$core_side -max 3000 $core_ports_out
set_output_delay {*}$core_side -min 0 $core_ports_out
