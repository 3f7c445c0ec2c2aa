# Synthesis, layout and views of both levels

NUM_CORES ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
URI_BANKS ?= 4

# Content stamps
# A stage is redone when the content of its inputs changes, never for a date alone. Each stage runs in a
# make call of its own, so that its stamp reads the outputs of the stages before it.
stamp = $(shell scripts/content_stamp.sh build/stamps/$(1) $(2))

# Stock flow, one call a stage, each from the database of the stage before
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
LANE_LAYOUT = $(LAYOUT) DESIGN_CONFIG=flow/hfc_lane/config.mk
TOP_LAYOUT = $(LAYOUT) DESIGN_CONFIG=flow/hfc_top/config.mk
LANE_RESULTS = build/hfc_lane/results/asap7/hfc_lane/base
TOP_RESULTS = build/hfc_top/results/asap7/hfc_top/base
STAGE = $(MAKE) --no-print-directory -f Makefile

LANE_STAGES = synth plan floorplan place cts route final views sdc
TOP_STAGES = synth plan floorplan place cts route final views sdc

.PHONY: synth-lane synth-top place-lane place-top lane top layout early-lane handoff

# Level entry points
synth-lane:
	$(STAGE) build/hfc_lane/done/synth
synth-top:
	$(STAGE) build/hfc_top/done/synth
place-lane:
	for stage in synth plan floorplan place; do $(STAGE) build/hfc_lane/done/$$stage || exit 1; done
lane:
	for stage in $(LANE_STAGES); do $(STAGE) build/hfc_lane/done/$$stage || exit 1; done
place-top: lane
	for stage in synth plan floorplan place; do $(STAGE) build/hfc_top/done/$$stage || exit 1; done
top: lane
	for stage in $(TOP_STAGES); do $(STAGE) build/hfc_top/done/$$stage || exit 1; done
layout: top

# Lane synthesis
build/hfc_lane/done/synth: $(call stamp,hfc_lane/synth,$(RTL_FILES) $(filter-out %_views.sdc,$(wildcard constraints/hfc_lane_*.sdc)) \
	  tools/synth.tcl)
	mkdir -p build/hfc_lane/done
	SYNTH_TOP=hfc_lane SYNTH_OUT=build/hfc_lane SYNTH_SDC=constraints/hfc_lane_flow.sdc \
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_BLACKBOXES="" SYNTH_PARAMETERS="" \
	SYNTH_MACROS="fakeram_256x128 fakeram_256x64" PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIS) > build/hfc_lane/synth.log 2>&1 || (tail -20 build/hfc_lane/synth.log; false)
	grep -E "^(cells|registers|area|worst slack)" build/hfc_lane/synth.log
	touch $@

# Lane floorplan plan
build/hfc_lane/done/plan: $(call stamp,hfc_lane/plan,build/hfc_lane/synth.v flow/floorplan.py)
	python3 flow/floorplan.py hfc_lane --netlist build/hfc_lane/synth.v --lef $(CELL_LEFS) --out build/hfc_lane
	touch $@

# Lane floorplan, grid and scan swap
# The results are cleared first, so every later stage is redone
LANE_FLOORPLAN_INPUTS = build/hfc_lane/synth.v build/hfc_lane/floorplan.json build/hfc_lane/floorplan.tcl \
	build/hfc_lane/floorplan.mk flow/hfc_lane/config.mk flow/lane_floorplan.tcl flow/scan_swap.tcl flow/lane_pdn.tcl \
	$(filter-out %_views.sdc,$(wildcard constraints/hfc_lane_*.sdc))
build/hfc_lane/done/floorplan: $(call stamp,hfc_lane/floorplan,$(LANE_FLOORPLAN_INPUTS))
	rm -rf $(LANE_RESULTS) build/hfc_lane/logs build/hfc_lane/reports
	rm -f $(addprefix build/hfc_lane/done/,place cts route final views)
	mkdir -p $(LANE_RESULTS)
	cp build/hfc_lane/synth.v $(LANE_RESULTS)/1_2_yosys.v
	cp constraints/hfc_lane_flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_LAYOUT) do-1_synth
	$(LANE_LAYOUT) do-floorplan
	touch $@

# Lane placement and scan stitching
build/hfc_lane/done/place: $(call stamp,hfc_lane/place,$(LANE_RESULTS)/2_floorplan.odb flow/hfc_lane/config.mk \
	  flow/scan_stitch.tcl flow/place_repair.tcl)
	$(LANE_LAYOUT) do-place
	for stage in 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  DATABASE=$(LANE_RESULTS)/$$stage.odb SDC=constraints/hfc_lane_flow.sdc \
	  $(OPENROAD_EXE) -exit -no_splash flow/report_placement.tcl > build/hfc_lane/$$stage.timing.txt 2>&1; \
	  echo "$$stage: $$(grep -E '^(wns|tns)' build/hfc_lane/$$stage.timing.txt | tr '\n' ' ')"; done
	DATABASE=$(LANE_RESULTS)/3_place.odb DEF=build/hfc_lane/placed.def \
	  $(OPENROAD_EXE) -exit -no_splash flow/write_def.tcl > build/hfc_lane/write_def.log 2>&1
	touch $@

# Lane clock tree
build/hfc_lane/done/cts: $(call stamp,hfc_lane/cts,$(LANE_RESULTS)/3_place.odb flow/hfc_lane/config.mk \
	  flow/pre_cts.tcl flow/post_cts.tcl flow/port_buffers.tcl)
	$(LANE_LAYOUT) do-cts
	touch $@

# Lane routing
build/hfc_lane/done/route: $(call stamp,hfc_lane/route,$(LANE_RESULTS)/4_cts.odb flow/hfc_lane/config.mk)
	$(LANE_LAYOUT) do-route
	touch $@

# Lane final database, DEF, netlist, parasitics and GDS
build/hfc_lane/done/final: $(call stamp,hfc_lane/final,$(LANE_RESULTS)/5_route.odb flow/hfc_lane/config.mk)
	$(LANE_LAYOUT) do-finish
	$(LANE_LAYOUT) do-gds
	for kind in def v gds spef sdc; do cp $(LANE_RESULTS)/6_final.$$kind build/hfc_lane/final.$$kind; done
	touch $@

# Lane views for the top, one corner a session, so that no view takes another corner's delays
LANE_VIEW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
build/hfc_lane/done/views: $(call stamp,hfc_lane/views,$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef \
	  constraints/hfc_lane_views.sdc constraints/hfc_lane_ports.sdc flow/write_abstract.tcl)
	for corner in SS TT FF; do \
	  DESIGN=hfc_lane DATABASE=$(LANE_RESULTS)/6_final.odb SPEF=$(LANE_RESULTS)/6_final.spef CORNER=$$corner \
	  BLOCK_LIBS="$(LANE_VIEW_LIBS)" OUT=build/hfc_lane \
	  $(OPENROAD_EXE) -exit -no_splash flow/write_abstract.tcl > build/hfc_lane/views_$$corner.log 2>&1 \
	  || (tail build/hfc_lane/views_$$corner.log; false) || exit 1; done
	touch $@

# Stand-alone constraints of each mode and corner, with the port budgets worked out on the routed layout
# Arguments: level, flow results, block libraries with CORNER for the corner, hardened blocks, and the
# work folder when it is not build/LEVEL
HANDOFF_MODES = func scan_shift mbist
HANDOFF_CORNERS = SS TT FF
define handoff_sdc
	rm -rf $(or $(5),build/$(1))/sdc
	mkdir -p $(or $(5),build/$(1))/sdc
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do echo $$mode $$corner; done; done | \
	  xargs -P $(NUM_CORES) -L 1 sh -c 'DESIGN=$(1) MODE=$$0 CORNER=$$1 DATABASE=$(2)/6_final.odb SPEF=$(2)/6_final.spef \
	    BLOCK_LIBS="$(3)" BLOCKS="$(4)" OUT=$(or $(5),build/$(1))/sdc/$(1)_$$0_$$1.sdc \
	    $(OPENROAD_EXE) -threads 1 -exit -no_splash flow/handoff_sdc.tcl > $(or $(5),build/$(1))/sdc/$(1)_$$0_$$1.log 2>&1 \
	    || { tail $(or $(5),build/$(1))/sdc/$(1)_$$0_$$1.log; exit 1; }'
	grep -h "port registers" $(or $(5),build/$(1))/sdc/$(1)_*_SS.log
	touch $(or $(5),build/$(1))/done/sdc
endef

HANDOFF_SDC_INPUTS = flow/handoff_sdc.tcl $(filter-out %_flow.sdc %_views.sdc,$(wildcard constraints/$(1)_*.sdc))
build/hfc_lane/done/sdc: $(call stamp,hfc_lane/sdc,$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef \
	  $(call HANDOFF_SDC_INPUTS,hfc_lane))
	$(call handoff_sdc,hfc_lane,$(LANE_RESULTS),$(LANE_VIEW_LIBS))

# Top synthesis, the lanes as black boxes
build/hfc_top/done/synth: $(call stamp,hfc_top/synth,$(RTL_FILES) $(filter-out %_views.sdc,$(wildcard constraints/hfc_top_*.sdc)) \
	  tools/synth.tcl)
	mkdir -p build/hfc_top/done
	SYNTH_TOP=hfc_top SYNTH_OUT=build/hfc_top SYNTH_SDC=constraints/hfc_top_flow.sdc \
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_BLACKBOXES="hfc_lane" SYNTH_PARAMETERS="URI_BANKS=$(URI_BANKS)" \
	SYNTH_MACROS="$(if $(filter 8,$(URI_BANKS)),fakeram7_128x64,fakeram_256x64)" \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIS) > build/hfc_top/synth.log 2>&1 || (tail -20 build/hfc_top/synth.log; false)
	grep -E "^(cells|registers|area|worst slack)" build/hfc_top/synth.log
	touch $@

# Top floorplan plan
build/hfc_top/done/plan: $(call stamp,hfc_top/plan,build/hfc_top/synth.v build/hfc_lane/floorplan.json flow/floorplan.py)
	python3 flow/floorplan.py hfc_top --netlist build/hfc_top/synth.v --lef $(CELL_LEFS) \
	  --lane-plan build/hfc_lane/floorplan.json --out build/hfc_top
	touch $@

# Top floorplan, grid and scan swap, on the routed lane's views
# The results are cleared first, so every later stage is redone
LANE_VIEWS = build/hfc_lane/hfc_lane.lef build/hfc_lane/hfc_lane_SS.lib build/hfc_lane/hfc_lane_TT.lib \
	build/hfc_lane/hfc_lane_FF.lib
TOP_FLOORPLAN_INPUTS = build/hfc_top/synth.v build/hfc_top/floorplan.json build/hfc_top/floorplan.tcl \
	build/hfc_top/floorplan.mk flow/hfc_top/config.mk flow/top_floorplan.tcl flow/scan_swap.tcl flow/top_pdn.tcl \
	$(filter-out %_views.sdc,$(wildcard constraints/hfc_top_*.sdc)) $(LANE_VIEWS)
build/hfc_top/done/floorplan: $(call stamp,hfc_top/floorplan,$(TOP_FLOORPLAN_INPUTS))
	rm -rf $(TOP_RESULTS) build/hfc_top/logs build/hfc_top/reports
	rm -f $(addprefix build/hfc_top/done/,place cts route final views)
	mkdir -p $(TOP_RESULTS)
	cp build/hfc_top/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/hfc_top_flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_LAYOUT) do-1_synth
	$(TOP_LAYOUT) do-floorplan
	touch $@

# Top placement and scan stitching
build/hfc_top/done/place: $(call stamp,hfc_top/place,$(TOP_RESULTS)/2_floorplan.odb flow/hfc_top/config.mk \
	  flow/scan_stitch.tcl flow/place_repair.tcl)
	$(TOP_LAYOUT) do-place
	for stage in 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  DATABASE=$(TOP_RESULTS)/$$stage.odb SDC=constraints/hfc_top_flow.sdc BLOCK_LIBS=build/hfc_lane/hfc_lane_SS.lib \
	  $(OPENROAD_EXE) -exit -no_splash flow/report_placement.tcl > build/hfc_top/$$stage.timing.txt 2>&1; \
	  echo "$$stage: $$(grep -E '^(wns|tns)' build/hfc_top/$$stage.timing.txt | tr '\n' ' ')"; done
	DATABASE=$(TOP_RESULTS)/3_place.odb DEF=build/hfc_top/placed.def \
	  $(OPENROAD_EXE) -exit -no_splash flow/write_def.tcl > build/hfc_top/write_def.log 2>&1
	touch $@

# Top clock tree
build/hfc_top/done/cts: $(call stamp,hfc_top/cts,$(TOP_RESULTS)/3_place.odb flow/hfc_top/config.mk \
	  flow/pre_cts.tcl flow/post_cts.tcl flow/port_buffers.tcl)
	$(TOP_LAYOUT) do-cts
	touch $@

# Top routing
build/hfc_top/done/route: $(call stamp,hfc_top/route,$(TOP_RESULTS)/4_cts.odb flow/hfc_top/config.mk)
	$(TOP_LAYOUT) do-route
	touch $@

# Top final database and GDS, with the lane's GDS merged in
build/hfc_top/done/final: $(call stamp,hfc_top/final,$(TOP_RESULTS)/5_route.odb flow/hfc_top/config.mk \
	  flow/top_layer_rc.tcl build/hfc_lane/final.gds)
	$(TOP_LAYOUT) do-finish
	$(TOP_LAYOUT) do-gds
	for kind in def v gds spef sdc; do cp $(TOP_RESULTS)/6_final.$$kind build/hfc_top/final.$$kind; done
	touch $@

# Top views for the chip, one corner a session, on the lanes' views of the same corner
TOP_VIEW_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib build/hfc_lane/hfc_lane_CORNER.lib
build/hfc_top/done/views: $(call stamp,hfc_top/views,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	  constraints/hfc_top_views.sdc constraints/hfc_top_ports.sdc flow/write_abstract.tcl $(LANE_VIEWS))
	for corner in SS TT FF; do \
	  DESIGN=hfc_top DATABASE=$(TOP_RESULTS)/6_final.odb SPEF=$(TOP_RESULTS)/6_final.spef CORNER=$$corner \
	  BLOCK_LIBS="$(TOP_VIEW_LIBS)" OUT=build/hfc_top \
	  $(OPENROAD_EXE) -exit -no_splash flow/write_abstract.tcl > build/hfc_top/views_$$corner.log 2>&1 \
	  || (tail build/hfc_top/views_$$corner.log; false) || exit 1; done
	touch $@

build/hfc_top/done/sdc: $(call stamp,hfc_top/sdc,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	  $(call HANDOFF_SDC_INPUTS,hfc_top) $(LANE_VIEWS))
	$(call handoff_sdc,hfc_top,$(TOP_RESULTS),$(TOP_VIEW_LIBS),hfc_lane)

# Placed DEF and netlist, for the early checks and the equivalence check
build/hfc_lane/placed.def: build/hfc_lane/done/place
build/hfc_top/placed.def: build/hfc_top/done/place

# Early checks of the placed lane
early-lane: place-lane
	python3 scripts/check_floorplan.py --level hfc_lane
	signoff run signoff/hfc_lane.toml --early build/hfc_lane/placed.def

# Hand-off views of each level, with constraints that source nothing
HANDOFF = build/handoff
handoff: top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/hfc_lane $(HANDOFF)/hfc_top
	cp build/hfc_lane/final.gds build/hfc_lane/final.v build/hfc_lane/final.spef build/hfc_lane/final.def \
	  build/hfc_lane/hfc_lane.lef build/hfc_lane/hfc_lane_SS.lib build/hfc_lane/hfc_lane_TT.lib \
	  build/hfc_lane/hfc_lane_FF.lib build/hfc_lane/sdc/*.sdc $(HANDOFF)/hfc_lane/
	cp build/hfc_top/final.gds build/hfc_top/final.v build/hfc_top/final.spef build/hfc_top/final.def \
	  build/hfc_top/hfc_top.lef build/hfc_top/hfc_top_SS.lib build/hfc_top/hfc_top_TT.lib \
	  build/hfc_top/hfc_top_FF.lib build/hfc_top/sdc/*.sdc $(HANDOFF)/hfc_top/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF)"

