# small_block constraints, func mode, SS corner

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ports, counted from a clock arrival of 20.0 ps
set_input_delay -clock clk -max 420.0 [get_ports data_in]
set_input_delay -clock clk -min 20.0 [get_ports data_in]
set_output_delay -clock clk -max 380.0 [get_ports data_output]
set_output_delay -clock clk -min -20.0 [get_ports data_output]

# Clock tree
set_propagated_clock [all_clocks]
