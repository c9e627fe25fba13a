# ssb_slice, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

# Slice chain budgets
# Every chain bus (bc, rs, cr, reset, scan) leaves one slice from a register and
# enters the next slice's register in the same cycle. Up to 344 um of wire lies
# on one side or the other, depending on where the placer puts that register, so
# the 943 ps hop is split evenly: 472 ps outside for inputs, 471 ps outside for
# outputs. Each side then keeps 943 - 28 - 472 = 443 ps for clock-to-output,
# repeated wire across the slice and setup.
set outside [at_mean_arrival core_clk]

set west_inputs [get_ports {bc_in_* rs_in_* rst_in_n scan_in*}]
set_input_delay {*}$outside -max 472 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set east_inputs [get_ports {cr_in*}]
set_input_delay {*}$outside -max 472 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_input_delay {*}$outside -max 472 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# slice_id is tied to a constant at the top and never switches. It gets a
# tenth of the period, for the tie cells' wire.
set_input_delay {*}$outside -max 94 [get_ports {slice_id*}]
set_input_delay {*}$outside -min 0 [get_ports {slice_id*}]

set east_outputs [get_ports {bc_out_* rs_out_* rst_out_n scan_out*}]
set_output_delay {*}$outside -max 471 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set west_outputs [get_ports {cr_out*}]
set_output_delay {*}$outside -max 471 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
