# Lane constraints, scan shift mode

# Core clock at the shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Test mode opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# The chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/hfc_lane_environment.sdc
source constraints/hfc_lane_ports.sdc
