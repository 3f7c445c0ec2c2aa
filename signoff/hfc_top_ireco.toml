# Top level sign-off after the IR ECO
include = ["signoff/hfc_top.limits.toml", "signoff/hfc_top_sources.toml"]
design = "design.json"

# Four lanes and the top in one netlist: every tool gets twice its time, so that a mutant's proof is decided
# on a machine that runs the layout beside it
patience = 2

# Layouts after the ECO and the lane's ECO run, or with -D layout=build/hfc_top -D lane=build/hfc_lane
# -D lane_run=hfc_lane_ireco_before the routed levels before it
[vars]
layout = "build/hfc_top_eco"
lane = "build/hfc_lane_eco"
lane_run = "hfc_lane_ireco"

# The virus run's activity gives power and drop
[power]
workload = "test=virus"
# Every lane at full rate, without reset, sweep, set-up and drain
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "build/hfc_top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO keeps the routed top's ports, pins, outline and logic, and every cell where it stands
[frozen]
start = "build/hfc_top/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement"]
reason = "flow/ir_eco.tcl adds only straps and vias at the top and leaves its clock tree as the flow built it; flow/eco_repair.tcl then adds delay cells (eco_hold_*) ahead of the lane pins that the lane's later clock leaves short of hold, and gives a faster flavour or size to a buffer whose wire the new straps load past the slew limit"

# ECO targets (doc/specification.rst, IR ECO): the worst drop per milliwatt of virus power no more than the
# 0.04703 mV/mW before it, no cell moved, and the added and resized cells and rerouted nets recorded
[[goal]]
figure = "ir_drop_mv_per_mw"
value = "ir_drop_mv / power_mw"
max = 0.04703

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# The chunked upload among eight flows of the workload run's ingress loads, against the line rate that the
# other loads are held to in the run itself
[[goal]]
figure = "bench_min_chunked_upload_line_share"
min = 0.995

# The POST floods and the GET requests with Content-Type, Content-Encoding and Content-Language headers
# of the workload run's ingress loads, against the same line rate
[[goal]]
figure = "bench_min_post_flood_line_share"
min = 0.995

[[goal]]
figure = "bench_min_post_flood_17_flows_line_share"
min = 0.995

[[goal]]
figure = "bench_min_post_flood_32_flows_line_share"
min = 0.995

[[goal]]
figure = "bench_min_content_headers_line_share"
min = 0.995

# Cycles in which in_ready fell outside a segment gap in the segments run's loads of header-only
# requests longer than 52 bytes on 17 and 32 flows, which the requirements' throughput rule allows none of
[[goal]]
figure = "bench_max_lf_opening_held_cycles"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/hfc_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hfc_top_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hfc_top_mbist.sdc"]

# Port budgets beyond the specification's, drivers and loads
[[timing.port]]
name = ["in_ready"]
output_ns = [0.0, 0.6]
[[timing.port]]
name = ["vd_ready"]
input_ns = [0.0, 0.55]
[[timing.port]]
name = ["in_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.4]
[[timing.port]]
name = ["vd_*"]
modes = ["scan_shift"]
output_ns = [0.0, 0.55]
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in"]
input_pct = [0, 25]
[[timing.port]]
name = ["scan_out"]
output_pct = [0, 25]
[[timing.port]]
name = ["tms", "tdi"]
input_pct = [0, 40]
[[timing.port]]
name = ["tdo"]
output_pct = [0, 40]
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Kit memories
[[macro]]
name = "fakeram_256x128"
# Behaves as the kit's model, and plants the memory fault of the mbist_fault run
model = "tb/macro_models/fakeram_256x128.sv"

[[macro]]
name = "fakeram_256x64"

# Lane partition after its own IR ECO, counted at the power of its own ECO run
[[macro]]
name = "hfc_lane"
lef = "$lane/hfc_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/hfc_lane_SS.lib", typical = "$lane/hfc_lane_TT.lib", fast = "$lane/hfc_lane_FF.lib" }
report = "build/signoff/$lane_run/report.json"

# Clock domain crossings
# Handshakes of the register port and the TAP's MBIST start and status
[[crossing]]
scheme = "reset"
from = ["u_regs.u_core_reset_sync.q"]
reason = "the port's reg_clk copy of rst_n, released two reg_clk edges after rst_n; it gates only the register request ahead of that request's clk synchronizer, and while it is low the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_out", "u_regs.ack_core", "u_tap.start_flag", "u_tap.status_request", "u_mbist_ctrl.status_ack"]
gated_by = ["u_regs.u_core_reset_sync.q"]
reason = "one-bit handshake levels, each through a two-flop synchronizer in the receiving domain; the register request is gated by the port's synchronized copy of rst_n, a reg_clk flop, so the core sees no request that the port held from before a core reset"

# Words held while the synchronized handshake reads them
[[crossing]]
scheme = "qualified"
from = ["u_regs.request_addr", "u_regs.request_wdata", "u_regs.request_we"]
reason = "the access is held from reg_req until the acknowledge returns, and the core reads it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_core"]
to = ["u_regs.reg_rdata"]
reason = "the read word is held while the acknowledge is up, and the port takes it only behind the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.status_word"]
to = ["u_tap.status_tck"]
reason = "busy, done and the fail bits are copied into one clk word when a TAP request arrives, the word is held until the next request, and the TAP takes it only behind the synchronized acknowledge"

# Resets, each into the synchronizers of its domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is synchronized to clk, and to reg_clk for the port's view of the core"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "the register port reset is synchronized to reg_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP's flops directly, with tck stopped if need be, and is released with tms high, so the controller stays in Test-Logic-Reset whichever tck edge first sees the release"

# Static test controls
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before a test starts and held through it"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Planted memory fault
[[fault]]
patch = "tests/faults/sram64_stuck_bit.patch"
fails = "bench:run/test=tap_mbist"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "hfc_parser_fields"
text = ["chunked_state = matched_count >= 4'd7"]
reason = "a partial match of chunked is taken only while fewer than seven of its bytes are in the pass (word_prefix and word_carry_part require it), so matched_count is at most 6 and the TRAIL arm is never selected"

[[coverage.exclude]]
module = "hfc_mbist_ctrl"
text = ["if (!request_seen) begin"]
reason = "the sequencer enters BIST_IDLE only through rst_n or a cycle with the request low, both of which clear request_seen, and leaves it in the first cycle with the request high, so it never finds the request high with request_seen set in BIST_IDLE"
