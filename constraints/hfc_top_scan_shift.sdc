# Top constraints, scan shift mode

# Clocks at the shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set reg_period 10000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set tck_period 10000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Test mode opens every clock gate
set_case_analysis 1 [get_ports test_mode]
# The chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/hfc_top_environment.sdc
source constraints/hfc_top_ports.sdc
