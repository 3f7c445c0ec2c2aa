# Top ports

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Ingress from the abutting reassembly block
set ingress [get_ports {in_valid* in_data* in_flow* in_bytes* in_sos* in_eos* in_new* in_src*}]
set_input_delay {*}$core_clock -max 400 $ingress
set_input_delay {*}$core_clock -min 0 $ingress
set_output_delay {*}$core_clock -max 600 [get_ports in_ready*]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready*]

# Verdicts to the policy engine across the die
set_output_delay {*}$core_clock -max 550 [get_ports {vd_valid* vd_data*}]
set_output_delay {*}$core_clock -min 0 [get_ports {vd_valid* vd_data*}]
set_input_delay {*}$core_clock -max 550 [get_ports vd_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports vd_ready*]

# Scan and test, 25% of the core clock's period in each mode
# The lanes take 40% at their own pins, which leaves 15% for the top's wire to four lanes. Chains 0 to
# 38 shift on clk, and chain 39 on reg_clk is timed with the register port.
set test_budget [expr {0.25 * $clk_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]

# Register port, 40% of its period
set register_clock [at_mean_arrival reg_clk]
set register_budget [expr {0.4 * $reg_period}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register_clock -max $register_budget $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $register_budget [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan chain 39, which holds the register port's flops, 25% of reg_clk's period like the other chains
set register_chain_budget [expr {0.25 * $reg_period}]
set_input_delay {*}$register_clock -max $register_chain_budget [get_ports {scan_in[39]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$register_clock -max $register_chain_budget [get_ports {scan_out[39]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[39]}]

# Test access port, 40% of its period
set tap_clock [at_mean_arrival tck]
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tap_clock -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tdo]

# Asynchronous resets
# Each reset may be asserted at any time and reaches only asynchronous clears, so its wire is bounded
# and no hold is timed. Two-flop synchronizers absorb the release of rst_n and reg_rst_n, and the TAP
# stays in Test-Logic-Reset through the release of trst_n, which comes with tms high.

# rst_n clears the core's reset synchronizer and the port's copy of it, within one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n clears the port's reset synchronizer, within the register port's budget
set_max_delay $register_budget -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# trst_n clears the TAP's flops directly, within the TAP's budget
set_max_delay $tap_budget -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Register port crossings
# reg_clk is asynchronous to clk. The request and acknowledge pass two-flop synchronizers and the words beside them are held while the handshake is up, so bound each path to one core period, which keeps every word settled before the synchronized handshake reads it, and time no hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Test access port crossings
# tck is asynchronous to clk. The MBIST start and the status request and acknowledge pass two-flop synchronizers, and the status word is held in clk while the TAP takes it behind the synchronized acknowledge, so bound each path to one core period and time no hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
