# dmfb build

SHELL := /bin/bash

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk

# Layout stages
# Each stage reads the previous stage's checkpoint. A stage runs again when the sha256 of its
# inputs changes, not when a file is only touched.
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
export FLOW_BUILD FLOW_NETLIST FLOW_SDC

STAMPS := $(FLOW_BUILD)/stamps
SDC_FILES := $(FLOW_SDC) constraints/common.sdc
DAC_VIEWS := views/dac_frontend.lef views/dac_frontend_SS.lib views/dac_frontend_TT.lib views/dac_frontend_FF.lib
FLOW_COMMON := flow/common.tcl views/dac_frontend.lef views/dac_frontend_SS.lib

FLOORPLAN_INPUTS = flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST)
PDN_INPUTS = flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb
SCAN_INPUTS = flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_pdn.odb
GLOBAL_PLACE_INPUTS = flow/global_place.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/3_scan.odb
DETAIL_PLACE_INPUTS = flow/detail_place.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/4_gplace.odb
PICTURE_INPUTS = flow/picture.tcl $(FLOW_BUILD)/5_dplace.def

# $(call hash_inputs,STAMP,FILES) renews the stamp only when the sums differ.
define hash_inputs
@mkdir -p $(STAMPS)
@sha256sum $(2) > $(STAMPS)/$(1).new
@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; then rm $(STAMPS)/$(1).new; \
  else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; fi
endef

# $(call run_stage,SCRIPT,LOG)
define run_stage
@echo "$(1) -> $(FLOW_BUILD)/$(2).log"
@$(PNR) $(1) > $(FLOW_BUILD)/$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(2).log; exit 1; }
endef

.PHONY: FORCE floorplan pdn scan place picture check-floorplan test-check-floorplan flow-clean

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
scan: $(FLOW_BUILD)/3_scan.odb
place: $(FLOW_BUILD)/5_dplace.odb
	@cat $(FLOW_BUILD)/reports/global_place.rpt $(FLOW_BUILD)/reports/detail_place.rpt

$(STAMPS)/floorplan.sha256: $(FLOW_NETLIST) FORCE
	$(call hash_inputs,floorplan,$(FLOORPLAN_INPUTS))
$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,flow/floorplan.tcl,floorplan)

$(STAMPS)/pdn.sha256: $(FLOW_BUILD)/1_floorplan.odb FORCE
	$(call hash_inputs,pdn,$(PDN_INPUTS))
$(FLOW_BUILD)/2_pdn.odb: $(STAMPS)/pdn.sha256
	$(call run_stage,flow/pdn.tcl,pdn)

$(STAMPS)/scan.sha256: $(FLOW_BUILD)/2_pdn.odb FORCE
	$(call hash_inputs,scan,$(SCAN_INPUTS))
$(FLOW_BUILD)/3_scan.odb: $(STAMPS)/scan.sha256
	$(call run_stage,flow/scan_swap.tcl,scan_swap)

$(STAMPS)/global_place.sha256: $(FLOW_BUILD)/3_scan.odb FORCE
	$(call hash_inputs,global_place,$(GLOBAL_PLACE_INPUTS))
$(FLOW_BUILD)/4_gplace.odb: $(STAMPS)/global_place.sha256
	$(call run_stage,flow/global_place.tcl,global_place)

$(STAMPS)/detail_place.sha256: $(FLOW_BUILD)/4_gplace.odb FORCE
	$(call hash_inputs,detail_place,$(DETAIL_PLACE_INPUTS))
$(FLOW_BUILD)/5_dplace.odb: $(STAMPS)/detail_place.sha256
	$(call run_stage,flow/detail_place.tcl,detail_place)
$(FLOW_BUILD)/5_dplace.def: $(FLOW_BUILD)/5_dplace.odb

# Picture
picture: $(FLOW_BUILD)/placed.png

$(STAMPS)/picture.sha256: $(FLOW_BUILD)/5_dplace.def FORCE
	$(call hash_inputs,picture,$(PICTURE_INPUTS))
$(FLOW_BUILD)/placed.png: $(STAMPS)/picture.sha256
	PICTURE_DEF=$(FLOW_BUILD)/5_dplace.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

# Floorplan check
check-floorplan: $(FLOW_BUILD)/5_dplace.def
	python3 scripts/check_floorplan.py $< --floorplan $(FLOW_BUILD)/1_floorplan.def

# The bad case stands for its own floorplan. It holds a tall core at 44% utilization, a short row
# piece, a flipped SRAM, a misplaced pin, cells inside a halo and a blockage, a missing halo and
# a flop without scan, and the check must fail on it.
test-check-floorplan:
	@mkdir -p build
	@python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --floorplan tests/cases/floorplan_bad.def \
	  > build/check_floorplan_bad.log 2>&1; \
	status=$$?; cat build/check_floorplan_bad.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the bad case, not 1"; exit 1; fi; \
	for item in outline utilization rows orientation pins halo keep-out scan; do \
	  grep -q "^MISS  $$item" build/check_floorplan_bad.log || { echo "FAIL  no miss reported for $$item"; exit 1; }; \
	done; \
	echo "PASS  the check fails on the bad case"

# Gate checks on the placed design: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies
.PHONY: gate-checks test-gate-checks
gate-checks: $(FLOW_BUILD)/5_dplace.odb
	@$(PNR) flow/gate_checks.tcl > $(FLOW_BUILD)/gate_checks.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL) ' $(FLOW_BUILD)/gate_checks.log; \
	[ $$status -eq 0 ] || { tail -3 $(FLOW_BUILD)/gate_checks.log; exit 1; }

# The same checks on a broken copy must fail on each item that the copy breaks.
GATE_BAD := build/gate-bad
test-gate-checks: $(FLOW_BUILD)/5_dplace.odb
	@rm -rf $(GATE_BAD)
	@GATE_BAD_DIR=$(GATE_BAD) $(PNR) tests/cases/gate_break.tcl > build/gate_break.log 2>&1 \
	  || { tail -5 build/gate_break.log; exit 1; }
	@FLOW_BUILD=$(GATE_BAD) FLOW_SDC=$(GATE_BAD)/bad.sdc $(PNR) flow/gate_checks.tcl > $(GATE_BAD)/gate_checks.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL) ' $(GATE_BAD)/gate_checks.log; \
	if [ $$status -eq 0 ]; then echo "FAIL  the gate checks passed a broken design"; exit 1; fi; \
	for item in sdc_matches constrained macros supply_pins; do \
	  grep -q "^FAIL  $$item" $(GATE_BAD)/gate_checks.log || { echo "FAIL  no failure reported for $$item"; exit 1; }; \
	done; \
	echo "PASS  the gate checks fail on the broken copy"

flow-clean:
	rm -rf $(FLOW_BUILD)

# DAC front-end views
.PHONY: views check-views dac-trial

views:
	python3 views/gen_dac_views.py --out views

# The committed views must equal a fresh build, and STA must capture at pin arrival plus latency.
check-views:
	python3 views/gen_dac_views.py --out build/views/rebuilt
	@for view in $(notdir $(DAC_VIEWS)); do \
	  cmp -s views/$$view build/views/rebuilt/$$view || { echo "FAIL  views/$$view differs from a fresh build"; exit 1; }; \
	done
	@for corner in SS TT FF; do \
	  CORNER=$$corner sta -no_init -exit views/check_dac_timing.tcl > build/views/timing_$$corner.log 2>&1; \
	  status=$$?; grep -E '^(SS|TT|FF) |^dac_frontend' build/views/timing_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Trial route of the DAC face: the macro and 1,024 flops, every pin routed on M2 to M7
DAC_TRIAL := build/dac-trial

dac-trial: $(DAC_VIEWS) views/dac_trial_floorplan.tcl views/dac_trial_route.tcl flow/pdn.tcl flow/common.tcl
	mkdir -p $(DAC_TRIAL)
	$(MAKE) --no-print-directory dac-trial-run FLOW_BUILD=$(DAC_TRIAL)

.PHONY: dac-trial-run
dac-trial-run:
	$(call run_stage,views/dac_trial_floorplan.tcl,floorplan)
	$(call run_stage,flow/pdn.tcl,pdn)
	$(call run_stage,views/dac_trial_route.tcl,route)
	@cat $(FLOW_BUILD)/reports/trial_summary.txt

# Static IR drop at the placed stage
.PHONY: ir
ir: $(FLOW_BUILD)/5_dplace.odb
	$(call run_stage,flow/ir.tcl,ir)
	@cat $(FLOW_BUILD)/reports/ir.rpt

# Reference model tests
.PHONY: test-model
test-model:
	python3 -m pytest -q tests

# Sign-off groups that need only the sources: lock, design, the testbench, coverage and mutants
SIGNOFF_CI_ONLY ?= lock,design,bench,coverage,mutants
.PHONY: signoff-sources
signoff-sources:
	signoff run signoff/dmfb.toml -j 8 --only $(SIGNOFF_CI_ONLY) --out build/signoff-sources

# Equivalence of the placed netlist with the RTL
.PHONY: eqcheck-placed
eqcheck-placed: $(FLOW_BUILD)/5_dplace.odb
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(FLOW_BUILD)/5_dplace.v EQCHECK_IGNORED=TAPCELL_ASAP7_75t_R

# Constraints and taps on the placed design, in every mode and corner
.PHONY: signoff-early
signoff-early: $(FLOW_BUILD)/5_dplace.def
	signoff run signoff/dmfb.toml -j 8 --early $< --out build/signoff-early

# Continuous integration: everything above, from a clean checkout
.PHONY: ci
ci: test-model signoff-sources place gate-checks test-gate-checks check-floorplan test-check-floorplan \
    check-views eqcheck-placed signoff-early sim-xcheck test-xcheck
