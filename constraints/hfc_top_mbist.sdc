# Top constraints, memory BIST mode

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
# test_mode is left free, because MBIST runs with it high when the TAP starts it and low when a register does
# The chains stand still while the engines run
set_case_analysis 0 [get_ports scan_en]
# The BIST select is a sequencer register held at 1, and its flop gives that value inverted on QN
set_case_analysis 0 [get_pins -of_objects [get_cells u_mbist_ctrl.mbist_en*] -filter "direction == output"]

source constraints/hfc_top_environment.sdc
source constraints/hfc_top_ports.sdc
