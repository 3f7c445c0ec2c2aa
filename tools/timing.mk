# Flat timing, clock skew and idle power of the top with its four lanes

.PHONY: flat-timing idle-power timing-selftest

SHELL := /bin/bash
PYTHON ?= python3
OPENROAD_EXE ?= $(shell command -v laypnr)
FLAT_TIMING ?= build/flat_timing
IDLE_POWER ?= build/idle_power
TIMING_JOBS ?= 3
TIMING_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Take a level's layout and per-corner parasitics from its sign-off run where that run has
# written them, else the flow's final netlist and its one extraction for every corner
define level_inputs
TIMING_$(1)_SIGNOFF = $$(wildcard build/signoff/$(2)/layout/final.v build/signoff/$(2)/parasitics/SS.spef \
	build/signoff/$(2)/parasitics/FF.spef)
TIMING_$(1)_NETLIST ?= $$(if $$(word 3,$$(TIMING_$(1)_SIGNOFF)),build/signoff/$(2)/layout/final.v,build/$(2)/final.v)
TIMING_$(1)_SPEF ?= $$(if $$(word 3,$$(TIMING_$(1)_SIGNOFF)),build/signoff/$(2)/parasitics/{corner}.spef,build/$(2)/final.spef)
endef
$(eval $(call level_inputs,LANE,hfc_lane))
$(eval $(call level_inputs,TOP,hfc_top))

# Every mode at SS and FF, clocks propagated, one session a mode and corner
flat-timing:
	mkdir -p $(FLAT_TIMING)
	$(PYTHON) scripts/flat_timing.py --openroad $(OPENROAD_EXE) --jobs $(TIMING_JOBS) --out $(FLAT_TIMING) \
	  --top-netlist $(TIMING_TOP_NETLIST) --lane-netlist $(TIMING_LANE_NETLIST) \
	  --top-spef '$(TIMING_TOP_SPEF)' --lane-spef '$(TIMING_LANE_SPEF)' > $(FLAT_TIMING)/summary.log 2>&1; \
	  status=$$?; cat $(FLAT_TIMING)/summary.log; exit $$status

# Idle against workload power at SS, from a simulation of the final netlists
# The simulator builds a two-state model with SAIF tracing, so cells get models from their
# Liberty functions, and the SAIF duration is set to the window afterwards.
POWER_LIBERTY = $(foreach vt,R L SL,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(lastword $(sort $(wildcard $(TIMING_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))))) \
	$(TIMING_NLDM)/fakeram_256x128.lib $(TIMING_NLDM)/fakeram_256x64.lib
POWER_CELL_LIBERTY = $(foreach file,$(POWER_LIBERTY),$(if $(findstring _RVT_SS_,$(file)),$(file)))
POWER_BENCH = tb/hfc_tb_pkg.sv tb/hfc_tb_traffic.sv tb/hfc_tb.sv tests/power/hfc_power_tb.sv
POWER_BUILD = poppy verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --timescale 1ns/1ps -j $(TIMING_JOBS)
POWER_WINDOWS = workload:busy:5000 idle:quiet:20000
POWER_TIMEOUT ?= 1800

idle-power:
	rm -rf $(IDLE_POWER)
	mkdir -p $(IDLE_POWER)/inputs
	cp $(TIMING_TOP_NETLIST) $(IDLE_POWER)/inputs/hfc_top.v
	cp $(TIMING_LANE_NETLIST) $(IDLE_POWER)/inputs/hfc_lane.v
	cp $(subst {corner},SS,$(TIMING_TOP_SPEF)) $(IDLE_POWER)/inputs/hfc_top.spef
	cp $(subst {corner},SS,$(TIMING_LANE_SPEF)) $(IDLE_POWER)/inputs/hfc_lane.spef
	@echo "idle-power: top $(TIMING_TOP_NETLIST) with $(subst {corner},SS,$(TIMING_TOP_SPEF))"
	@echo "idle-power: lane $(TIMING_LANE_NETLIST) with $(subst {corner},SS,$(TIMING_LANE_SPEF))"
	$(PYTHON) tests/power/cell_models.py --liberty $(POWER_CELL_LIBERTY) \
	  --netlist $(IDLE_POWER)/inputs/hfc_top.v $(IDLE_POWER)/inputs/hfc_lane.v --out $(IDLE_POWER)/cells.v
	$(POWER_BUILD) --Mdir $(IDLE_POWER)/model -o power_sim --top-module hfc_power_tb $(IDLE_POWER)/cells.v \
	  tests/power/sram_models.sv $(IDLE_POWER)/inputs/hfc_lane.v $(IDLE_POWER)/inputs/hfc_top.v $(POWER_BENCH) \
	  > $(IDLE_POWER)/build.log 2>&1 || (tail $(IDLE_POWER)/build.log; false)
	for entry in $(POWER_WINDOWS); do IFS=: read run window length <<< "$$entry"; \
	  echo "idle-power: simulating +test=$$run, $$window window of $$length ns"; \
	  timeout $(POWER_TIMEOUT) $(IDLE_POWER)/model/power_sim +test=$$run +period_ns=1.0 +power_window=$$window \
	    +power_length_ns=$$length +power_saif=$(IDLE_POWER)/$$run.raw.saif > $(IDLE_POWER)/$$run.sim.log 2>&1 & \
	  done; wait
	for entry in $(POWER_WINDOWS); do run=$${entry%%:*}; \
	  $(PYTHON) tests/power/idle_power.py window --log $(IDLE_POWER)/$$run.sim.log \
	    --saif $(IDLE_POWER)/$$run.raw.saif --out $(IDLE_POWER)/$$run.saif || exit 1; \
	  rm -f $(IDLE_POWER)/$$run.raw.saif; done
	for entry in $(POWER_WINDOWS); do run=$${entry%%:*}; \
	  echo "idle-power: power of +test=$$run"; \
	  REPORT=$(IDLE_POWER)/$$run.power.rpt LIBERTY="$(POWER_LIBERTY)" \
	  TOP_NETLIST=$(IDLE_POWER)/inputs/hfc_top.v LANE_NETLIST=$(IDLE_POWER)/inputs/hfc_lane.v \
	  TOP_SPEF=$(IDLE_POWER)/inputs/hfc_top.spef LANE_SPEF=$(IDLE_POWER)/inputs/hfc_lane.spef \
	  SDC=constraints/hfc_top_func.sdc ACTIVITY=$(IDLE_POWER)/$$run.saif SCOPE=hfc_power_tb/bench/dut MACROS='fakeram*' \
	  timeout $(POWER_TIMEOUT) $(OPENROAD_EXE) -threads 1 -exit -no_splash scripts/activity_power.tcl \
	    > $(IDLE_POWER)/$$run.power.log 2>&1 & \
	  done; wait
	$(PYTHON) tests/power/idle_power.py judge --idle $(IDLE_POWER)/idle.power.rpt \
	  --workload $(IDLE_POWER)/workload.power.rpt | tee $(IDLE_POWER)/summary.log; exit $${PIPESTATUS[0]}

# Bad inputs that each check must refuse
timing-selftest:
	OPENROAD_EXE=$(OPENROAD_EXE) tests/timing/run.sh
