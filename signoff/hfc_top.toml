# Top level sign-off configuration
include = "signoff/hfc_top.limits.toml"
design = "design.json"

[files]
synth = "build/hfc_top/synth.v"
def = "build/hfc_top/final.def"
gds = "build/hfc_top/final.gds"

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

[[macro]]
name = "fakeram_256x64"

# Lane partition, hardened once
[[macro]]
name = "hfc_lane"
lef = "build/hfc_lane/hfc_lane.lef"
gds = "build/hfc_lane/final.gds"
lib = { slow = "build/hfc_lane/hfc_lane_SS.lib", typical = "build/hfc_lane/hfc_lane_TT.lib", fast = "build/hfc_lane/hfc_lane_FF.lib" }

# Register port and test access port clocks
[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "reg_rst_n", "trst_n", "rst_n"]
reason = "asynchronous inputs of the register port, the test access port and the core reset"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
