# Tools of the flow

empty :=
space := $(empty) $(empty)
comma := ,

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# Layout
export OPENROAD_EXE := $(shell command -v laypnr)

# Equivalence of the placed lane with its RTL, scan held off and its outputs left out
# It is proved in two steps, the synthesized netlist against the RTL and the placed netlist against the
# synthesized one, because one search from the RTL to the placed netlist ran out of time
EQUIVALENCE_LANE = build/hfc_lane/equivalence
EQUIVALENCE_LIBS = $(foreach vt,R L SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
EQUIVALENCE_COMMON = "liberty_files: ['$(subst $(space),'$(comma)$(space)',$(strip $(EQUIVALENCE_LIBS)))']" \
	"verilog_design1_top: hfc_lane" "verilog_design2_top: hfc_lane" "clock: [clk]" "ignored_cells: ['TAPCELL*']" \
	"threads: $(NUM_CORES)" "budget_wall_s: 900"

# The RTL reads past some arrays' ends, which the reference keeps as x, so an x may take any value
EQUIVALENCE_SYNTHESIS = $(EQUIVALENCE_COMMON) \
	"input_paths:" "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/synth.v', 'in/reference.v.boxes']" \
	"mode: replace" "golden_x: dont_care" "coarse_cells: true" "hints: ['in/stages']" "report_json: synthesis.json"

# Pair registers by name, since layout only sizes, buffers and adds scan muxes, and leave glitches to timing
EQUIVALENCE_LAYOUT = $(EQUIVALENCE_COMMON) \
	"input_paths:" "  - ['in/synth.v']" "  - ['in/placed.v']" \
	"registers: paired" "constants: {scan_en: 0}" "control_rule: off" "report_json: layout.json"

.PHONY: equivalence-lane
equivalence-lane: place-lane
	rm -rf $(EQUIVALENCE_LANE)
	mkdir -p $(EQUIVALENCE_LANE)/in
	gatesyn ref --top hfc_lane $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_LANE)/in/reference.findings -o $(EQUIVALENCE_LANE)/in/reference.v $(RTL_FILES) \
	  > $(EQUIVALENCE_LANE)/reference.log 2>&1 || (tail $(EQUIVALENCE_LANE)/reference.log; false)
	python3 flow/remove_port.py build/hfc_lane/synth.v scan_out $(EQUIVALENCE_LANE)/in/synth.v
	python3 flow/remove_port.py build/hfc_lane/placed.v scan_out $(EQUIVALENCE_LANE)/in/placed.v
	cp -r build/hfc_lane/stages $(EQUIVALENCE_LANE)/in/stages
	printf '%s\n' $(EQUIVALENCE_SYNTHESIS) > $(EQUIVALENCE_LANE)/synthesis.yaml
	printf '%s\n' $(EQUIVALENCE_LAYOUT) > $(EQUIVALENCE_LANE)/layout.yaml
	cd $$(realpath $(EQUIVALENCE_LANE)) && for step in synthesis layout; do \
	  eqcheck --config $$step.yaml > $$step.log 2>&1; status=$$?; grep Verdict $$step.log | tail -1; \
	  [ $$status -eq 0 ] || exit $$status; done
