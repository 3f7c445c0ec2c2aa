# Lane constraints, memory BIST mode

# Core clock
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# test_mode is left free, because MBIST runs with it high when the TAP starts it and low when a register does
# The SRAM wrappers take the BIST path
set_case_analysis 1 [get_ports mbist_en]
# The chains stand still while the engines run
set_case_analysis 0 [get_ports scan_en]

source constraints/hfc_lane_environment.sdc
source constraints/hfc_lane_ports.sdc
