# Lane ports

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress
# 400 ps at the die edge plus 100 ps of buffered spine wire to the east lanes. The minimum counts on
# the top's port buffer and wire, 35 ps at FF, so the lane puts no hold buffers on its slowest paths,
# which start at these pins. The top's hold check against the lane's views covers the rest.
set ingress [get_ports {in_valid in_data* in_flow* in_bytes* in_sos in_eos in_new in_src*}]
set_input_delay {*}$outside -max 500 $ingress
set_input_delay {*}$outside -min 35 $ingress

# in_ready leaves 600 ps to the reassembly block after 50 ps of spine wire
set_output_delay {*}$outside -max 650 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Requests
# Registered on both sides, with 600 ps for the top's wire and logic
set requests [get_ports {rq_uri_valid rq_uri_hash* rq_cl_*}]
set_output_delay {*}$outside -max 600 $requests
set_output_delay {*}$outside -min 0 $requests

set returns [get_ports {rq_uri_ready rq_done}]
set_input_delay {*}$outside -max 400 $returns
set_input_delay {*}$outside -min 0 $returns

# Configuration and time base
set settings [get_ports {cfg_half_life* tm_time*}]
set_input_delay {*}$outside -max 400 $settings
set_input_delay {*}$outside -min 0 $settings

# Reset from the last stage of the top's reset pipeline
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Memory BIST
set bist_inputs [get_ports {mbist_en mbist_start}]
set_input_delay {*}$outside -max 400 $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs

set bist_outputs [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$outside -max 600 $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Test
# 40% of the clock period in each mode, the scan clock's in shift
set test_budget [expr {0.4 * $clk_period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
