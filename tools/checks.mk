# Simulation checks

PYTHON ?= python3
CHECKS_OUT ?= build/checks
CHECKS_SIM_THREADS ?= 2
CHECK_TIMEOUT ?= 900
SIMULATE = timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECKS_SIM_THREADS) --build-threads $(CHECKS_SIM_THREADS)
SRAM_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

.PHONY: scan-shift-lane scan-shift-top fourstate fourstate-netlist fourstate-final

# Make kit cell models for every threshold voltage
# The kit models only the RVT cells, so the LVT and SLVT ones are renamed copies, and the shared
# UDPs go in a file of their own, because each may be defined once
CELL_SOURCES = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(CHECKS_OUT)/cells/cells.f

$(CELL_MODELS):
	rm -rf $(CHECKS_OUT)/cells
	mkdir -p $(CHECKS_OUT)/cells
	{ echo '`timescale 1ns/10ps'; awk '/^primitive/{keep=1} keep{print} /^endprimitive/{keep=0}' \
	  $(CELL_SOURCES)/asap7sc7p5t_INVBUF_RVT_TT_201020.v; } > $(CHECKS_OUT)/cells/primitives.v
	for file in $(CELL_SOURCES)/asap7sc7p5t_*.v; do for vt in R L SL; do \
	  awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' $$file \
	  | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(CHECKS_OUT)/cells/$${vt}_$$(basename $$file); done; done
	ls $(CHECKS_OUT)/cells/primitives.v $(CHECKS_OUT)/cells/*_asap7sc7p5t_*.v > $@

# Shift a pattern through every chain of a netlist
# Arguments: level, netlists, output folder, simulator options, clock of each chain
SCAN_LANE_NETLIST ?= build/hfc_lane/final.v
SCAN_TOP_NETLIST ?= build/hfc_top/final.v $(SCAN_LANE_NETLIST)
SCAN_LANE_CLOCKS ?= 0-7=clk
SCAN_TOP_CLOCKS ?= 0-38=clk 39=reg_clk
SCAN_LANE_OUT ?= $(CHECKS_OUT)/scan-lane
SCAN_TOP_OUT ?= $(CHECKS_OUT)/scan-top

define scan_shift
	rm -rf $(3)
	mkdir -p $(3)
	$(PYTHON) scripts/scan_chains.py --top $(1) --netlist $(2) --clocks $(5) --header $(3)/chains.svh > $(3)/trace.log; \
	  trace=$$?; cat $(3)/trace.log; [ -f $(3)/chains.svh ] || exit 1; \
	  $(SIMULATE) -nospecify $(4) -I $(3) -f $(CELL_MODELS) $(SRAM_MODELS) $(2) tests/scan/scan_shift_tb.sv \
	    --top scan_shift_tb > $(3)/shift.log 2>&1; shift=$$?; cat $(3)/shift.log; \
	  [ $$shift -ne 124 ] || echo "FAIL simulation timed out after $(CHECK_TIMEOUT) s"; \
	  grep -q '^SCAN SHIFT PASS' $(3)/shift.log && [ $$trace -eq 0 ] && [ $$shift -eq 0 ]
endef

scan-shift-lane: $(CELL_MODELS)
	$(call scan_shift,hfc_lane,$(SCAN_LANE_NETLIST),$(SCAN_LANE_OUT),,$(SCAN_LANE_CLOCKS))

scan-shift-top: $(CELL_MODELS)
	$(call scan_shift,hfc_top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_OUT),-DHFC_TOP,$(SCAN_TOP_CLOCKS))

# Run four-state from the minimum resets
# Arguments: sources, output folder, plusargs
FOURSTATE_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FOURSTATE_NETLISTS ?= build/hfc_top/synth.v build/hfc_lane/synth.v
FOURSTATE_FINAL ?= build/hfc_top/final.v build/hfc_lane/final.v
FOURSTATE_OUT ?= $(CHECKS_OUT)/fourstate

define fourstate_run
	rm -rf $(2)
	mkdir -p $(2)
	@for file in $(filter-out -% +%,$(1)); do [ -f $$file ] || { echo "FAIL input: $$file is missing"; exit 1; }; done
	$(SIMULATE) $(1) tests/fourstate/fourstate_tb.sv --top fourstate_tb $(3) > $(2)/run.log 2>&1; \
	  status=$$?; cat $(2)/run.log; [ $$status -ne 124 ] || echo "FAIL simulation timed out after $(CHECK_TIMEOUT) s"; grep -q '^FOURSTATE PASS' $(2)/run.log && [ $$status -eq 0 ]
endef

fourstate:
	$(call fourstate_run,$(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv $(FOURSTATE_FILES),$(FOURSTATE_OUT)/rtl,)

fourstate-netlist: $(CELL_MODELS)
	$(call fourstate_run,-nospecify -f $(CELL_MODELS) $(SRAM_MODELS) $(FOURSTATE_NETLISTS),$(FOURSTATE_OUT)/netlist,)

# The stitched chains end on functional flops, so scan_out is data here
fourstate-final: $(CELL_MODELS)
	$(call fourstate_run,-nospecify -f $(CELL_MODELS) $(SRAM_MODELS) $(FOURSTATE_FINAL),$(FOURSTATE_OUT)/final,\
	  +scan_stitched)
