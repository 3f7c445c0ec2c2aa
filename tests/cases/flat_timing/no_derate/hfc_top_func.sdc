# Top constraints without on-chip variation

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates on cells alone
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
