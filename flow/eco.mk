# IR ECO of both routed levels
#
# Each level's routed database stays as the flow built it. The ECO reads a copy, writes its own routed
# database under build/LEVEL_eco, and the flow's final stage and views are run on that folder.

LANE_ECO = build/hfc_lane_eco
TOP_ECO = build/hfc_top_eco
LANE_ECO_RESULTS = $(LANE_ECO)/results/asap7/hfc_lane/base
TOP_ECO_RESULTS = $(TOP_ECO)/results/asap7/hfc_top/base
ECO_LIBS = $(PLATFORM_DIR)/lib/NLDM

.PHONY: lane-eco top-eco ir-eco

lane-eco: lane
	for stage in eco final views sdc; do $(STAGE) $(LANE_ECO)/done/$$stage || exit 1; done
top-eco: top lane-eco
	for stage in eco repair final views sdc; do $(STAGE) $(TOP_ECO)/done/$$stage || exit 1; done
ir-eco: top-eco

# Lane straps, vias and clock buffer moves on the routed lane
$(LANE_ECO)/done/eco: $(call stamp,hfc_lane_eco/eco,$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.sdc \
	  flow/ir_eco.tcl flow/eco.mk)
	rm -rf $(LANE_ECO)
	mkdir -p $(LANE_ECO)/done $(LANE_ECO_RESULTS) $(LANE_ECO)/reports
	cp build/hfc_lane/floorplan.mk $(LANE_ECO)/
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/5_route.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LIBS="$(ECO_LIBS)/fakeram_256x128.lib $(ECO_LIBS)/fakeram_256x64.lib" \
	DATABASE=$(LANE_RESULTS)/6_final.odb SDC=$(LANE_RESULTS)/6_final.sdc MAX_ROUTING_LAYER=M6 MOVE_CLOCK_BUFFERS=1 \
	REPORT_DIR=$(LANE_ECO)/reports OUT_DB=$(LANE_ECO_RESULTS)/5_route.odb \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit -no_splash flow/ir_eco.tcl > $(LANE_ECO)/eco.log 2>&1 \
	  || (tail -20 $(LANE_ECO)/eco.log; false)
	@grep -E "^(before|after) the ECO|strap pair|clock buffers|nets routed|signal nets|added supply" $(LANE_ECO)/eco.log
	touch $@

# Lane final database, DEF, netlist, parasitics and GDS after the ECO, by the flow's own final stage
$(LANE_ECO)/done/final: $(call stamp,hfc_lane_eco/final,$(LANE_ECO_RESULTS)/5_route.odb flow/hfc_lane/config.mk)
	$(LANE_LAYOUT) WORK_HOME=$(LANE_ECO) do-finish
	$(LANE_LAYOUT) WORK_HOME=$(LANE_ECO) do-gds
	for kind in def v gds spef sdc; do cp $(LANE_ECO_RESULTS)/6_final.$$kind $(LANE_ECO)/final.$$kind; done
	touch $@

# Lane views after the ECO, one corner a session
$(LANE_ECO)/done/views: $(call stamp,hfc_lane_eco/views,$(LANE_ECO_RESULTS)/6_final.odb \
	  $(LANE_ECO_RESULTS)/6_final.spef constraints/hfc_lane_views.sdc constraints/hfc_lane_ports.sdc \
	  flow/write_abstract.tcl)
	for corner in SS TT FF; do \
	  DESIGN=hfc_lane DATABASE=$(LANE_ECO_RESULTS)/6_final.odb SPEF=$(LANE_ECO_RESULTS)/6_final.spef CORNER=$$corner \
	  BLOCK_LIBS="$(LANE_VIEW_LIBS)" OUT=$(LANE_ECO) \
	  $(OPENROAD_EXE) -exit -no_splash flow/write_abstract.tcl > $(LANE_ECO)/views_$$corner.log 2>&1 \
	  || (tail $(LANE_ECO)/views_$$corner.log; false) || exit 1; done
	touch $@

# Top straps and vias on the routed top, timed with the lane's views after its ECO. The top's database holds
# the lane's abstract from before the ECO, which the ECO must leave as it was. The top keeps its clock tree,
# because its worst drop lies at the lanes' pins, and buffer moves there opened 51 ps of skew inside a bank's
# gated clock, which broke hold at FF.
LANE_ECO_VIEWS = $(LANE_ECO)/hfc_lane.lef $(LANE_ECO)/hfc_lane_SS.lib $(LANE_ECO)/hfc_lane_TT.lib \
	$(LANE_ECO)/hfc_lane_FF.lib
$(TOP_ECO)/done/eco: $(call stamp,hfc_top_eco/eco,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc \
	  flow/ir_eco.tcl flow/eco.mk $(LANE_ECO_VIEWS))
	cmp build/hfc_lane/hfc_lane.lef $(LANE_ECO)/hfc_lane.lef || \
	  (echo "the lane's abstract changed in its ECO, so the top must be built again from its floorplan"; false)
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)/done $(TOP_ECO_RESULTS) $(TOP_ECO)/reports
	cp build/hfc_top/floorplan.mk $(TOP_ECO)/
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LIBS="$(ECO_LIBS)/fakeram_256x64.lib $(LANE_ECO)/hfc_lane_SS.lib" \
	DATABASE=$(TOP_RESULTS)/6_final.odb SDC=$(TOP_RESULTS)/6_final.sdc MAX_ROUTING_LAYER=M7 MOVE_CLOCK_BUFFERS=0 \
	REPORT_DIR=$(TOP_ECO)/reports OUT_DB=$(TOP_ECO)/straps.odb \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit -no_splash flow/ir_eco.tcl > $(TOP_ECO)/eco.log 2>&1 \
	  || (tail -20 $(TOP_ECO)/eco.log; false)
	@grep -E "^(before|after) the ECO|strap|clock buffers|nets routed|signal nets|added supply" $(TOP_ECO)/eco.log
	touch $@

# Top timing repair after the straps, on the lane's views after its ECO. The lane's ECO makes its clock about
# 10 ps later, which the top's tree, balanced to the lane before the ECO, doesn't allow for, and new straps
# beside long port wires add to their load. The hold margin covers the 4 ps by which sign-off read the worst
# lane pin below the ECO's own extraction.
$(TOP_ECO)/done/repair: $(call stamp,hfc_top_eco/repair,$(TOP_ECO)/straps.odb $(TOP_RESULTS)/6_final.sdc \
	  flow/eco_repair.tcl flow/eco.mk $(LANE_ECO_VIEWS))
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LIBS="$(ECO_LIBS)/fakeram_256x64.lib $(LANE_ECO)/hfc_lane_CORNER.lib" \
	DATABASE=$(TOP_ECO)/straps.odb SDC=$(TOP_RESULTS)/6_final.sdc MAX_ROUTING_LAYER=M7 HOLD_MARGIN=10 \
	REPORT_DIR=$(TOP_ECO)/reports OUT_DB=$(TOP_ECO_RESULTS)/5_route.odb \
	  $(OPENROAD_EXE) -threads $(NUM_CORES) -exit -no_splash flow/eco_repair.tcl > $(TOP_ECO)/repair.log 2>&1 \
	  || (tail -20 $(TOP_ECO)/repair.log; false)
	@grep -E "the repair:|hold margin|slew limit|inserted|sized up" $(TOP_ECO)/repair.log
	touch $@

# Top final database and GDS after the ECO, with the lane's GDS and views from after its ECO
TOP_ECO_LAYOUT = $(TOP_LAYOUT) WORK_HOME=$(TOP_ECO) LANE_FOLDER=$(LANE_ECO)
$(TOP_ECO)/done/final: $(call stamp,hfc_top_eco/final,$(TOP_ECO_RESULTS)/5_route.odb flow/hfc_top/config.mk \
	  flow/top_layer_rc.tcl $(LANE_ECO)/final.gds $(LANE_ECO_VIEWS))
	$(TOP_ECO_LAYOUT) do-finish
	$(TOP_ECO_LAYOUT) do-gds
	for kind in def v gds spef sdc; do cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_ECO)/final.$$kind; done
	touch $@

# Top views after the ECO, on the lane's views after its ECO
$(TOP_ECO)/done/views: $(call stamp,hfc_top_eco/views,$(TOP_ECO_RESULTS)/6_final.odb \
	  $(TOP_ECO_RESULTS)/6_final.spef constraints/hfc_top_views.sdc constraints/hfc_top_ports.sdc \
	  flow/write_abstract.tcl $(LANE_ECO_VIEWS))
	for corner in SS TT FF; do \
	  DESIGN=hfc_top DATABASE=$(TOP_ECO_RESULTS)/6_final.odb SPEF=$(TOP_ECO_RESULTS)/6_final.spef CORNER=$$corner \
	  BLOCK_LIBS="$(ECO_LIBS)/fakeram_256x64.lib $(LANE_ECO)/hfc_lane_CORNER.lib" OUT=$(TOP_ECO) \
	  $(OPENROAD_EXE) -exit -no_splash flow/write_abstract.tcl > $(TOP_ECO)/views_$$corner.log 2>&1 \
	  || (tail $(TOP_ECO)/views_$$corner.log; false) || exit 1; done
	touch $@

# Stand-alone constraints of both levels after the ECO, with the port budgets worked out on its clock tree
$(LANE_ECO)/done/sdc: $(call stamp,hfc_lane_eco/sdc,$(LANE_ECO_RESULTS)/6_final.odb $(LANE_ECO_RESULTS)/6_final.spef \
	  $(call HANDOFF_SDC_INPUTS,hfc_lane))
	$(call handoff_sdc,hfc_lane,$(LANE_ECO_RESULTS),$(LANE_VIEW_LIBS),,$(LANE_ECO))
$(TOP_ECO)/done/sdc: $(call stamp,hfc_top_eco/sdc,$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef \
	  $(call HANDOFF_SDC_INPUTS,hfc_top) $(LANE_ECO_VIEWS))
	$(call handoff_sdc,hfc_top,$(TOP_ECO_RESULTS),$(ECO_LIBS)/fakeram_256x64.lib $(LANE_ECO)/hfc_lane_CORNER.lib,hfc_lane,$(TOP_ECO))

# Flat timing of the top and its lanes after the ECO, on the ECO runs' netlists and extraction where they
# have written them, else on the ECO's own final netlists and extraction
define eco_timing_inputs
ECO_$(1)_SIGNOFF = $$(wildcard build/signoff/$(2)/layout/final.v build/signoff/$(2)/parasitics/SS.spef \
	build/signoff/$(2)/parasitics/FF.spef)
ECO_$(1)_NETLIST = $$(if $$(word 3,$$(ECO_$(1)_SIGNOFF)),build/signoff/$(2)/layout/final.v,$(3)/final.v)
ECO_$(1)_SPEF = $$(if $$(word 3,$$(ECO_$(1)_SIGNOFF)),build/signoff/$(2)/parasitics/{corner}.spef,$(3)/final.spef)
endef
$(eval $(call eco_timing_inputs,LANE,hfc_lane_ireco,$(LANE_ECO)))
$(eval $(call eco_timing_inputs,TOP,hfc_top_ireco,$(TOP_ECO)))

.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) --no-print-directory -f Makefile flat-timing FLAT_TIMING=build/flat_timing_eco \
	  TIMING_LANE_NETLIST=$(ECO_LANE_NETLIST) TIMING_TOP_NETLIST=$(ECO_TOP_NETLIST) \
	  TIMING_LANE_SPEF='$(ECO_LANE_SPEF)' TIMING_TOP_SPEF='$(ECO_TOP_SPEF)'

# Hand-off views after the ECO, beside the routed levels' own, with the drop maps from before and after it
.PHONY: handoff-eco
handoff-eco: handoff ir-eco
	for level in hfc_lane hfc_top; do \
	  mkdir -p $(HANDOFF)/$${level}_eco && \
	  cp build/$${level}_eco/final.gds build/$${level}_eco/final.v build/$${level}_eco/final.spef \
	    build/$${level}_eco/final.def build/$${level}_eco/$$level.lef build/$${level}_eco/$${level}_SS.lib \
	    build/$${level}_eco/$${level}_TT.lib build/$${level}_eco/$${level}_FF.lib build/$${level}_eco/sdc/*.sdc \
	    $(HANDOFF)/$${level}_eco/ || exit 1; done
	mkdir -p $(HANDOFF)/ir_maps
	cp doc/images/hfc_*_virus_*_before.png doc/images/hfc_*_virus_*_after.png $(HANDOFF)/ir_maps/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views after the IR ECO in $(HANDOFF)"

# The stand-alone constraints after the ECO, read as the hand-off's own
.PHONY: check-handoff-eco
check-handoff-eco:
	$(PYTHON) tests/handoff/check_sdc.py --folder $(HANDOFF)/hfc_lane_eco --level hfc_lane --jobs $(NUM_CORES) \
	  --out build/handoff_check/hfc_lane_eco
	$(PYTHON) tests/handoff/check_sdc.py --folder $(HANDOFF)/hfc_top_eco --level hfc_top --jobs $(NUM_CORES) \
	  --out build/handoff_check/hfc_top_eco --block-lib $(HANDOFF)/hfc_lane_eco/hfc_lane_CORNER.lib
