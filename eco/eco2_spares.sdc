# The cone between the fold registers and the sticky registers, and from the
# product adder through the carry into the rounder (ps)
create_clock -name core_clk -period 943
set_input_delay 250 -clock core_clk [get_ports {pixel_n* cos_n* sin_n* cos_sticky_n sin_sticky_n}]
set_input_delay 500 -clock core_clk [get_ports {cos_p* sin_p*}]
set_output_delay 150 -clock core_clk [get_ports {cos_sticky_d sin_sticky_d}]
set_output_delay 250 -clock core_clk [get_ports {cos_carry sin_carry}]
