# Lane constraints with an exception inside the lane

create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]

# The write-back buffer is read one cycle late
set_multicycle_path 2 -setup -through [get_pins u_context.back_valid*/QN]
