# Lane sign-off after the IR ECO
include = "signoff/hfc_lane.limits.toml"
design = "designs/hfc_lane.json"

# Layout after the ECO, or with -D layout=build/hfc_lane the routed lane before it
[vars]
layout = "build/hfc_lane_eco"

# The virus run's activity gives power and drop
[power]
workload = "test=virus"
# Every lane at full rate, without reset, sweep, set-up and drain
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "build/hfc_lane/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The ECO keeps the routed lane's netlist, ports, pins and outline, and every cell but the clock buffers that
# it moves under strap pairs
[frozen]
start = "build/hfc_lane/final.def"
keep = ["ports", "netlist", "logic", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_*"]
reason = "flow/ir_eco.tcl moves clock tree buffers (clkbuf_*) under M5 strap pairs where a free place lies within reach, and no other cell"

# ECO targets (doc/specification.rst, IR ECO): the worst drop per milliwatt of virus power at most two thirds
# of the 0.1216 mV/mW before it, at most the 211 clock buffers without a strap pair and a tenth more moved, and
# the rerouted nets recorded
[[goal]]
figure = "ir_drop_mv_per_mw"
value = "ir_drop_mv / power_mw"
max = 0.0810

[[goal]]
figure = "cells_moved"
max = 232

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
sdc = ["constraints/hfc_lane_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hfc_lane_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hfc_lane_mbist.sdc"]

# Port budgets of the lane, drivers and loads
[[timing.port]]
name = ["in_ready"]
output_ns = [0.0, 0.65]
[[timing.port]]
name = ["in_*"]
input_ns = [0.035, 0.5]
[[timing.port]]
name = ["rq_uri_ready", "rq_done", "cfg_*", "tm_*", "rst_n", "mbist_en", "mbist_start"]
input_ns = [0.0, 0.4]
[[timing.port]]
name = ["rq_*", "mbist_done", "mbist_fail"]
output_ns = [0.0, 0.6]
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in"]
input_pct = [0, 40]
[[timing.port]]
name = ["scan_out"]
output_pct = [0, 40]
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Kit memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Inputs that the logic does not need
[[allow]]
what = "unread_input"
names = ["cfg_half_life[5]"]
reason = "the decay shift k = H - 8 is kept in 5 bits, and H is clamped to 8..35, so the subtraction drops H[5]"

[[allow]]
what = "unread_input"
names = ["tm_time[31]"]
reason = "the client counter keeps 24-bit time stamps and masks the time base below bit k, which is at most 27, so bit 31 reaches no register"

# Planted memory fault
[[fault]]
patch = "tests/faults/sram_stuck_bit.patch"
fails = "bench:run/test=tap_mbist"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "hfc_parser_fields"
text = ["chunked_state = matched_count >= 4'd7"]
reason = "a partial match of chunked is taken only while fewer than seven of its bytes are in the pass (word_prefix and word_carry_part require it), so matched_count is at most 6 and the TRAIL arm is never selected"
