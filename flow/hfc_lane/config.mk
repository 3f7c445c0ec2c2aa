# Lane layout settings

export DESIGN_NAME = hfc_lane
export PLATFORM = asap7
export WORK_HOME = build/hfc_lane
export SDC_FILE = constraints/hfc_lane_flow.sdc
export LAYOUT_SDC = constraints/hfc_lane_flow.sdc

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Floorplan
-include $(WORK_HOME)/floorplan.mk
export POST_FLOORPLAN_TCL = flow/lane_floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/lane_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = flow/place_repair.tcl
export TNS_END_PERCENT = 100

# Timing repair (a hold margin of 12 ps keeps the lane under 57% of its core, runs/18)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 12

# Clock tree
# Skew is held to 30 ps, since registers on port paths must lie within 30 ps of the mean arrival
# The tree is built on the repaired placement, then timing is repaired once against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 30 -sink_clustering_size 36

# Reports
export SKIP_REPORT_METRICS = 1
