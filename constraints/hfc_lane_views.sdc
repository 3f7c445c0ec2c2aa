# Lane constraints for the timing views

# Core clock
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]

# Drivers, loads and derates are left to the top's own constraints
source constraints/hfc_lane_ports.sdc
