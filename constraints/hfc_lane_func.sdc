# Lane constraints, functional mode

# Core clock
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# mbist_en is left free, so the functional and BIST paths into the SRAM wrappers are both timed

# Test mode is off in service
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in service
set_case_analysis 0 [get_ports scan_en]

source constraints/hfc_lane_environment.sdc
source constraints/hfc_lane_ports.sdc
