# Linseyan-HFC build

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 4
export TMPDIR ?= /tmp

-include tools/tools.mk
-include tools/checks.mk
-include tools/timing.mk
-include flow/flow.mk
-include flow/eco.mk

.PHONY: all test ci ci-steps ci-beside-steps vectors model-test bench unit docs clean-signoff signoff signoff-steps \
	check-layout check-layout-lane check-layout-top scan-shift checks checks-selftest ir-maps congestion-maps \
	check-handoff signoff-lane-ireco-before signoff-top-ireco-before signoff-lane-ireco signoff-top-ireco

all: place-lane place-top

# Continuous integration
test ci:
	scripts/run_ci.sh

# The bench, coverage and mutants run beside the layout steps, on threads of their own
CI_BENCH_CORES ?= 8
ci-steps:
	@echo model unit docs place-lane floorplan-check floorplan-selftest equivalence-lane early-lane early-top

ci-beside-steps:
	@echo lock-design-bench

ci-lock-design-bench:
	signoff run signoff/hfc_top.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-top-bench \
	  -j $(CI_BENCH_CORES)

ci-model:
	$(PYTHON) model/test_model.py

ci-unit:
	tests/unit/parser/run.sh
	tests/unit/lane/run.sh
	tests/unit/top/run.sh

ci-docs:
	$(PYTHON) scripts/check_docs.py doc
	! $(PYTHON) scripts/check_docs.py tests/cases/docs

ci-place-lane: place-lane

ci-floorplan-check: place-lane
	$(PYTHON) scripts/check_floorplan.py --level hfc_lane --def build/hfc_lane/placed.def

ci-floorplan-selftest:
	tests/floorplan/run.sh

ci-equivalence-lane: equivalence-lane

ci-early-lane: place-lane
	signoff run signoff/hfc_lane.toml --early build/hfc_lane/placed.def --out build/ci/early-lane

ci-early-top: synth-top
	signoff run signoff/hfc_top.toml --early build/hfc_top/synth.v --out build/ci/early-top

# Bench vectors from the reference model
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# Sign-off runs of the function group
bench:
	signoff run signoff/hfc_top.toml --only lock,design,bench --out build/signoff/bench-top

# Layout pictures for the documents, routed levels with the power layers hidden
PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit flow/picture.tcl
pictures: top
	mkdir -p doc/images
	DEF=build/hfc_lane/final.def IMAGE=doc/images/hfc_lane_routed.png RESOLUTION=0.15 \
	  $(PICTURE) > build/picture_lane.log 2>&1
	BLOCK_LEFS=build/hfc_lane/hfc_lane.lef DEF=build/hfc_top/final.def IMAGE=doc/images/hfc_top_routed.png \
	  RESOLUTION=0.3 $(PICTURE) > build/picture_top.log 2>&1
	BLOCK_LEFS=build/hfc_lane/hfc_lane.lef DEF=build/hfc_top/final.def IMAGE=doc/images/hfc_top_small.png \
	  RESOLUTION=0.8 $(PICTURE) > build/picture_top_small.log 2>&1

# Global route congestion maps of both levels
congestion-maps:
	mkdir -p build/maps
	for level in hfc_lane hfc_top; do \
	  $(PYTHON) scripts/congestion_map.py build/$$level/reports/asap7/$$level/base/congestion.rpt \
	    --def build/$$level/final.def --out build/maps/$${level}_congestion.png || exit 1; done

# Project checks of the routed levels
check-layout: check-layout-lane check-layout-top

check-layout-lane:
	$(PYTHON) scripts/check_layout.py --level hfc_lane --def build/hfc_lane/final.def

check-layout-top:
	$(PYTHON) scripts/check_layout.py --level hfc_top --def build/hfc_top/final.def --lane-def build/hfc_lane/final.def

scan-shift: scan-shift-lane scan-shift-top

# Load every hand-off SDC on its level's netlist and parasitics, with nothing sourced
check-handoff:
	$(PYTHON) tests/handoff/check_sdc.py --folder $(HANDOFF)/hfc_lane --jobs $(NUM_CORES) \
	  --out build/handoff_check/hfc_lane
	$(PYTHON) tests/handoff/check_sdc.py --folder $(HANDOFF)/hfc_top --jobs $(NUM_CORES) \
	  --out build/handoff_check/hfc_top --block-lib $(HANDOFF)/hfc_lane/hfc_lane_CORNER.lib

checks: check-layout scan-shift fourstate fourstate-final flat-timing idle-power check-handoff

checks-selftest:
	tests/checks/run.sh
	tests/timing/run.sh
	tests/handoff/run.sh

# Static drop maps of the virus run before and after the IR ECO, from the ECO configurations' runs.
# Both maps of a level share one colour scale, which ends at the level's share of the drop limit.
IR_MAPS = doc/images
ir-maps:
	mkdir -p $(IR_MAPS)
	for level in hfc_lane hfc_top; do \
	  scale=$$(if [ $$level = hfc_lane ]; then echo 0.8; else echo 1.6; fi); \
	  for stage in before after; do \
	    run=build/signoff/$${level}_ireco$$(if [ $$stage = before ]; then echo _before; fi); \
	    layout=build/$$level$$(if [ $$stage = after ]; then echo _eco; fi); \
	    for net in VDD VSS; do \
	      $(PYTHON) scripts/ir_map.py $$run/ir/$$net.voltage.csv --supply 0.63 $$([ $$net = VSS ] && echo --ground) \
	        --def $$layout/final.def --scale-pct $$scale --zoom 2 \
	        --title "$$level $$net, virus load, $$stage the IR ECO" \
	        --out $(IR_MAPS)/$${level}_virus_$${net}_$$stage.png || exit 1; done; done; done

# Full sign-off from a clean checkout: layout of both levels, the sign-off runs, the virus drop runs and the
# project's own checks. Every step runs and leaves its verdict in build/signoff-steps/verdicts.txt.

# SIGNOFF_FLAGS=--record writes the complete runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff:
	scripts/run_ci.sh signoff

# Runs of one line stand side by side. The layout step builds both levels before and after the IR ECO, the
# top's runs read the lane's complete runs, flat timing and idle power read the parasitics of the levels'
# runs, and one case of checks-selftest reads the idle power run's activity.
signoff-steps:
	@echo layout \
	  lane+lane-ireco+lane-virus+lane-ireco-before+check-layout+simulation-checks+check-handoff \
	  top+top-ireco+top-virus+top-ireco-before \
	  flat-timing+flat-timing-eco+idle-power+sources+ir-maps \
	  handoff-eco+checks-selftest \
	  check-handoff-eco

signoff-layout: handoff ir-eco

# Sign-off jobs of each run
# The two complete runs of the lane take 12 cores and those of the top 14. The virus drop runs beside them
# are chains of a few tools that gain little past 2 jobs, and they end within about a quarter of an hour.
# SIGNOFF_CORES, where it is set, gives every run that count, unless the run's own variable is set too.
LANE_CORES ?= $(or $(SIGNOFF_CORES),6)
TOP_CORES ?= $(or $(SIGNOFF_CORES),7)
VIRUS_CORES ?= $(or $(SIGNOFF_CORES),2)

signoff-lane:
	signoff run signoff/hfc_lane.toml $(SIGNOFF_FLAGS) -j $(LANE_CORES) --out build/signoff/hfc_lane

signoff-top:
	signoff run signoff/hfc_top.toml $(SIGNOFF_FLAGS) -j $(TOP_CORES) --out build/signoff/hfc_top

signoff-lane-virus:
	signoff run signoff/hfc_lane.toml -D load=test=virus --only power,ir -j $(VIRUS_CORES) \
	  --out build/signoff/hfc_lane_virus

signoff-top-virus:
	signoff run signoff/hfc_top.toml -D load=test=virus --only power,ir -j $(VIRUS_CORES) \
	  --out build/signoff/hfc_top_virus

# IR ECO of both levels and its sign-off. The runs before the ECO use the same configurations on the routed
# levels, so that both count the virus load and the lanes at their virus power.
signoff-lane-ireco-before:
	signoff run signoff/hfc_lane_ireco.toml -D layout=build/hfc_lane --only power,ir,lvs -j $(VIRUS_CORES) \
	  --out build/signoff/hfc_lane_ireco_before

signoff-top-ireco-before:
	signoff run signoff/hfc_top_ireco.toml -D layout=build/hfc_top -D lane=build/hfc_lane \
	  -D lane_run=hfc_lane_ireco_before --only power,ir -j $(VIRUS_CORES) --out build/signoff/hfc_top_ireco_before

signoff-lane-ireco:
	signoff run signoff/hfc_lane_ireco.toml $(SIGNOFF_FLAGS) -j $(LANE_CORES) --out build/signoff/hfc_lane_ireco

signoff-top-ireco:
	signoff run signoff/hfc_top_ireco.toml $(SIGNOFF_FLAGS) -j $(TOP_CORES) --out build/signoff/hfc_top_ireco

signoff-flat-timing-eco: flat-timing-eco
signoff-ir-maps: ir-maps

# The committed feed points must be those of the floorplan that was built
signoff-sources:
	cmp build/hfc_top/power_sources.toml signoff/hfc_top_sources.toml

signoff-check-layout: check-layout
signoff-scan-shift: scan-shift

# The simulation checks share the cell models that the first of them builds, so they run one after another
signoff-simulation-checks:
	$(MAKE) --no-print-directory scan-shift fourstate fourstate-final

signoff-fourstate: fourstate
signoff-fourstate-final: fourstate-final
signoff-flat-timing: flat-timing
signoff-idle-power: idle-power
signoff-check-handoff: check-handoff
signoff-handoff-eco: handoff-eco
signoff-check-handoff-eco: check-handoff-eco
signoff-checks-selftest: checks-selftest
