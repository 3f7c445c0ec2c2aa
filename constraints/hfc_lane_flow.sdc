# Lane constraints for layout

# Core clock
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# test_mode, scan_en and mbist_en stay free, so shift and BIST paths are repaired at the core rate too

source constraints/hfc_lane_environment.sdc
source constraints/hfc_lane_ports.sdc

# Ingress margin
# Layout aims 30 ps inside the ingress budget and 40 ps inside the in_ready budget. In flat timing the east
# lanes' ingress registers are clocked early, and the top's wires to and from them take more than the 100 ps
# and 50 ps that the lane's budgets leave, which the lane alone does not show.
set_input_delay {*}$outside -max 530 $ingress
set_output_delay {*}$outside -max 690 [get_ports in_ready]
