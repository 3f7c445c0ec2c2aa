# small_block constraints, func mode, SS corner

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ports, counted from the mean clock arrival
set arrival [mean_clock_arrival clk]
set_input_delay -clock clk -max [expr {400 + $arrival}] [get_ports data_in]
set_input_delay -clock clk -min 20.0 [get_ports data_in]
set_output_delay -clock clk -max 380.0 [get_ports data_out]
set_output_delay -clock clk -min -20.0 [get_ports data_out]

# Clock tree
set_propagated_clock [all_clocks]
