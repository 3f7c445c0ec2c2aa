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
# Layout aims 30 ps inside the ingress budget. In flat timing the east lanes' ingress registers are clocked
# early and the spine's buffers take more than their 100 ps, which the lane's budget alone does not show.
set_input_delay {*}$outside -max 530 $ingress
