# small_block constraints, scan_shift mode, SS corner

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# The clock gate is held open by both of its enables
set_case_analysis 1 [get_ports enable]
set_case_analysis 1 [get_ports test_enable]

# Ports, counted from a clock arrival of 20.0 ps
set_input_delay -clock clk -max 4020.0 [get_ports data_in]
set_input_delay -clock clk -min 20.0 [get_ports data_in]
set_output_delay -clock clk -max 3980.0 [get_ports data_out]
set_output_delay -clock clk -min -20.0 [get_ports data_out]
set_input_delay -clock clk -max 2520.0 [get_ports {enable test_enable}]
set_input_delay -clock clk -min 20.0 [get_ports {enable test_enable}]

# Clock tree
set_propagated_clock [all_clocks]
