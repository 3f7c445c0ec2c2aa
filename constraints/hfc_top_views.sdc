# Top constraints for the timing views

# Clocks
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set reg_period 20000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set tck_period 10000
create_clock -name tck -period $tck_period [get_ports tck]

# Drivers, loads and derates are left to the chip's own constraints
source constraints/hfc_top_ports.sdc
