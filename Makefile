# Linseyan-HFC build

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 4
export TMPDIR ?= /tmp

-include tools/tools.mk
-include flow/flow.mk

.PHONY: all test ci ci-steps vectors model-test bench unit docs clean-signoff

all: place-lane place-top

# Continuous integration
test ci:
	scripts/run_ci.sh

ci-steps:
	@echo lock-design-bench model unit docs place-lane floorplan-check floorplan-selftest equivalence-lane early-lane early-top

ci-lock-design-bench:
	signoff run signoff/hfc_top.toml --only lock,design,bench,mutants --out build/ci/signoff-top-bench -j $(NUM_CORES)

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

# Layout pictures for the documents
pictures: build/hfc_lane/placed.def build/hfc_top/placed.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=build/hfc_lane/placed.def \
	IMAGE=doc/images/hfc_lane_placed.png RESOLUTION=0.3 openroad -no_init -no_splash -exit flow/picture.tcl > build/picture_lane.log 2>&1
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS=build/hfc_lane/abstract/hfc_lane.lef \
	DEF=build/hfc_top/placed.def IMAGE=doc/images/hfc_top_placed.png RESOLUTION=0.3 \
	openroad -no_init -no_splash -exit flow/picture.tcl > build/picture_top.log 2>&1
