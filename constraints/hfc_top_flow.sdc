# Top constraints for layout

# Clocks
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set reg_period 20000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set tck_period 10000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# test_mode, scan_en and the BIST select stay free, so shift and BIST paths are repaired at the core rate too

source constraints/hfc_top_environment.sdc
source constraints/hfc_top_ports.sdc

# Ingress margin
# Layout aims 20 ps inside the ingress budget and 30 ps inside the in_ready budget, for the same reason as
# the lane's flow constraints
set_input_delay {*}$core_clock -max 420 $ingress
set_output_delay {*}$core_clock -max 630 [get_ports in_ready*]
