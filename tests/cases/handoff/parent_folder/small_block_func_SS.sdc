# small_block constraints, func mode, SS corner

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Port budgets from the repository
source ../constraints/small_block_ports.sdc

# Clock tree
set_propagated_clock [all_clocks]
