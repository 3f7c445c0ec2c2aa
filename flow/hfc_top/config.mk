# Top layout settings

export DESIGN_NAME = hfc_top
export PLATFORM = asap7
export WORK_HOME = build/hfc_top
export SDC_FILE = constraints/hfc_top_flow.sdc
export LAYOUT_SDC = constraints/hfc_top_flow.sdc

# Libraries and corners, the lanes by their abstracts
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# The IR ECO sets LANE_FOLDER to the lane's folder after its ECO. Setting these lists on make's command
# line instead would drop the LVT and SLVT LEFs that the platform adds to ADDITIONAL_LEFS.
LANE_FOLDER ?= build/hfc_lane
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_FOLDER)/hfc_lane_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_FOLDER)/hfc_lane_FF.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(LANE_FOLDER)/hfc_lane.lef
export ADDITIONAL_GDS = $(LANE_FOLDER)/final.gds

# Floorplan
-include $(WORK_HOME)/floorplan.mk
export POST_FLOORPLAN_TCL = flow/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/top_pdn.tcl

# Routing layers, with M8 and M9 for power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/place_repair.tcl
export TNS_END_PERCENT = 100

# Timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20

# Clock tree
# Skew is held to 30 ps, since registers on port paths must lie within 30 ps of the mean arrival
# The tree is built on the repaired placement, then timing is repaired once against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30

# Reports
export SKIP_REPORT_METRICS = 1

# Resistance of M8 and M9 for the drop analysis
export PRE_FINAL_REPORT_TCL = flow/top_layer_rc.tcl
