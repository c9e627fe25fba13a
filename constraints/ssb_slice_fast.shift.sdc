# ssb_slice, 1.15 GHz grade, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk at the 100 MHz shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Slice chain budgets
# The scan chains hop from slice to slice like the functional buses, so the
# 10 ns shift cycle is split evenly between the two sides as well.
set outside [at_mean_arrival core_clk]

set inputs [get_ports {bc_in_* rs_in_* rst_in_n scan_in* cr_in* scan_en}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs

# slice_id is tied to a constant at the top and never switches
set_input_delay {*}$outside -max 94 [get_ports {slice_id*}]
set_input_delay {*}$outside -min 0 [get_ports {slice_id*}]

set outputs [get_ports {bc_out_* rs_out_* rst_out_n scan_out* cr_out*}]
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
