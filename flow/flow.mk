# Synthesis, floorplan and placement

NUM_CORES ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
URI_BANKS ?= 4

# Stock flow, one call a stage, each from the database of the stage before
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
LANE_LAYOUT = $(LAYOUT) DESIGN_CONFIG=flow/hfc_lane/config.mk
TOP_LAYOUT = $(LAYOUT) DESIGN_CONFIG=flow/hfc_top/config.mk
LANE_RESULTS = build/hfc_lane/results/asap7/hfc_lane/base
TOP_RESULTS = build/hfc_top/results/asap7/hfc_top/base

.PHONY: synth-lane synth-top floorplan-lane floorplan-top place-lane place-top early-lane abstract-lane

# Synthesis
synth-lane: build/hfc_lane/synth.v
synth-top: build/hfc_top/synth.v

build/hfc_lane/synth.v: $(RTL_FILES) $(wildcard constraints/hfc_lane_*.sdc) tools/synth.tcl
	mkdir -p build/hfc_lane
	SYNTH_TOP=hfc_lane SYNTH_OUT=build/hfc_lane SYNTH_SDC=constraints/hfc_lane_flow.sdc \
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_BLACKBOXES="" SYNTH_PARAMETERS="" \
	SYNTH_MACROS="fakeram_256x128 fakeram_256x64" PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIS) > build/hfc_lane/synth.log 2>&1 || (tail -20 build/hfc_lane/synth.log; false)
	grep -E "^(cells|registers|area|worst slack)" build/hfc_lane/synth.log

build/hfc_top/synth.v: $(RTL_FILES) $(wildcard constraints/hfc_top_*.sdc) tools/synth.tcl
	mkdir -p build/hfc_top
	SYNTH_TOP=hfc_top SYNTH_OUT=build/hfc_top SYNTH_SDC=constraints/hfc_top_flow.sdc \
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_BLACKBOXES="hfc_lane" SYNTH_PARAMETERS="URI_BANKS=$(URI_BANKS)" \
	SYNTH_MACROS="$(if $(filter 8,$(URI_BANKS)),fakeram7_128x64,fakeram_256x64)" \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIS) > build/hfc_top/synth.log 2>&1 || (tail -20 build/hfc_top/synth.log; false)
	grep -E "^(cells|registers|area|worst slack)" build/hfc_top/synth.log

# Floorplan plans
build/hfc_lane/floorplan.json: build/hfc_lane/synth.v flow/floorplan.py
	python3 flow/floorplan.py hfc_lane --netlist $< --lef $(CELL_LEFS) --out build/hfc_lane

build/hfc_top/floorplan.json: build/hfc_top/synth.v build/hfc_lane/floorplan.json flow/floorplan.py
	python3 flow/floorplan.py hfc_top --netlist $< --lef $(CELL_LEFS) \
	  --lane-plan build/hfc_lane/floorplan.json --out build/hfc_top

# Lane layout
$(LANE_RESULTS)/1_synth.odb: build/hfc_lane/synth.v $(wildcard constraints/hfc_lane_*.sdc)
	mkdir -p $(LANE_RESULTS)
	cp build/hfc_lane/synth.v $(LANE_RESULTS)/1_2_yosys.v
	cp constraints/hfc_lane_flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_LAYOUT) do-1_synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb build/hfc_lane/floorplan.json flow/hfc_lane/config.mk \
	  flow/lane_floorplan.tcl flow/scan_swap.tcl flow/lane_pdn.tcl
	$(LANE_LAYOUT) do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/place_repair.tcl
	$(LANE_LAYOUT) do-place
	for stage in 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  DATABASE=$(LANE_RESULTS)/$$stage.odb SDC=constraints/hfc_lane_flow.sdc \
	  $(OPENROAD_EXE) -exit -no_splash flow/report_placement.tcl > build/hfc_lane/$$stage.timing.txt 2>&1; \
	  echo "$$stage: $$(grep -E '^(wns|tns)' build/hfc_lane/$$stage.timing.txt | tr '\n' ' ')"; done

# Placed lane as DEF and netlist, for the early checks and the equivalence check
build/hfc_lane/placed.def: $(LANE_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(OPENROAD_EXE) -exit -no_splash flow/write_def.tcl > build/hfc_lane/write_def.log 2>&1

floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb
place-lane: build/hfc_lane/placed.def

# Lane abstract from the placed lane, one corner a session
abstract-lane: build/hfc_lane/abstract/hfc_lane.lef

build/hfc_lane/abstract/hfc_lane.lef: $(LANE_RESULTS)/3_place.odb constraints/hfc_lane_views.sdc
	mkdir -p build/hfc_lane/abstract
	for corner in slow fast; do \
	  DATABASE=$< CORNER=$$corner OUT=build/hfc_lane/abstract $(OPENROAD_EXE) -exit -no_splash flow/write_abstract.tcl \
	    > build/hfc_lane/abstract/$$corner.log 2>&1 || (tail build/hfc_lane/abstract/$$corner.log; false); done

# Top layout
$(TOP_RESULTS)/1_synth.odb: build/hfc_top/synth.v build/hfc_lane/abstract/hfc_lane.lef $(wildcard constraints/hfc_top_*.sdc)
	mkdir -p $(TOP_RESULTS)
	cp build/hfc_top/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/hfc_top_flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_LAYOUT) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb build/hfc_top/floorplan.json flow/hfc_top/config.mk \
	  flow/top_floorplan.tcl flow/scan_swap.tcl flow/top_pdn.tcl
	$(TOP_LAYOUT) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/place_repair.tcl
	$(TOP_LAYOUT) do-place
	for stage in 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  DATABASE=$(TOP_RESULTS)/$$stage.odb SDC=constraints/hfc_top_flow.sdc BLOCK_LIBS=build/hfc_lane/abstract/hfc_lane_slow.lib \
	  $(OPENROAD_EXE) -exit -no_splash flow/report_placement.tcl > build/hfc_top/$$stage.timing.txt 2>&1; \
	  echo "$$stage: $$(grep -E '^(wns|tns)' build/hfc_top/$$stage.timing.txt | tr '\n' ' ')"; done

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: build/hfc_top/placed.def

# Placed top as DEF and netlist
build/hfc_top/placed.def: $(TOP_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(OPENROAD_EXE) -exit -no_splash flow/write_def.tcl > build/hfc_top/write_def.log 2>&1

# Early checks of the placed lane
early-lane: build/hfc_lane/placed.def
	python3 scripts/check_floorplan.py --level hfc_lane
	signoff run signoff/hfc_lane.toml --early build/hfc_lane/placed.def
