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

# Settings of a speed grade, empty for releases 1.0 and 1.1, whose scripts then take their own
# values: a core given as width and height (um), a bound on the starting utilization, the setup
# repair margins of the clock tree and global route stages (ps), and how far ahead of their
# earliest launching register the tree stage clocks the SRAMs (ps) and from how many levels of the
# tree it may feed them, the setup slack that hold repair must leave (ps), a floorplan DEF to
# copy the pins from, and the script that adds spare cells after global placement (release 1.2's
# base), the arrangement of the macros (compact for release 3.0; 1.0's when empty), and a core
# given as a count of rows, as wide as the arrangement, and how many repeaters deep the clock tree
# stage looks for a scan link that repair buried in a buffer tree, and the company with which a
# functional flop may still take a spare flop for a point that no flop with full company reaches
# (all three release 4.0). Those given
# count into every stage's input sums, the pin DEF's content into the floorplan's and the spare
# script's into global placement's.
FLOW_CORE ?=
FLOW_UTILIZATION_MAX ?=
FLOW_CTS_SETUP_MARGIN ?=
FLOW_GROUTE_SETUP_MARGIN ?=
FLOW_SRAM_LEAD ?=
FLOW_SRAM_FEED_LEVELS ?=
FLOW_HOLD_SETUP_MARGIN ?=
FLOW_PINS_FROM ?=
FLOW_SPARES ?=
FLOW_ARRANGEMENT ?=
FLOW_ROWS ?=
FLOW_SCAN_LINK_DEPTH ?=
FLOW_SPARE_FLOP_LOOSE ?=
export FLOW_CORE FLOW_UTILIZATION_MAX FLOW_CTS_SETUP_MARGIN FLOW_GROUTE_SETUP_MARGIN FLOW_SRAM_LEAD FLOW_SRAM_FEED_LEVELS \
  FLOW_HOLD_SETUP_MARGIN FLOW_PINS_FROM FLOW_SPARES FLOW_ARRANGEMENT FLOW_ROWS FLOW_SCAN_LINK_DEPTH FLOW_SPARE_FLOP_LOOSE
FLOW_SETTINGS := $(strip $(foreach name,FLOW_CORE FLOW_UTILIZATION_MAX FLOW_CTS_SETUP_MARGIN FLOW_GROUTE_SETUP_MARGIN FLOW_SRAM_LEAD \
                   FLOW_SRAM_FEED_LEVELS FLOW_HOLD_SETUP_MARGIN FLOW_PINS_FROM FLOW_SPARES FLOW_ARRANGEMENT FLOW_ROWS \
                   FLOW_SCAN_LINK_DEPTH FLOW_SPARE_FLOP_LOOSE,\
                   $(if $($(name)),$(name)=$(subst $(space),_,$(strip $($(name)))))))

STAMPS := $(FLOW_BUILD)/stamps
SDC_FILES := $(FLOW_SDC) constraints/common.sdc
DAC_VIEWS := views/dac_frontend.lef views/dac_frontend_SS.lib views/dac_frontend_TT.lib views/dac_frontend_FF.lib
FLOW_COMMON := flow/common.tcl views/dac_frontend.lef views/dac_frontend_SS.lib

FLOORPLAN_INPUTS = flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_PINS_FROM)
PDN_INPUTS = flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb
SCAN_INPUTS = flow/scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_pdn.odb
GLOBAL_PLACE_INPUTS = flow/global_place.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/3_scan.odb $(FLOW_SPARES)
STITCH_INPUTS = flow/scan_stitch.tcl flow/serpentine.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/4_gplace.odb
DETAIL_PLACE_INPUTS = flow/detail_place.tcl $(FLOW_COMMON) $(SDC_FILES) $(FLOW_BUILD)/4_stitch.odb
PICTURE_INPUTS = flow/picture.tcl $(FLOW_BUILD)/5_dplace.def
LATE_COMMON := flow/common.tcl flow/corners.tcl $(DAC_VIEWS) $(SDC_FILES)
CTS_INPUTS = flow/cts.tcl flow/scan_leaf_order.tcl flow/serpentine.tcl $(LATE_COMMON) $(FLOW_BUILD)/5_dplace.odb
GLOBAL_ROUTE_INPUTS = flow/global_route.tcl $(LATE_COMMON) $(FLOW_BUILD)/6_cts.odb
DETAIL_ROUTE_INPUTS = flow/detail_route.tcl $(LATE_COMMON) $(FLOW_BUILD)/7_groute.odb \
  $(if $(FLOW_SPARES),flow/spare_vias.tcl flow/pin_via_cell.tcl)
ECO_INPUTS = flow/eco.tcl $(LATE_COMMON) $(FLOW_BUILD)/8_droute.odb
FINAL_INPUTS = flow/finish.tcl $(LATE_COMMON) $(FLOW_BUILD)/9_eco.odb

# $(call hash_inputs,STAMP,FILES) renews the stamp only when the sums differ.
# The sums go to a file of the shell's own, so that two makes that check one stamp side by side
# (the release lines of make signoff, the parts of CI) never read each other's half-written sums.
define hash_inputs
@mkdir -p $(STAMPS); new=$(STAMPS)/$(1).new.$$$$; \
{ sha256sum $(2); $(if $(FLOW_SETTINGS),echo "settings $(FLOW_SETTINGS)";) } > $$new; \
if cmp -s $$new $(STAMPS)/$(1).sha256; then rm $$new; else mv $$new $(STAMPS)/$(1).sha256; fi
endef

# $(call run_stage,SCRIPT,LOG)
define run_stage
@echo "$(1) -> $(FLOW_BUILD)/$(2).log"
@$(PNR) $(1) > $(FLOW_BUILD)/$(2).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(2).log; exit 1; }
endef

.PHONY: FORCE floorplan pdn scan stitch place picture check-floorplan check-chains-final test-check-floorplan \
        test-check-chains flow-clean

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
scan: $(FLOW_BUILD)/3_scan.odb
stitch: $(FLOW_BUILD)/4_stitch.odb
place: $(FLOW_BUILD)/5_dplace.odb
	@cat $(FLOW_BUILD)/reports/global_place.rpt $(FLOW_BUILD)/reports/detail_place.rpt

$(STAMPS)/floorplan.sha256: $(FLOW_NETLIST) FORCE
	$(call hash_inputs,floorplan,$(FLOORPLAN_INPUTS))
$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,flow/floorplan.tcl,floorplan)
$(FLOW_BUILD)/1_floorplan.def: $(FLOW_BUILD)/1_floorplan.odb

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

$(STAMPS)/scan_stitch.sha256: $(FLOW_BUILD)/4_gplace.odb FORCE
	$(call hash_inputs,scan_stitch,$(STITCH_INPUTS))
$(FLOW_BUILD)/4_stitch.odb: $(STAMPS)/scan_stitch.sha256
	$(call run_stage,flow/scan_stitch.tcl,scan_stitch)

$(STAMPS)/detail_place.sha256: $(FLOW_BUILD)/4_stitch.odb FORCE
	$(call hash_inputs,detail_place,$(DETAIL_PLACE_INPUTS))
$(FLOW_BUILD)/5_dplace.odb: $(STAMPS)/detail_place.sha256
	$(call run_stage,flow/detail_place.tcl,detail_place)
$(FLOW_BUILD)/5_dplace.def: $(FLOW_BUILD)/5_dplace.odb
$(FLOW_BUILD)/5_dplace.v: $(FLOW_BUILD)/5_dplace.odb

# Scan shift simulation and equivalence of the layout's netlists, after the flow's folders are set
include tools/scan_shift.mk
include tools/equiv.mk

# Clock tree, routing, ECO and the final database
.PHONY: cts groute droute eco final route
cts: $(FLOW_BUILD)/6_cts.odb
groute: $(FLOW_BUILD)/7_groute.odb
droute: $(FLOW_BUILD)/8_droute.odb
eco: $(FLOW_BUILD)/9_eco.odb
final: $(FLOW_BUILD)/10_final.odb
route: final
	@cat $(FLOW_BUILD)/reports/cts.rpt $(FLOW_BUILD)/reports/global_route.rpt \
	  $(FLOW_BUILD)/reports/detail_route.rpt $(FLOW_BUILD)/reports/eco.rpt $(FLOW_BUILD)/reports/final.rpt

$(STAMPS)/cts.sha256: $(FLOW_BUILD)/5_dplace.odb FORCE
	$(call hash_inputs,cts,$(CTS_INPUTS))
$(FLOW_BUILD)/6_cts.odb: $(STAMPS)/cts.sha256
	$(call run_stage,flow/cts.tcl,cts)

$(STAMPS)/global_route.sha256: $(FLOW_BUILD)/6_cts.odb FORCE
	$(call hash_inputs,global_route,$(GLOBAL_ROUTE_INPUTS))
$(FLOW_BUILD)/7_groute.odb: $(STAMPS)/global_route.sha256
	$(call run_stage,flow/global_route.tcl,global_route)

$(STAMPS)/detail_route.sha256: $(FLOW_BUILD)/7_groute.odb FORCE
	$(call hash_inputs,detail_route,$(DETAIL_ROUTE_INPUTS))
$(FLOW_BUILD)/8_droute.odb: $(STAMPS)/detail_route.sha256
	$(call run_stage,flow/detail_route.tcl,detail_route)

$(STAMPS)/eco.sha256: $(FLOW_BUILD)/8_droute.odb FORCE
	$(call hash_inputs,eco,$(ECO_INPUTS))
$(FLOW_BUILD)/9_eco.odb: $(STAMPS)/eco.sha256
	$(call run_stage,flow/eco.tcl,eco)

$(STAMPS)/final.sha256: $(FLOW_BUILD)/9_eco.odb FORCE
	$(call hash_inputs,final,$(FINAL_INPUTS))
$(FLOW_BUILD)/10_final.odb: $(STAMPS)/final.sha256
	$(call run_stage,flow/finish.tcl,finish)
$(FLOW_BUILD)/10_final.def $(FLOW_BUILD)/10_final.v $(FLOW_BUILD)/10_final.spef: $(FLOW_BUILD)/10_final.odb

# Clock report on the final database: insertion, skew and the DAC capture point at SS, TT and FF
.PHONY: clock-report
clock-report: $(FLOW_BUILD)/10_final.spef
	@CLOCK_STAGE=10_final $(PNR) scripts/clock_report.tcl > $(FLOW_BUILD)/clock_report.log 2>&1; status=$$?; \
	cat $(FLOW_BUILD)/reports/clock_report.rpt 2>/dev/null || tail -20 $(FLOW_BUILD)/clock_report.log; exit $$status

# The clock report must fail on the placed database, which has no clock tree yet.
CLOCK_BAD := build/clock-bad
.PHONY: test-clock-report
test-clock-report: $(FLOW_BUILD)/5_dplace.odb
	@rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD) && cp $< $(CLOCK_BAD)/
	@FLOW_BUILD=$(CLOCK_BAD) CLOCK_STAGE=5_dplace $(PNR) scripts/clock_report.tcl > $(CLOCK_BAD)/clock_report.log 2>&1; \
	status=$$?; grep -E 'MISS' $(CLOCK_BAD)/reports/clock_report.rpt | head -4; \
	if [ $$status -eq 0 ]; then echo "FAIL  the clock report passed a database without a tree"; exit 1; fi; \
	grep -q 'insertion.*MISS' $(CLOCK_BAD)/reports/clock_report.rpt || { echo "FAIL  no insertion miss reported"; exit 1; }; \
	echo "PASS  the clock report fails without a clock tree"

# GDS: the final DEF with the kit's cell layouts
GDS_DIR ?= build/gds
GDS_FILE := $(GDS_DIR)/dmfb.gds
GDS_INPUTS = flow/gds.py views/dac_frontend.lef $(FLOW_BUILD)/10_final.def

.PHONY: gds
gds: $(GDS_FILE)

$(STAMPS)/gds.sha256: $(FLOW_BUILD)/10_final.def FORCE
	$(call hash_inputs,gds,$(GDS_INPUTS))
$(GDS_FILE): $(STAMPS)/gds.sha256
	@mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/10_final.def $@ > $(GDS_DIR)/gds.log 2>&1 || { tail -20 $(GDS_DIR)/gds.log; exit 1; }
	@tail -1 $(GDS_DIR)/gds.log

# Whole sign-off: the command on the routed layout, then the project's own checks of what it
# doesn't measure, and the hand-off views. Every part runs even when an earlier one fails, and the
# target fails if any did.
# Release 1.1 follows, from the ECO on the 1.0 database, with its own checks and views, and then
# release 2.0, the 1.2 GHz grade, from its own build.
OWN_CHECKS := clock-report check-final scan-shift-final equiv-final check-floorplan check-chains-final sim-xcheck \
              mutants-standin
OWN_CHECKS_TONE := clock-report-tone check-final-tone scan-shift-tone equiv-tone check-floorplan-tone \
                   check-chains-tone sim-tone sim-xcheck-tone test-tone-swap mutants-standin-tone
.PHONY: signoff signoff-run own-checks check-final test-check-final scan-shift-final
# The release run judges every release. A working run may name fewer, for example
# SIGNOFF_RELEASES="1.2-base 1.2", in the order that their builds need (1.1 and 1.2 start from the
# layouts of 1.0 and the 1.2 base).
SIGNOFF_RELEASES ?= 1.0 1.1 2.0 1.2-base 1.2 3.0 4.0 4.1
SIGNOFF_PARTS_1.0 = signoff-run $(OWN_CHECKS) handoff-1.0 test-handoff-routed
SIGNOFF_PARTS_1.1 = signoff-tone-run $(OWN_CHECKS_TONE) handoff-tone
SIGNOFF_PARTS_2.0 = signoff-fast-run $(OWN_CHECKS_FAST) handoff-fast
SIGNOFF_PARTS_1.2-base = signoff-spare-run $(OWN_CHECKS_SPARE) handoff-spare
SIGNOFF_PARTS_1.2 = signoff-metal-run $(OWN_CHECKS_METAL) handoff-metal
SIGNOFF_PARTS_3.0 = signoff-compact-run $(OWN_CHECKS_COMPACT) handoff-compact
SIGNOFF_PARTS_4.0 = signoff-parity-run $(OWN_CHECKS_PARITY) handoff-parity
SIGNOFF_PARTS_4.1 = $(addprefix firstbeat-,signoff-parity-run $(OWN_CHECKS_PARITY) handoff-parity) test-first-beat-bad
SIGNOFF_CONFIG_1.0 := dmfb
SIGNOFF_CONFIG_1.1 := dmfb_tone
SIGNOFF_CONFIG_2.0 := dmfb_fast
SIGNOFF_CONFIG_1.2-base := dmfb_spare
SIGNOFF_CONFIG_1.2 := dmfb_metal
SIGNOFF_CONFIG_3.0 := dmfb_compact
SIGNOFF_CONFIG_4.0 := dmfb_parity
SIGNOFF_CONFIG_4.1 := dmfb_firstbeat
SIGNOFF_JOBS ?= 8
VIEWS_CHECK ?= check-views

# Releases that build nothing for each other run side by side, each line in its own order: 1.0 then
# 1.1, 2.0, the 1.2 base then 1.2, and 3.0. The builds that several lines read come first, one after
# another: the DAC views, the 1.0 synthesis and layout (2.0 and the base copy its floorplan's pins, and
# the base's DAC pin check reads its final database), and the patched copy, its synthesis and the 1.1
# layout (1.2 and 3.0 take that netlist, and the base's spare check reads the 1.1 change). A line's
# layout stages, synthesis and sign-off runs take its share of the cores, and the shares add up to at
# most the machine's cores. The layouts and netlists come out the same at any thread count (run P1).
# Releases 4.0 and 4.1 each build their own copy and layout, one after the other in a line of their
# own. With that line, every line takes three threads, so that the five still fit in 15 cores; without
# it the shares are as before.
SIGNOFF_LINES := 1.0+1.1 2.0 1.2-base+1.2 3.0 4.0+4.1
SIGNOFF_WITH_4.0 := $(filter 4.0 4.1,$(SIGNOFF_RELEASES))
SIGNOFF_THREADS_1.0+1.1 := $(if $(SIGNOFF_WITH_4.0),3,4)
SIGNOFF_THREADS_2.0 := $(if $(SIGNOFF_WITH_4.0),3,4)
SIGNOFF_THREADS_1.2-base+1.2 := $(if $(SIGNOFF_WITH_4.0),3,4)
SIGNOFF_THREADS_3.0 := 3
SIGNOFF_THREADS_4.0+4.1 := 3
# Memory, not threads, bounds how many sign-off runs can share the machine: with four at once, two
# of their routing checks were killed for memory (run S13). So the lines share two locks, and at
# most two sign-off runs go at a time; the layout stages and own checks of all four lines go on.
SIGNOFF_LOCK_1.0+1.1 := a
SIGNOFF_LOCK_2.0 := a
SIGNOFF_LOCK_1.2-base+1.2 := b
SIGNOFF_LOCK_3.0 := a
SIGNOFF_LOCK_4.0+4.1 := b
SIGNOFF_SERIAL ?=
SIGNOFF_CORES := $(shell nproc)
signoff_line_releases = $(strip $(foreach release,$(subst +, ,$(1)),$(filter $(release),$(SIGNOFF_RELEASES))))
SIGNOFF_ACTIVE_LINES := $(strip $(foreach line,$(SIGNOFF_LINES),$(if $(call signoff_line_releases,$(line)),$(line))))
.PHONY: signoff signoff-prepare
signoff:
	@$(foreach release,$(SIGNOFF_RELEASES),$(if $(SIGNOFF_PARTS_$(release)),,$(error no release $(release) in make signoff)))
	@threads=$$(( $(foreach line,$(SIGNOFF_ACTIVE_LINES),$(SIGNOFF_THREADS_$(line)) +) 0 )); \
	echo "release lines: $(SIGNOFF_ACTIVE_LINES), $$threads threads on $(SIGNOFF_CORES) cores"; \
	if [ $$threads -gt $(SIGNOFF_CORES) ]; then echo "FAIL  the lines take $$threads threads, over $(SIGNOFF_CORES) cores"; exit 1; fi
	@start=$$(date +%s); status=0; \
	echo "== signoff-prepare"; $(MAKE) --no-print-directory signoff-prepare || { echo "FAIL  signoff-prepare"; exit 1; }; \
	$(MAKE) --no-print-directory -k -O -j $(words $(SIGNOFF_ACTIVE_LINES)) $(addprefix signoff-line-,$(SIGNOFF_ACTIVE_LINES)) \
	  VIEWS_CHECK= || status=1; \
	$(if $(filter --record,$(SIGNOFF_ARGS)),$(MAKE) --no-print-directory check-signoff-rows || status=1;) \
	echo "make signoff: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

# After a recorded run, every configuration that it ran must have its rows in the record, since the
# lines record side by side. The bad case is a copy of the record without release 3.0's rows.
SIGNOFF_CSV ?= runs/signoff.csv
.PHONY: check-signoff-rows test-check-signoff-rows
check-signoff-rows:
	@status=0; \
	for config in $(foreach release,$(SIGNOFF_RELEASES),$(SIGNOFF_CONFIG_$(release))); do \
	  rows=$$(grep -c "^$$config," $(SIGNOFF_CSV)); \
	  if [ "$$rows" -eq 0 ]; then echo "FAIL  $(SIGNOFF_CSV) holds no row of $$config"; status=1; \
	  else echo "PASS  $(SIGNOFF_CSV) holds $$rows rows of $$config"; fi; \
	done; \
	exit $$status
test-check-signoff-rows:
	@mkdir -p build/signoff-rows-bad
	@grep -v '^dmfb_compact,' $(SIGNOFF_CSV) > build/signoff-rows-bad/signoff.csv
	@if $(MAKE) --no-print-directory check-signoff-rows SIGNOFF_CSV=build/signoff-rows-bad/signoff.csv \
	  > build/signoff-rows-bad/check.log 2>&1; then cat build/signoff-rows-bad/check.log; \
	  echo "FAIL  the row check passed a record without dmfb_compact"; exit 1; fi
	@grep '^FAIL' build/signoff-rows-bad/check.log
	@grep -q '^FAIL .* no row of dmfb_compact$$' build/signoff-rows-bad/check.log \
	  || { echo "FAIL  the row check did not name dmfb_compact"; exit 1; }
	@echo "PASS  the row check fails on a record without release 3.0's rows"

# Everything that more than one line reads (signoff-prepare, at the end of this file, where every
# folder it names is set)

# One line: its releases' parts one after another, every part run even when an earlier one fails.
# Make prints a line's output when the line ends; build/signoff-lines/LINE.log shows it as it runs.
signoff-line-%:
	@mkdir -p build/signoff-lines
	@{ status=0; \
	for part in $(foreach release,$(call signoff_line_releases,$*),$(SIGNOFF_PARTS_$(release))); do \
	  echo "== $$part $$(date +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$part PNR_THREADS=$(SIGNOFF_THREADS_$*) THREADS=$(SIGNOFF_THREADS_$*) \
	    SIGNOFF_JOBS=$(SIGNOFF_THREADS_$*) SCAN_THREADS=$(SIGNOFF_THREADS_$*) SIM_THREADS=2 \
	    SIGNOFF_SERIAL="flock $(abspath build/signoff-lines)/signoff-$(SIGNOFF_LOCK_$*).lock" \
	    || { echo "FAIL  $$part"; status=1; }; \
	done; \
	echo "line $* ends $$(date +%H:%M:%S), exit $$status"; exit $$status; } 2>&1 | tee build/signoff-lines/$*.log; \
	exit $${PIPESTATUS[0]}

signoff-run: $(FLOW_BUILD)/10_final.def $(GDS_FILE) $(VIEWS_CHECK)
	$(SIGNOFF_SERIAL) signoff run signoff/dmfb.toml -j $(SIGNOFF_JOBS) --out build/signoff $(SIGNOFF_ARGS)

own-checks: $(OWN_CHECKS)

# Hand-off views
# The block's GDS, LEF abstract, Liberty at SS, TT and FF (one session a corner, without the port
# drivers), netlist, SPEF and a standalone SDC of each mode and corner, the macros' own views, and
# a note of where each came from. Every view is then read in a fresh session of the open tools, and
# the target fails if one doesn't read back cleanly. Sign-off's report is only read, for its slack.
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_MACRO_VIEWS = $(DAC_VIEWS) views/dac_frontend_model.sv $(TABLE_RAM_MODEL) views/fakeram7_64x256.sv
SIGNOFF_REPORT ?= build/signoff/report.json
# The release that the views are of, its limits (clock and macro power for the note) and the folder
# of its mode constraints
HANDOFF_RELEASE ?= 1.0
HANDOFF_LIMITS ?= signoff/dmfb.limits.toml
HANDOFF_CONSTRAINTS ?= constraints
# Files that go into the folder as they are, such as a layout's list of spare cells
HANDOFF_EXTRA ?=

.PHONY: handoff handoff-1.0 test-handoff-sdc test-handoff-views test-handoff-routed
handoff: handoff-1.0 handoff-tone handoff-fast handoff-spare handoff-metal handoff-compact handoff-parity \
  firstbeat-handoff-parity

handoff-1.0: $(FLOW_BUILD)/10_final.odb $(FLOW_BUILD)/10_final.spef $(GDS_FILE)
	$(eval HANDOFF_COMMIT := $(shell git rev-parse HEAD))
	$(eval HANDOFF_TREE := $(if $(shell git status --porcelain),modified,clean))
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_LOGS)
	@export HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_TREE=$(HANDOFF_TREE) \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS); \
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner SDC_NO_DRIVERS=1 $(PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/views_$$corner.log; exit 1; }; \
	  { echo "// Generated by the Makefile's handoff target from $(FLOW_BUILD)/10_final.spef (stage 10_final)," \
	      "commit $(HANDOFF_COMMIT) ($(HANDOFF_TREE) tree). ASAP7's extraction rules have one corner, so SS, TT" \
	      "and FF share this extraction."; cat $(FLOW_BUILD)/10_final.spef; } > $(HANDOFF_DIR)/dmfb_$$corner.spef; \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_LOGS)/sdc_$${mode}_$$corner; \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(PNR) flow/handoff_sdc.tcl > $$log.log 2>&1 \
	      || { tail -20 $$log.log; exit 1; }; \
	    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(PNR) flow/handoff_sdc_check.tcl > $$log.check.log 2>&1 \
	      || { tail -20 $$log.check.log; exit 1; }; \
	    echo "dmfb_$${mode}_$$corner.sdc $$(grep '^resolution inputs' $$log.check.log)"; \
	  done; \
	done
	@cp $(GDS_FILE) $(HANDOFF_DIR)/dmfb.gds
	@cp $(HANDOFF_MACRO_VIEWS) $(HANDOFF_DIR)/
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    { READBACK_CORNER=$$corner READBACK_NETLIST=$(HANDOFF_DIR)/dmfb.v READBACK_SPEF=$(HANDOFF_DIR)/dmfb_$$corner.spef \
	      READBACK_SDC=$(HANDOFF_DIR)/dmfb_$${mode}_$$corner.sdc sta -no_init -exit flow/handoff_readback.tcl; \
	      echo "exit $$?"; } > $(HANDOFF_LOGS)/readback_$${mode}_$$corner.log 2>&1; \
	  done & \
	done; wait
	@{ VIEWS_TOP=dmfb VIEWS_SUPPLY_LAYER=M9 VIEWS_CELLS="dmfb dac_frontend" \
	   VIEWS_LEF="$(HANDOFF_DIR)/dmfb.lef $(HANDOFF_DIR)/dac_frontend.lef" VIEWS_NETLIST=$(HANDOFF_DIR)/dmfb.v \
	   VIEWS_LIB="$(foreach corner,$(HANDOFF_CORNERS),dmfb=$(HANDOFF_DIR)/dmfb_$(corner).lib dac_frontend=$(HANDOFF_DIR)/dac_frontend_$(corner).lib)" \
	   openroad -no_init -no_splash -threads 1 -exit flow/handoff_views.tcl; echo "exit $$?"; } > $(HANDOFF_LOGS)/views.log 2>&1
	@{ $(PYTHON_EXE) scripts/handoff_check.py gds $(HANDOFF_DIR)/dmfb.gds --top dmfb; echo "exit $$?"; } \
	  > $(HANDOFF_LOGS)/gds.log 2>&1
	@$(if $(HANDOFF_EXTRA),cp $(HANDOFF_EXTRA) $(HANDOFF_DIR)/)
	@status=0; \
	python3 scripts/handoff_check.py logs --dir $(HANDOFF_DIR) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --kit-lib-dir $(HANDOFF_KIT_LIBS) --signoff $(SIGNOFF_REPORT) --layout-def $(FLOW_BUILD)/10_final.def || status=1; \
	python3 scripts/handoff_note.py --dir $(HANDOFF_DIR) --database $(FLOW_BUILD)/10_final.odb \
	  --spef $(FLOW_BUILD)/10_final.spef --gds $(GDS_FILE) --commit $(HANDOFF_COMMIT) --tree $(HANDOFF_TREE) \
	  --platform-dir $(FLOW_HOME)/platforms/asap7 --release "$(HANDOFF_RELEASE)" --limits $(HANDOFF_LIMITS) || status=1; \
	exit $$status

# The SDC read-back must pass the test case's own constraints, and fail on a port and on a cell that
# don't exist.
HANDOFF_CASE := tests/cases/handoff_bad_port
HANDOFF_TEST := build/handoff-test
test-handoff-sdc:
	@mkdir -p $(HANDOFF_TEST)
	@for entry in good:block.v:good.sdc bad_port:block.v:bad_port.sdc bad_cell:bad_cell.v:good.sdc; do \
	  IFS=: read name netlist sdc <<< "$$entry"; \
	  { READBACK_CORNER=SS READBACK_TOP=handoff_case READBACK_VIEWS=views READBACK_NETLIST=$(HANDOFF_CASE)/$$netlist \
	    READBACK_SPEF=$(HANDOFF_CASE)/block.spef READBACK_SDC=$(HANDOFF_CASE)/$$sdc \
	    sta -no_init -exit flow/handoff_readback.tcl; echo "exit $$?"; } > $(HANDOFF_TEST)/$$name.log 2>&1; \
	  python3 scripts/handoff_check.py readback $(HANDOFF_TEST)/$$name.log --kit-lib-dir $(HANDOFF_KIT_LIBS) \
	    > $(HANDOFF_TEST)/$$name.check 2>&1; echo $$? > $(HANDOFF_TEST)/$$name.status; \
	done
	@cat $(HANDOFF_TEST)/good.check $(HANDOFF_TEST)/bad_port.check $(HANDOFF_TEST)/bad_cell.check
	@[ "$$(cat $(HANDOFF_TEST)/good.status)" = 0 ] || { echo "FAIL  the read-back fails on the good case"; exit 1; }
	@[ "$$(cat $(HANDOFF_TEST)/bad_port.status)" = 1 ] \
	  && grep -q "unmatched: .*port 'lbl_data_out' not found" $(HANDOFF_TEST)/bad_port.check \
	  || { echo "FAIL  the read-back passed a port that doesn't exist"; exit 1; }
	@[ "$$(cat $(HANDOFF_TEST)/bad_cell.status)" = 1 ] \
	  && grep -q "unmatched: .*module DFFHQNx9_ASAP7_75t_R not found" $(HANDOFF_TEST)/bad_cell.check \
	  || { echo "FAIL  the read-back passed a cell that no Liberty has"; exit 1; }
	@for name in good bad_port; do \
	  mkdir -p $(HANDOFF_TEST)/$$name/logs && cp $(HANDOFF_TEST)/$$name.log $(HANDOFF_TEST)/$$name/logs/readback_func_SS.log; \
	  python3 scripts/handoff_check.py logs --dir $(HANDOFF_TEST)/$$name --modes func --corners SS --views \
	    --kit-lib-dir $(HANDOFF_KIT_LIBS) --signoff $(HANDOFF_TEST)/none.json > $(HANDOFF_TEST)/$$name.summary 2>&1; \
	  echo $$? > $(HANDOFF_TEST)/$$name.summary_status; \
	done
	@[ "$$(cat $(HANDOFF_TEST)/good.summary_status)" = 0 ] && [ "$$(cat $(HANDOFF_TEST)/bad_port.summary_status)" = 1 ] \
	  || { echo "FAIL  the summary of the read-backs does not tell the bad port from the good case"; exit 1; }
	@echo "PASS  the SDC read-back fails on a port and a cell that don't exist"

# The view read-back must fail on the bad abstract and Liberty (VDD off M9, an obstruction over VSS,
# a Liberty cell short of a pin) and on a GDS with a second top cell.
HANDOFF_BAD_VIEWS := tests/cases/handoff_bad_views
test-handoff-views:
	@mkdir -p $(HANDOFF_TEST)
	@{ VIEWS_TOP=handoff_case VIEWS_SUPPLY_LAYER=M9 VIEWS_CELLS=handoff_case VIEWS_LEF=$(HANDOFF_BAD_VIEWS)/bad.lef \
	   VIEWS_LIB=handoff_case=$(HANDOFF_BAD_VIEWS)/bad.lib VIEWS_NETLIST=$(HANDOFF_CASE)/block.v \
	   openroad -no_init -no_splash -threads 1 -exit flow/handoff_views.tcl; echo "exit $$?"; } > $(HANDOFF_TEST)/views.log 2>&1
	@$(PYTHON_EXE) $(HANDOFF_BAD_VIEWS)/two_tops.py $(HANDOFF_TEST)/two_tops.gds
	@{ $(PYTHON_EXE) scripts/handoff_check.py gds $(HANDOFF_TEST)/two_tops.gds --top handoff_case; echo "exit $$?"; } \
	  > $(HANDOFF_TEST)/gds.log 2>&1
	@grep -h '^FAIL ' $(HANDOFF_TEST)/views.log $(HANDOFF_TEST)/gds.log
	@for item in "supply VDD" "supply 1 obstructions" "pins bad.lib" "gds top cells"; do \
	  grep -q "^FAIL  $$item" $(HANDOFF_TEST)/views.log $(HANDOFF_TEST)/gds.log || { echo "FAIL  no failure for $$item"; exit 1; }; \
	done
	@grep -qx 'exit 1' $(HANDOFF_TEST)/views.log && grep -qx 'exit 1' $(HANDOFF_TEST)/gds.log \
	  || { echo "FAIL  a view read-back passed its bad case"; exit 1; }
	@mkdir -p $(HANDOFF_TEST)/views/logs && cp $(HANDOFF_TEST)/views.log $(HANDOFF_TEST)/gds.log $(HANDOFF_TEST)/views/logs/
	@if python3 scripts/handoff_check.py logs --dir $(HANDOFF_TEST)/views --modes --views views gds \
	  --kit-lib-dir $(HANDOFF_KIT_LIBS) --signoff $(HANDOFF_TEST)/none.json > $(HANDOFF_TEST)/views.summary 2>&1; then \
	  echo "FAIL  the summary of the read-backs passed the bad views"; exit 1; \
	fi
	@echo "PASS  the view read-back fails on the bad views"

# On the routed database: the SDC generator must stop at a constraint inside a proc and at an
# exception without a reason, the resolution check must fail on input budgets made 5 ps late, and
# the abstract must stop at an M9 shape that is not a supply pin.
HANDOFF_ROUTED_TEST := $(HANDOFF_TEST)/routed
HANDOFF_BAD_CONSTRAINTS := tests/cases/handoff_bad_constraints
test-handoff-routed: $(FLOW_BUILD)/10_final.odb $(FLOW_BUILD)/10_final.spef
	@rm -rf $(HANDOFF_ROUTED_TEST) && mkdir -p $(HANDOFF_ROUTED_TEST)/logs
	@for entry in "proc_load:set_load in load_outputs" "bare_exception:set_false_path has no comment"; do \
	  case=$${entry%%:*}; message=$${entry#*:}; \
	  mkdir -p $(HANDOFF_ROUTED_TEST)/$$case && cp constraints/*.sdc $(HANDOFF_ROUTED_TEST)/$$case/; \
	  { echo; cat $(HANDOFF_BAD_CONSTRAINTS)/$$case.sdc; } >> $(HANDOFF_ROUTED_TEST)/$$case/func.sdc; \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_ROUTED_TEST)/$$case HANDOFF_DIR=$(HANDOFF_ROUTED_TEST)/$$case HANDOFF_CORNER=SS \
	    HANDOFF_MODE=func $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_ROUTED_TEST)/logs/$$case.log 2>&1; status=$$?; \
	  grep -o "$$message.*" $(HANDOFF_ROUTED_TEST)/logs/$$case.log | head -1; \
	  [ $$status -ne 0 ] && grep -q "$$message" $(HANDOFF_ROUTED_TEST)/logs/$$case.log \
	    || { echo "FAIL  the SDC generator passed $$case"; exit 1; }; \
	done
	@export HANDOFF_DIR=$(HANDOFF_ROUTED_TEST) HANDOFF_CORNER=SS HANDOFF_MODE=func; \
	$(PNR) flow/handoff_sdc.tcl > $(HANDOFF_ROUTED_TEST)/logs/sdc.log 2>&1 || { tail -20 $(HANDOFF_ROUTED_TEST)/logs/sdc.log; exit 1; }; \
	awk -f tests/cases/handoff_bad_resolution/late_inputs.awk $(HANDOFF_ROUTED_TEST)/dmfb_func_SS.sdc \
	  > $(HANDOFF_ROUTED_TEST)/late_inputs.sdc; \
	HANDOFF_CHECK_SDC=$(HANDOFF_ROUTED_TEST)/late_inputs.sdc $(PNR) flow/handoff_sdc_check.tcl \
	  > $(HANDOFF_ROUTED_TEST)/logs/check.log 2>&1; status=$$?; \
	grep -E '^resolution' $(HANDOFF_ROUTED_TEST)/logs/check.log; \
	[ $$status -ne 0 ] && grep -q '^FAIL  in_valid max' $(HANDOFF_ROUTED_TEST)/logs/check.log \
	  || { echo "FAIL  the resolution check passed late input budgets"; exit 1; }
	@HANDOFF_BAD_DB=$(HANDOFF_ROUTED_TEST)/m9 $(PNR) tests/cases/handoff_bad_m9/stray_m9.tcl \
	  > $(HANDOFF_ROUTED_TEST)/logs/stray_m9.log 2>&1 || { tail -20 $(HANDOFF_ROUTED_TEST)/logs/stray_m9.log; exit 1; }
	@FLOW_BUILD=$(HANDOFF_ROUTED_TEST)/m9 HANDOFF_SPEF=$(FLOW_BUILD)/10_final.spef HANDOFF_CORNER=SS \
	  HANDOFF_DIR=$(HANDOFF_ROUTED_TEST)/m9 SDC_NO_DRIVERS=1 $(PNR) flow/handoff.tcl \
	  > $(HANDOFF_ROUTED_TEST)/logs/abstract.log 2>&1; status=$$?; \
	grep -o 'M9 holds .*' $(HANDOFF_ROUTED_TEST)/logs/abstract.log | head -1; \
	[ $$status -ne 0 ] && grep -q 'M9 holds [1-9][0-9]* shapes that are not VDD or VSS pins' $(HANDOFF_ROUTED_TEST)/logs/abstract.log \
	  || { echo "FAIL  the abstract passed an M9 shape that is not a supply pin"; exit 1; }
	@echo "PASS  the SDC generator, the resolution check and the abstract fail on their bad cases"

# SLVT share of the routed cells, and the static drop at the DAC's supply pins from sign-off's drop run
check-final: $(FLOW_BUILD)/10_final.def
	python3 scripts/check_final.py --def $< --vdd build/signoff/ir/VDD.voltage.csv --vss build/signoff/ir/VSS.voltage.csv

test-check-final:
	@python3 scripts/check_final.py --def tests/cases/final_bad/final_bad.def \
	  --vdd tests/cases/final_bad/VDD.voltage.csv --vss tests/cases/final_bad/VSS.voltage.csv \
	  > build/check_final_bad.log 2>&1; status=$$?; cat build/check_final_bad.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the bad case, not 1"; exit 1; fi; \
	for item in slvt dac_vdd; do \
	  grep -q "^FAIL  $$item" build/check_final_bad.log || { echo "FAIL  no miss reported for $$item"; exit 1; }; \
	done; \
	echo "PASS  the check fails on the bad case"

scan-shift-final: $(FLOW_BUILD)/10_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$<


# Picture
picture: $(FLOW_BUILD)/placed.png

$(STAMPS)/picture.sha256: $(FLOW_BUILD)/5_dplace.def FORCE
	$(call hash_inputs,picture,$(PICTURE_INPUTS))
$(FLOW_BUILD)/placed.png: $(STAMPS)/picture.sha256
	PICTURE_DEF=$(FLOW_BUILD)/5_dplace.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

# Picture of the routed layout, wires included
.PHONY: picture-routed
picture-routed: $(FLOW_BUILD)/routed.png

$(STAMPS)/picture_routed.sha256: $(FLOW_BUILD)/10_final.def FORCE
	$(call hash_inputs,picture_routed,flow/picture.tcl $(FLOW_BUILD)/10_final.def)
$(FLOW_BUILD)/routed.png: $(STAMPS)/picture_routed.sha256
	PICTURE_DEF=$(FLOW_BUILD)/10_final.def PICTURE_PNG=$@ PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/picture_routed.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture_routed.log; exit 1; }

# Floorplan check
check-floorplan: $(FLOW_BUILD)/5_dplace.def
	python3 scripts/check_floorplan.py $< --floorplan $(FLOW_BUILD)/1_floorplan.def

# The chains are stitched again by clock leaf at the tree stage, so the routed design is read too.
check-chains-final: $(FLOW_BUILD)/10_final.def
	python3 scripts/check_floorplan.py $< --chains-only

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

# The bad chains stand for a stitch gone wrong: two chains of four flops and one, a flop off the
# chains, a long link, crossings without a lockup latch and a chain that ends on a synchronizer.
test-check-chains:
	@mkdir -p build
	@python3 scripts/check_floorplan.py tests/cases/chains_bad.def --floorplan tests/cases/chains_bad.def \
	  > build/check_chains_bad.log 2>&1; \
	status=$$?; grep -E '^MISS  (chains|balance|on-chain|stitching|lockup|chain-ends)' build/check_chains_bad.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the bad chains, not 1"; exit 1; fi; \
	for item in chains balance on-chain stitching lockup chain-ends; do \
	  grep -q "^MISS  $$item" build/check_chains_bad.log || { echo "FAIL  no miss reported for $$item"; exit 1; }; \
	done; \
	echo "PASS  the check fails on the bad chains"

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

# Mutant stand-in on the observation copy
# The mutant check reads the RTL through Yosys with every keep attribute unset, and its clean-up
# removes the DAC macro, which has inputs only, with every cell that feeds only the macro. In the
# observation copy (scripts/mutant_obs_design.py, under $(STANDIN_DIR)/obs) the code bus also leaves
# dmfb through the port obs_code, so those cells stay and can be drawn, and every bench run gets
# +dac_obs_code, which makes each DAC comparison on that port at the macro's capture edge. The
# design and the draw's rules are unchanged; only the port is added in the copy. A failed check under
# its pending row ends as SIGNOFF OPEN with exit 0, so the target also reads the check's own line.
# STANDIN_SEED=N draws with --seed N, into a folder of its own.
STANDIN_DIR ?= build/standin
STANDIN_SEED ?=
STANDIN_DESIGN ?= design.json
STANDIN_CONFIG ?= signoff/dmfb.toml
STANDIN_OBS := $(STANDIN_DIR)/obs/design.json
STANDIN_OUT = $(STANDIN_DIR)/mutants$(if $(STANDIN_SEED),-seed$(STANDIN_SEED))
STANDIN_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(STANDIN_DESIGN))
.PHONY: mutants-standin mutants-standin-skip

$(STANDIN_OBS): $(STANDIN_DESIGN) $(STANDIN_RTL) $(BENCH_FILES) scripts/mutant_obs_design.py
	python3 scripts/mutant_obs_design.py --design $(STANDIN_DESIGN) --root . --out $(STANDIN_DIR)/obs

mutants-standin: $(STANDIN_OBS)
	set -o pipefail; signoff run $(STANDIN_CONFIG) -D design=$(STANDIN_OBS) --only mutants --out $(STANDIN_OUT) -j 4 \
	  $(if $(STANDIN_SEED),--seed $(STANDIN_SEED)) | tee $(STANDIN_OUT).log
	@grep -q '^PASS  mutants' $(STANDIN_OUT).log || { echo "FAIL  the mutant check did not pass"; exit 1; }

# The stand-in of release 1.0: the same check with +skip_dac_compare, which leaves the DAC comparisons
# out. Every cell that feeds only the macro is gone before a mutant is drawn, so none of them can be.
MUTANT_DESIGN := build/mutants/design.json
mutants-standin-skip:
	python3 scripts/mutant_standin_design.py --design design.json --out $(MUTANT_DESIGN)
	set -o pipefail; signoff run signoff/dmfb.toml -D design=$(MUTANT_DESIGN) --only mutants \
	  --out build/mutants-standin -j 4 | tee build/mutants/signoff.log
	@grep -q '^PASS  mutants' build/mutants/signoff.log || { echo "FAIL  the mutant check did not pass"; exit 1; }

# The new stand-in must reach what only the DAC sees, and the old one must not: on a copy of the RTL
# whose level table is indexed with the amplitude bits swapped (tests/cases/standin_level_swap.patch),
# the mutant check on the observation copy must find its runs failing on a DAC code with no mutant on,
# in the netlist as Yosys reads it, and the bench runs with +skip_dac_compare must all pass. The old
# stand-in's runs are judged by the bench check, on the RTL: its own mutant check would first draw
# every mutant, and its runs leave out every DAC comparison, the only place where the copy differs.
REACH_DIR := $(STANDIN_DIR)/reach
.PHONY: test-standin-reach
test-standin-reach:
	@rm -rf $(REACH_DIR) && mkdir -p $(REACH_DIR)
	@cp -r rtl $(REACH_DIR)/rtl
	@patch -s -p1 -d $(REACH_DIR) < tests/cases/standin_level_swap.patch
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  assert all(f.startswith("rtl/") for f in d["files"]), "an RTL file outside rtl/"; \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' \
	  $(REACH_DIR)
	@python3 scripts/mutant_obs_design.py --design $(REACH_DIR)/design.json --root . --out $(REACH_DIR)/obs
	@python3 scripts/mutant_standin_design.py --design $(REACH_DIR)/design.json --out $(REACH_DIR)/skip/design.json
	@signoff run signoff/dmfb.toml -D design=$(REACH_DIR)/obs/design.json --only mutants --out $(REACH_DIR)/new \
	  -j 4 > $(REACH_DIR)/new.log 2>&1 & \
	signoff run signoff/dmfb.toml -D design=$(REACH_DIR)/skip/design.json --only bench --out $(REACH_DIR)/old \
	  -j 4 > $(REACH_DIR)/old.log 2>&1; wait
	@grep -o 'with no mutant on, run [^ ]* of dmfb_tb does not pass[^;]*' $(REACH_DIR)/new.log | head -1
	@echo "new stand-in, runs failing with no mutant on: $$(grep -l 'BENCH FAIL' $(REACH_DIR)/new/mutants/bench0/*.log \
	  2>/dev/null | sed 's|.*/test=||; s|,dac_obs_code.log||' | tr '\n' ' ')"
	@grep -E '^(PASS|FAIL|ERROR|OPEN) +bench' $(REACH_DIR)/old.log | sed 's/^/old stand-in: /'
	@grep -q 'with no mutant on, run .* does not pass on the RTL as Yosys reads it: BENCH FAIL.* code register' \
	  $(REACH_DIR)/new.log || { echo "FAIL  the new stand-in's runs did not fail on a DAC code of the swapped level table"; exit 1; }
	@grep -q '^PASS  bench' $(REACH_DIR)/old.log \
	  || { echo "FAIL  the runs with +skip_dac_compare did not all pass on the swapped level table"; exit 1; }
	@echo "PASS  the new stand-in fails on the swapped level table, the old one passes it"

# Constraints and taps on the placed design, in every mode and corner
.PHONY: signoff-early
signoff-early: $(FLOW_BUILD)/5_dplace.def
	signoff run signoff/dmfb.toml -j 8 --early $< --out build/signoff-early

# Continuous integration: everything above, from a clean checkout
# CI runs in parts side by side, each part a make of its own that takes its steps one after another.
# The parts in CI_PARTS start at once, since they read only the sources and what they build
# themselves. The release lines in CI_LINES wait for the shared builds that they read: 1.0's
# synthesis and floorplan (2.0 and the 1.2 base copy its pins, the base places its netlist) and the
# patched copy's synthesis (3.0 places it). The patched copies themselves are made first, in a row,
# since nearly every part reads one. Release 4.1 makes its own copy and synthesis, so its parts join
# with CI_PARTS += at the end of this file.
CI_COPIES := tone-src fast-src
CI_PARTS := ci-sources mutants-standin mutants-standin-tone test-standin-reach
CI_LINES := ci-compact ci-fast ci-1.0 ci-spare
CI_SHARED := ci-synth ci-synth-tone
ci-part-ci-1.0 ci-part-ci-fast ci-part-ci-spare: ci-part-ci-synth
ci-part-ci-compact: ci-part-ci-synth-tone

# The simulator's runs on the 1.0 bench and the tone bad case share build/tb-poppy/cache, so they stay
# in one part.
CI_STEPS_ci-sources := test-model signoff-sources signoff-sources-tone signoff-sources-fast check-views \
  test-check-floorplan test-check-chains sim-xcheck test-xcheck test-idle-edge test-tone-swap test-check-final \
  test-handoff-sdc test-handoff-views test-check-wiring test-check-dac-pins test-check-signoff-rows
CI_STEPS_ci-synth := floorplan
CI_STEPS_ci-synth-tone = $(TONE_NETLIST)
CI_STEPS_ci-1.0 := place gate-checks test-gate-checks check-floorplan scan-shift test-scan-shift equiv-placed \
  test-clock-report signoff-early
CI_STEPS_ci-fast := fast-place gate-checks-fast check-floorplan-fast test-check-floorplan-fast equiv-placed-fast \
  signoff-early-fast
CI_STEPS_ci-spare := spare-place gate-checks-spare check-spares-placed test-check-spares-placed

# Threads of synthesis, the layout stages, equivalence and the scan shift in each part that runs
# them. The lines and release 4.0's part take at most the machine's cores together, and the two
# syntheses take theirs before the lines start. The sign-off runs keep their own job counts. Every
# netlist and placed DEF of CI comes out the same at these counts as at 8.
CI_THREADS_ci-synth := 4
CI_THREADS_ci-synth-tone := 4
CI_THREADS_ci-compact := 3
CI_THREADS_ci-fast := 3
CI_THREADS_ci-1.0 := 3
CI_THREADS_ci-spare := 2
CI_CORES := $(shell nproc)

.PHONY: ci
ci:
	@$(foreach part,$(CI_SHARED) $(CI_LINES),$(if $(CI_THREADS_$(part)),,$(error no thread count for the CI part $(part))))
	@threads=$$(( $(foreach part,$(CI_PARTS) $(CI_LINES),$(or $(CI_THREADS_$(part)),0) +) 0 )); \
	echo "CI parts: $(CI_PARTS), then $(CI_LINES); $$threads threads on $(CI_CORES) cores"; \
	if [ $$threads -gt $(CI_CORES) ]; then echo "FAIL  the CI parts take $$threads threads, over $(CI_CORES) cores"; exit 1; fi
	@$(MAKE) --no-print-directory $(CI_COPIES)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_PARTS) $(CI_SHARED) $(CI_LINES)) -O \
	  $(addprefix ci-part-,$(CI_PARTS) $(CI_LINES)); status=$$?; \
	echo "make ci: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# One part: a target, or the steps of CI_STEPS_part, with the part's thread count if it has one.
# The part's make gets -j 1 and so leaves the jobserver (make warns of it), because several steps of a
# line build its layout through makes of their own, and two of them must never run at once.
ci-part-%:
	@start=$$(date +%s); echo "== $* $$(date +%H:%M:%S)$(if $(CI_THREADS_$*), on $(CI_THREADS_$*) threads)"; \
	$(MAKE) --no-print-directory -j 1 $(or $(CI_STEPS_$*),$*) \
	  $(if $(CI_THREADS_$*),PNR_THREADS=$(CI_THREADS_$*) THREADS=$(CI_THREADS_$*) SCAN_THREADS=$(CI_THREADS_$*)); \
	status=$$?; echo "== $* ends $$(date +%H:%M:%S) after $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Release 3.0 through detailed placement with its spares, gate checks, floorplan and spare checks with
# their bad cases, equivalence of the placed netlist and the early sign-off, one after another
.PHONY: ci-compact
ci-compact:
	$(MAKE) --no-print-directory compact-place gate-checks-compact check-floorplan-compact test-check-floorplan-compact \
	  check-spares-compact-placed test-check-spares-compact equiv-placed-compact signoff-early-compact

# Release 1.1
# The ECO works on copies, so that the 1.0 tree and database stay as they are and rebuild: the 1.0
# sources with eco/idle_odd.patch applied (build/tone/src), and the routed 1.0 database before fill
# (build/flow/9_eco.odb), which flow/tone_eco.tcl edits into build/tone/flow/9_eco.odb. The finish
# stage of 1.0 then runs on it unchanged. Synthesis of the patched copy, its equivalence with the
# layout and the tone bad case are in tools/tone.mk.
TONE_DIR := build/tone
TONE_SRC := $(TONE_DIR)/src
TONE_DESIGN := $(TONE_SRC)/design.json
TONE_FLOW := $(TONE_DIR)/flow
TONE_GDS := $(TONE_DIR)/gds/dmfb.gds
TONE_NETLIST := $(TONE_DIR)/synth/dmfb.v
TONE_SIGNOFF := build/signoff-tone
TONE_SIGNOFF_REPORT ?= $(TONE_SIGNOFF)/report.json
TONE_SOURCES = eco/idle_odd.patch scripts/tone_copy.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py \
                 tests/*.py tests/cases/*.patch tests/cases/*/*.hex))
TONE_TESTS := $(SIM_TESTS) tone

.PHONY: tone-src tone tone-eco tone-final signoff-tone-run clock-report-tone check-final-tone scan-shift-tone \
        check-floorplan-tone check-chains-tone sim-tone sim-xcheck-tone signoff-sources-tone handoff-tone

$(STAMPS)/tone_src.sha256: FORCE
	$(call hash_inputs,tone_src,$(TONE_SOURCES))
$(TONE_DESIGN): $(STAMPS)/tone_src.sha256
	python3 scripts/tone_copy.py --patch eco/idle_odd.patch --out $(TONE_SRC)
tone-src: $(TONE_DESIGN)

$(STAMPS)/tone_eco.sha256: $(FLOW_BUILD)/9_eco.odb FORCE
	$(call hash_inputs,tone_eco,flow/tone_eco.tcl $(LATE_COMMON) $(FLOW_BUILD)/9_eco.odb)
$(TONE_FLOW)/9_eco.odb: $(STAMPS)/tone_eco.sha256
	@mkdir -p $(TONE_FLOW)
	@echo "flow/tone_eco.tcl -> $(TONE_FLOW)/tone_eco.log"
	@FLOW_BUILD=$(TONE_FLOW) TONE_START=$(FLOW_BUILD)/9_eco.odb $(PNR) flow/tone_eco.tcl > $(TONE_FLOW)/tone_eco.log 2>&1 \
	  || { tail -20 $(TONE_FLOW)/tone_eco.log; exit 1; }
tone-eco: $(TONE_FLOW)/9_eco.odb
	@cat $(TONE_FLOW)/reports/tone.rpt

$(STAMPS)/tone_final.sha256: $(TONE_FLOW)/9_eco.odb FORCE
	$(call hash_inputs,tone_final,flow/finish.tcl $(LATE_COMMON) $(TONE_FLOW)/9_eco.odb)
$(TONE_FLOW)/10_final.odb: $(STAMPS)/tone_final.sha256
	@echo "flow/finish.tcl -> $(TONE_FLOW)/finish.log"
	@FLOW_BUILD=$(TONE_FLOW) $(PNR) flow/finish.tcl > $(TONE_FLOW)/finish.log 2>&1 || { tail -20 $(TONE_FLOW)/finish.log; exit 1; }
$(TONE_FLOW)/10_final.def $(TONE_FLOW)/10_final.v $(TONE_FLOW)/10_final.spef: $(TONE_FLOW)/10_final.odb
tone-final: $(TONE_FLOW)/10_final.odb

$(STAMPS)/tone_gds.sha256: $(TONE_FLOW)/10_final.def FORCE
	$(call hash_inputs,tone_gds,flow/gds.py views/dac_frontend.lef $(TONE_FLOW)/10_final.def)
$(TONE_GDS): $(STAMPS)/tone_gds.sha256
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/gds.py $(TONE_FLOW)/10_final.def $@ > $(dir $@)/gds.log 2>&1 || { tail -20 $(dir $@)/gds.log; exit 1; }
	@tail -1 $(dir $@)/gds.log

tone: $(TONE_GDS) $(TONE_NETLIST)

signoff-tone-run: $(TONE_GDS) $(TONE_NETLIST) $(VIEWS_CHECK)
	$(SIGNOFF_SERIAL) signoff run signoff/dmfb_tone.toml -j $(SIGNOFF_JOBS) --out $(TONE_SIGNOFF) $(SIGNOFF_ARGS)

signoff-sources-tone: $(TONE_DESIGN)
	signoff run signoff/dmfb_tone.toml -j 8 --only lock,design,bench --out $(TONE_SIGNOFF)-sources

# Own checks of release 1.1, on the ECO's database and the patched copy
clock-report-tone: $(TONE_FLOW)/10_final.spef
	@CLOCK_STAGE=10_final FLOW_BUILD=$(TONE_FLOW) $(PNR) scripts/clock_report.tcl > $(TONE_FLOW)/clock_report.log 2>&1; \
	status=$$?; cat $(TONE_FLOW)/reports/clock_report.rpt 2>/dev/null || tail -20 $(TONE_FLOW)/clock_report.log; exit $$status

check-final-tone: $(TONE_FLOW)/10_final.def
	python3 scripts/check_final.py --def $< --vdd $(TONE_SIGNOFF)/ir/VDD.voltage.csv --vss $(TONE_SIGNOFF)/ir/VSS.voltage.csv

scan-shift-tone: $(TONE_FLOW)/10_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< SCAN_DIR=$(TONE_DIR)/scan

# The ECO places cells after fill is taken out, so the floorplan check reads the routed database
# before fill, with the 1.0 floorplan.
check-floorplan-tone: $(TONE_FLOW)/9_eco.odb
	python3 scripts/check_floorplan.py $(TONE_FLOW)/9_eco.def --floorplan $(FLOW_BUILD)/1_floorplan.def

check-chains-tone: $(TONE_FLOW)/10_final.def
	python3 scripts/check_floorplan.py $< --chains-only

sim-tone: $(TONE_DESIGN)
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(TONE_DESIGN) BENCH_FILES=$(TONE_SRC)/tb/dmfb_tb.sv \
	  SIM_DIR=$(TONE_DIR)/tb SIM_TESTS="$(TONE_TESTS)"

sim-xcheck-tone: $(TONE_DESIGN)
	$(MAKE) --no-print-directory sim-xcheck DESIGN_JSON=$(TONE_DESIGN) BENCH_FILES=$(TONE_SRC)/tb/dmfb_tb.sv \
	  XCHECK_FILES=$(TONE_SRC)/tb/dmfb_xcheck_tb.sv SIM_POPPY_DIR=$(TONE_DIR)/tb-poppy

# Hand-off views of release 1.1, from the ECO's database. The 1.1 files are given as old, so that
# the 1.0 rules of the inner make never try to rebuild them in the 1.1 folder.
handoff-tone: $(TONE_FLOW)/10_final.odb $(TONE_FLOW)/10_final.spef $(TONE_GDS)
	$(MAKE) --no-print-directory handoff-1.0 -o $(TONE_FLOW)/10_final.odb -o $(TONE_FLOW)/10_final.spef \
	  -o $(TONE_FLOW)/10_final.def -o $(TONE_GDS) FLOW_BUILD=$(TONE_FLOW) GDS_DIR=$(TONE_DIR)/gds \
	  HANDOFF_DIR=$(TONE_DIR)/handoff SIGNOFF_REPORT=$(TONE_SIGNOFF_REPORT) HANDOFF_RELEASE=1.1

include tools/tone.mk

# The stand-in on the patched copy. The tone run is the configuration's extra bench run, which the
# observation copy's design file doesn't reach, so a copy of the configuration gives that run the
# port's define and plusarg too.
TONE_STANDIN_CONFIG := $(TONE_DIR)/standin/dmfb_tone.toml
.PHONY: mutants-standin-tone
mutants-standin-tone: $(TONE_DESIGN)
	@mkdir -p $(dir $(TONE_STANDIN_CONFIG))
	@sed -e 's|^plusargs = \["+test=tone"\]$$|plusargs = ["+test=tone +dac_obs_code"]\ndefines = ["DMFB_OBS_CODE"]|' \
	  -e 's|^include = .*|&\nname = "dmfb_tone"|' signoff/dmfb_tone.toml > $(TONE_STANDIN_CONFIG)
	@grep -q 'defines = \["DMFB_OBS_CODE"\]' $(TONE_STANDIN_CONFIG) || { echo "FAIL  the tone run's entry was not found"; exit 1; }
	$(MAKE) --no-print-directory mutants-standin STANDIN_DESIGN=$(TONE_DESIGN) STANDIN_CONFIG=$(TONE_STANDIN_CONFIG) \
	  STANDIN_DIR=$(TONE_DIR)/standin BENCH_FILES=$(TONE_SRC)/tb/dmfb_tb.sv

# Release 2.0: the 1.2 GHz grade
# A new implementation of release 1.1's function at 0.833 ns, in a build folder of its own: the
# 1.0 sources with eco/idle_odd.patch and then each of FAST_PATCHES applied (build/fast/src, whose
# design file gives the grade's periods), synthesized, placed and routed again by the same stage
# scripts with the grade's constraints (constraints/fast) and settings. The 1.0 and 1.1 folders,
# scripts and settings are untouched by it. Every stage of the grade is the 1.0 target run by an
# inner make with the grade's folders.
FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_DESIGN := $(FAST_SRC)/design.json
FAST_FLOW := $(FAST_DIR)/flow
FAST_NETLIST = $(FAST_DIR)/synth/dmfb.v
FAST_CONSTRAINTS := constraints/fast
FAST_PATCHES :=
FAST_SOURCES = $(TONE_SOURCES) scripts/fast_copy.py $(FAST_PATCHES)
# The grade's settings (physical design notes, section "Release 2.0"): the 1.0 core as given, its
# starting utilization at most 47%, the setup repair margins of 1.0 scaled to 0.833 ns, hold repair
# that leaves every path 40 ps of setup, so that its delays stay off the SRAM loop, and the pins of
# the 1.0 floorplan, so that the grade drops into a 1.0 slot with the chip's wiring unchanged.
FAST_CORE := 213.408 168.48
FAST_PINS := $(FLOW_BUILD)/1_floorplan.def
FAST_SETTINGS = FLOW_CORE="$(FAST_CORE)" FLOW_UTILIZATION_MAX=0.47 FLOW_CTS_SETUP_MARGIN=133 FLOW_GROUTE_SETUP_MARGIN=117 \
  FLOW_HOLD_SETUP_MARGIN=40 FLOW_PINS_FROM=$(FAST_PINS)
FAST_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(FAST_DESIGN) SYNTH_DIR=$(FAST_DIR)/synth \
  SYNTH_SDC=$(FAST_CONSTRAINTS)/func.sdc FLOW_BUILD=$(FAST_FLOW) FLOW_NETLIST=$(FAST_NETLIST) \
  FLOW_SDC=$(FAST_CONSTRAINTS)/func.sdc $(FAST_SETTINGS) EQCHECK_DIR=$(FAST_DIR)/eqcheck SCAN_DIR=$(FAST_DIR)/scan \
  GDS_DIR=$(FAST_DIR)/gds BENCH_FILES=$(FAST_SRC)/tb/dmfb_tb.sv SIM_PERIOD=0.833

.PHONY: fast-src fast-synth fast-place fast-route fast

$(STAMPS)/fast_src.sha256: FORCE
	$(call hash_inputs,fast_src,$(FAST_SOURCES))
$(FAST_DESIGN): $(STAMPS)/fast_src.sha256
	python3 scripts/fast_copy.py --patch eco/idle_odd.patch $(addprefix --then ,$(FAST_PATCHES)) --out $(FAST_SRC)
fast-src: $(FAST_DESIGN)

fast-synth: $(FAST_DESIGN)
	$(FAST_MAKE) synth
fast-place: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) place
fast-route: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) route
fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) gds synth

.PHONY: signoff-fast-run signoff-sources-fast signoff-early-fast gate-checks-fast equiv-placed-fast equiv-fast \
        check-floorplan-fast check-floorplan-fast-placed check-chains-fast clock-report-fast check-final-fast \
        scan-shift-fast scan-shift-fast-placed sim-fast sim-xcheck-fast mutants-standin-fast \
        test-check-floorplan-fast handoff-fast path-groups-fast
FAST_SIGNOFF := build/signoff-fast
FAST_SIGNOFF_REPORT ?= $(FAST_SIGNOFF)/report.json
FAST_TESTS := $(SIM_TESTS) tone

signoff-fast-run: $(FAST_DESIGN) $(FAST_PINS) $(VIEWS_CHECK)
	$(FAST_MAKE) gds synth
	$(SIGNOFF_SERIAL) signoff run signoff/dmfb_fast.toml -j $(SIGNOFF_JOBS) --out $(FAST_SIGNOFF) $(SIGNOFF_ARGS)

signoff-sources-fast: $(FAST_DESIGN)
	signoff run signoff/dmfb_fast.toml -j 8 --only lock,design,bench --out $(FAST_SIGNOFF)-sources

# Constraints and taps of the grade on its placed design
signoff-early-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) place
	signoff run signoff/dmfb_fast.toml -j 8 --early $(FAST_FLOW)/5_dplace.def --out $(FAST_SIGNOFF)-early

gate-checks-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) gate-checks
equiv-placed-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) equiv-placed
equiv-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) equiv-final

# The grade's floorplan is held to the 1.0 core and die, to a starting utilization of at most 47%
# and to a synthesized cell area of at most 5,169 um2, on the placed design; the routed design is
# read for the chains, which the tree stage stitches again.
FAST_FLOORPLAN_ARGS := --core $(FAST_CORE) --utilization-max 0.47 --cell-area-max 5169
check-floorplan-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) place
	python3 scripts/check_floorplan.py $(FAST_FLOW)/5_dplace.def --floorplan $(FAST_FLOW)/1_floorplan.def \
	  $(FAST_FLOORPLAN_ARGS)
check-chains-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) final
	python3 scripts/check_floorplan.py $(FAST_FLOW)/10_final.def --chains-only

# The same check must fail on the grade's netlist padded with 400 um2 of unconnected flops, which
# takes it over the area budget and the utilization ceiling, and the floorplan stage must stop on
# it when given the ceiling. The padded cells are never placed, so the check reads the padded
# floorplan as the starting point of the grade's own placed design.
FAST_BAD := $(FAST_DIR)/floorplan-bad
test-check-floorplan-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) place
	@rm -rf $(FAST_BAD) && mkdir -p $(FAST_BAD)/stop
	@python3 tests/cases/fast_over_budget/pad_netlist.py $(FAST_NETLIST) $(FAST_BAD)/dmfb.v --area 400
	@FLOW_BUILD=$(FAST_BAD)/stop FLOW_NETLIST=$(FAST_BAD)/dmfb.v FLOW_CORE="$(FAST_CORE)" FLOW_UTILIZATION_MAX=0.47 \
	  $(PNR) flow/floorplan.tcl > $(FAST_BAD)/stop/floorplan.log 2>&1; status=$$?; \
	grep -o 'cells and macros fill .*' $(FAST_BAD)/stop/floorplan.log | head -1; \
	[ $$status -ne 0 ] && grep -q "over the grade's 0.470" $(FAST_BAD)/stop/floorplan.log \
	  || { echo "FAIL  the floorplan stage did not stop on the padded netlist"; exit 1; }
	@FLOW_BUILD=$(FAST_BAD) FLOW_NETLIST=$(FAST_BAD)/dmfb.v FLOW_CORE="$(FAST_CORE)" \
	  $(PNR) flow/floorplan.tcl > $(FAST_BAD)/floorplan.log 2>&1 || { tail -20 $(FAST_BAD)/floorplan.log; exit 1; }
	@python3 scripts/check_floorplan.py $(FAST_FLOW)/5_dplace.def --floorplan $(FAST_BAD)/1_floorplan.def \
	  $(FAST_FLOORPLAN_ARGS) > $(FAST_BAD)/check.log 2>&1; status=$$?; \
	grep -E '^(PASS|MISS)  (outline|utilization|cell_area)' $(FAST_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the padded netlist, not 1"; exit 1; fi; \
	for item in utilization cell_area; do \
	  grep -q "^MISS  $$item" $(FAST_BAD)/check.log || { echo "FAIL  no miss reported for $$item"; exit 1; }; \
	done; \
	grep -q '^PASS  outline' $(FAST_BAD)/check.log || { echo "FAIL  the outline of the padded floorplan moved"; exit 1; }; \
	echo "PASS  the grade's floorplan check and stage fail on the netlist over the budget"

# Clock report, SLVT share and DAC pin drop, scan shift and the four-state check of the grade
clock-report-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) clock-report
check-final-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) final
	python3 scripts/check_final.py --def $(FAST_FLOW)/10_final.def --vdd $(FAST_SIGNOFF)/ir/VDD.voltage.csv \
	  --vss $(FAST_SIGNOFF)/ir/VSS.voltage.csv
scan-shift-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) scan-shift-final
scan-shift-fast-placed: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) scan-shift

# Every bench run of 1.1 and the tone run on the grade's copy, at the grade's clock period
sim-fast: $(FAST_DESIGN)
	$(FAST_MAKE) sim SIM_DIR=$(FAST_DIR)/tb SIM_TESTS="$(FAST_TESTS)"
sim-xcheck-fast: $(FAST_DESIGN)
	$(FAST_MAKE) sim-xcheck XCHECK_FILES=$(FAST_SRC)/tb/dmfb_xcheck_tb.sv SIM_POPPY_DIR=$(FAST_DIR)/tb-poppy

# Worst setup paths at SS by group on a stage of the grade (PATHS_STAGE, 5_dplace by default)
PATHS_STAGE ?= 5_dplace
path-groups-fast: $(FAST_DESIGN)
	@FLOW_BUILD=$(FAST_FLOW) FLOW_SDC=$(FAST_CONSTRAINTS)/func.sdc PATHS_STAGE=$(PATHS_STAGE) \
	  $(PNR) scripts/path_groups.tcl > $(FAST_FLOW)/path_groups_$(PATHS_STAGE).log 2>&1 \
	  || { tail -20 $(FAST_FLOW)/path_groups_$(PATHS_STAGE).log; exit 1; }
	@cat $(FAST_FLOW)/reports/path_groups_$(PATHS_STAGE).rpt

# Hand-off views of release 2.0, from the grade's routed database, with its own constraints and limits
handoff-fast: $(FAST_DESIGN) $(FAST_PINS)
	$(FAST_MAKE) final gds
	$(FAST_MAKE) handoff-1.0 -o $(FAST_FLOW)/10_final.odb -o $(FAST_FLOW)/10_final.spef -o $(FAST_FLOW)/10_final.def \
	  -o $(FAST_DIR)/gds/dmfb.gds HANDOFF_DIR=$(FAST_DIR)/handoff SIGNOFF_REPORT=$(FAST_SIGNOFF_REPORT) \
	  HANDOFF_RELEASE=2.0 HANDOFF_LIMITS=signoff/dmfb_fast.limits.toml HANDOFF_CONSTRAINTS=$(FAST_CONSTRAINTS)

# Own checks of release 2.0 in make signoff
OWN_CHECKS_FAST := clock-report-fast check-final-fast scan-shift-fast equiv-fast check-floorplan-fast check-chains-fast \
                   sim-fast sim-xcheck-fast mutants-standin-fast

# The stand-in on the grade's copy, as for release 1.1: a copy of the configuration gives the tone
# run, its extra bench run, the observation port's define and plusarg too.
FAST_STANDIN_CONFIG := $(FAST_DIR)/standin/dmfb_fast.toml
mutants-standin-fast: $(FAST_DESIGN)
	@mkdir -p $(dir $(FAST_STANDIN_CONFIG))
	@sed -e 's|^plusargs = \["+test=tone"\]$$|plusargs = ["+test=tone +dac_obs_code"]\ndefines = ["DMFB_OBS_CODE"]|' \
	  -e 's|^include = .*|&\nname = "dmfb_fast"|' signoff/dmfb_fast.toml > $(FAST_STANDIN_CONFIG)
	@grep -q 'defines = \["DMFB_OBS_CODE"\]' $(FAST_STANDIN_CONFIG) || { echo "FAIL  the tone run's entry was not found"; exit 1; }
	$(MAKE) --no-print-directory mutants-standin STANDIN_DESIGN=$(FAST_DESIGN) STANDIN_CONFIG=$(FAST_STANDIN_CONFIG) \
	  STANDIN_DIR=$(FAST_DIR)/standin BENCH_FILES=$(FAST_SRC)/tb/dmfb_tb.sv

# Release 1.2's base: release 1.0's netlist placed and routed again with spare cells
# The 1.0 netlist and constraints in a build folder of their own, floorplanned in the 1.0 core with
# the 1.0 pins as the grade is, and given spare cells after global placement (flow/spares.tcl).
# Every stage is the 1.0 target run by an inner make with the base's folder and settings; the 1.0,
# 1.1 and 2.0 folders, scripts and settings are untouched by it.
SPARE_DIR := build/spare
SPARE_FLOW := $(SPARE_DIR)/flow
SPARE_CORE := 213.408 168.48
SPARE_PINS := build/flow/1_floorplan.def
SPARE_SETTINGS = FLOW_CORE="$(SPARE_CORE)" FLOW_PINS_FROM=$(SPARE_PINS) FLOW_SPARES=flow/spares.tcl
SPARE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(SPARE_FLOW) $(SPARE_SETTINGS) EQCHECK_DIR=$(SPARE_DIR)/eqcheck \
  SCAN_DIR=$(SPARE_DIR)/scan GDS_DIR=$(SPARE_DIR)/gds

.PHONY: spare-place spare-route spare
spare-place: $(SPARE_PINS)
	$(SPARE_MAKE) place
spare-route: $(SPARE_PINS)
	$(SPARE_MAKE) route
spare: $(SPARE_PINS)
	$(SPARE_MAKE) gds

# The base's final files for the rules of release 1.2, which the inner make brings up to date. The
# inner make has the flow's own rules for them.
ifneq ($(FLOW_BUILD),$(SPARE_FLOW))
$(SPARE_FLOW)/10_final.odb $(SPARE_FLOW)/10_final.def: $(SPARE_PINS) FORCE
	$(SPARE_MAKE) final
endif

.PHONY: signoff-spare-run signoff-early-spare gate-checks-spare clock-report-spare check-final-spare scan-shift-spare \
        equiv-spare check-floorplan-spare check-chains-spare sim-xcheck-spare mutants-standin-spare handoff-spare
SPARE_SIGNOFF := build/signoff-spare
SPARE_SIGNOFF_REPORT ?= $(SPARE_SIGNOFF)/report.json

signoff-spare-run: $(SPARE_PINS) $(VIEWS_CHECK)
	$(SPARE_MAKE) gds
	$(SIGNOFF_SERIAL) signoff run signoff/dmfb_spare.toml -j $(SIGNOFF_JOBS) --out $(SPARE_SIGNOFF) $(SIGNOFF_ARGS)

# Constraints and taps of the base on its placed design, and the gate checks
signoff-early-spare: $(SPARE_PINS)
	$(SPARE_MAKE) place
	signoff run signoff/dmfb_spare.toml -j 8 --early $(SPARE_FLOW)/5_dplace.def --out $(SPARE_SIGNOFF)-early
gate-checks-spare: $(SPARE_PINS)
	$(SPARE_MAKE) gate-checks

# Own checks of the base: those of release 1.0 on its layout. The RTL is 1.0's, so the four-state
# check and the mutant stand-in run on the 1.0 sources into the base's own folders.
clock-report-spare: $(SPARE_PINS)
	$(SPARE_MAKE) clock-report
check-final-spare: $(SPARE_PINS)
	$(SPARE_MAKE) final
	python3 scripts/check_final.py --def $(SPARE_FLOW)/10_final.def --vdd $(SPARE_SIGNOFF)/ir/VDD.voltage.csv \
	  --vss $(SPARE_SIGNOFF)/ir/VSS.voltage.csv
scan-shift-spare: $(SPARE_PINS)
	$(SPARE_MAKE) scan-shift-final
equiv-spare: $(SPARE_PINS)
	$(SPARE_MAKE) equiv-final

# The base is checked on its routed DEF before fill against its own floorplan, held to the 1.0 core,
# and its chains on the final DEF.
check-floorplan-spare: $(SPARE_PINS)
	$(SPARE_MAKE) final
	python3 scripts/check_floorplan.py $(SPARE_FLOW)/9_eco.def --floorplan $(SPARE_FLOW)/1_floorplan.def --core $(SPARE_CORE)
check-chains-spare: $(SPARE_PINS)
	$(SPARE_MAKE) final
	python3 scripts/check_floorplan.py $(SPARE_FLOW)/10_final.def --chains-only
sim-xcheck-spare:
	$(MAKE) --no-print-directory sim-xcheck SIM_POPPY_DIR=$(SPARE_DIR)/tb-poppy
mutants-standin-spare:
	$(MAKE) --no-print-directory mutants-standin STANDIN_DIR=$(SPARE_DIR)/standin

# The base may lose at most 10 ps of setup or hold at the DAC code pins against 1.0, at any corner
# (scripts/dac_pins.tcl on both final databases). The bad case holds the figures of run B2, whose
# column groups stood in the band that faces the DAC.
.PHONY: check-dac-pins-spare test-check-dac-pins
check-dac-pins-spare: $(FLOW_BUILD)/10_final.spef $(SPARE_PINS)
	$(SPARE_MAKE) final
	@$(PNR) scripts/dac_pins.tcl > $(FLOW_BUILD)/dac_pins.log 2>&1 || { tail -20 $(FLOW_BUILD)/dac_pins.log; exit 1; }
	@FLOW_BUILD=$(SPARE_FLOW) $(PNR) scripts/dac_pins.tcl > $(SPARE_FLOW)/dac_pins.log 2>&1 \
	  || { tail -20 $(SPARE_FLOW)/dac_pins.log; exit 1; }
	python3 scripts/compare_dac_pins.py $(FLOW_BUILD)/reports/dac_pins.rpt $(SPARE_FLOW)/reports/dac_pins.rpt

test-check-dac-pins:
	@python3 scripts/compare_dac_pins.py tests/cases/dac_pins_bad/released.rpt tests/cases/dac_pins_bad/base_run_b2.rpt; \
	status=$$?; if [ $$status -ne 1 ]; then echo "FAIL  the comparison returned $$status on run B2, not 1"; exit 1; fi; \
	echo "PASS  the DAC pin comparison fails on run B2"

# Spare check of the base (scripts/check_spares.py)
# The spares against the spare script's plan and report: inputs on their group's ties, outputs
# without load, the flops on ungated leaves of clk and on the chains, the reach of the uniform mix,
# the density about release 1.1's change, the flops about the register file and the area. The 1.1
# change's cells come from release 1.1's routed DEF, or in CI, which builds no 1.1 layout, from
# flow/tone_places.txt, the list that the check wrote from that DEF; check-tone-places holds the list
# to a fresh one. CI checks the placed base (SPARE_CHECK_STAGE=5_dplace).
SPARE_CHECK_STAGE ?= 10_final
SPARE_TONE_ARGS ?= --tone-def $(TONE_FLOW)/10_final.def
SPARE_CHECK_PREREQUISITES = $(SPARE_PINS) $(SYNTH_NETLIST) $(if $(findstring --tone-def,$(SPARE_TONE_ARGS)),$(TONE_FLOW)/10_final.def)
SPARE_CHECK_ARGS = --report $(SPARE_FLOW)/reports/spares.rpt --synth-summary $(SYNTH_DIR)/summary.txt $(SPARE_TONE_ARGS)
SPARE_BAD := $(SPARE_DIR)/spares-bad
.PHONY: check-spares test-check-spares check-tone-places
check-spares: $(SPARE_CHECK_PREREQUISITES)
	$(SPARE_MAKE) $(if $(filter 10_final,$(SPARE_CHECK_STAGE)),final,place)
	python3 scripts/check_spares.py --def $(SPARE_FLOW)/$(SPARE_CHECK_STAGE).def $(SPARE_CHECK_ARGS) \
	  --list $(SPARE_DIR)/spares_$(SPARE_CHECK_STAGE).txt

# The bad case is a copy of the base with a spare removed, a spare input off its tie, a spare
# output on a functional net, a spare flop on a leaf of axi_clk and one behind a clock gate, and
# the uniform spares gone from a corner of the core. Each FAIL line must name what was broken.
test-check-spares: $(SPARE_CHECK_PREREQUISITES)
	$(SPARE_MAKE) $(if $(filter 10_final,$(SPARE_CHECK_STAGE)),final,place)
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@python3 tests/cases/spares_bad/break_spares.py $(SPARE_FLOW)/$(SPARE_CHECK_STAGE).def $(SPARE_BAD)/bad.def \
	  > $(SPARE_BAD)/break.log 2>&1 || { cat $(SPARE_BAD)/break.log; echo "FAIL  the bad case was not written"; exit 1; }
	@python3 scripts/check_spares.py --def $(SPARE_BAD)/bad.def $(SPARE_CHECK_ARGS) --list $(SPARE_BAD)/spares.txt \
	  > $(SPARE_BAD)/check.log 2>&1; \
	status=$$?; cat $(SPARE_BAD)/break.log $(SPARE_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the bad case, not 1"; exit 1; fi; \
	for item in count tied unloaded clock reach; do \
	  grep -q "^FAIL  $$item " $(SPARE_BAD)/check.log || { echo "FAIL  no failure reported for $$item"; exit 1; }; \
	done; \
	grep '^expect' $(SPARE_BAD)/break.log | while read -r _ item word; do \
	  grep "^FAIL  $$item " $(SPARE_BAD)/check.log | grep -qF -- "$$word" \
	    || { echo "FAIL  the $$item failure does not name $$word"; exit 1; }; \
	done || exit 1; \
	echo "PASS  the spare check fails on the bad case"

# The same check and its bad case on the placed base, for CI
.PHONY: check-spares-placed test-check-spares-placed
check-spares-placed:
	$(MAKE) --no-print-directory check-spares SPARE_CHECK_STAGE=5_dplace SPARE_TONE_ARGS="--tone-places flow/tone_places.txt"
test-check-spares-placed:
	$(MAKE) --no-print-directory test-check-spares SPARE_CHECK_STAGE=5_dplace SPARE_TONE_ARGS="--tone-places flow/tone_places.txt"

check-tone-places: $(TONE_FLOW)/10_final.def
	@mkdir -p $(SPARE_DIR)
	@python3 scripts/check_spares.py --tone-def $< --write-tone-places $(SPARE_DIR)/tone_places.txt
	@if diff <(grep -v '^#' flow/tone_places.txt) <(grep -v '^#' $(SPARE_DIR)/tone_places.txt) > /dev/null; then \
	  echo "PASS  flow/tone_places.txt equals a fresh list from $<"; \
	else echo "FAIL  flow/tone_places.txt differs from a fresh list from $<"; exit 1; fi

# Hand-off views of the base
handoff-spare: $(SPARE_PINS) $(TONE_FLOW)/10_final.def
	$(SPARE_MAKE) final gds
	python3 scripts/check_spares.py --def $(SPARE_FLOW)/10_final.def $(SPARE_CHECK_ARGS) --left $(SPARE_DIR)/spares.txt \
	  > $(SPARE_DIR)/spares_left.log || { cat $(SPARE_DIR)/spares_left.log; exit 1; }
	$(SPARE_MAKE) handoff-1.0 -o $(SPARE_FLOW)/10_final.odb -o $(SPARE_FLOW)/10_final.spef -o $(SPARE_FLOW)/10_final.def \
	  -o $(SPARE_DIR)/gds/dmfb.gds HANDOFF_DIR=$(SPARE_DIR)/handoff SIGNOFF_REPORT=$(SPARE_SIGNOFF_REPORT) \
	  HANDOFF_RELEASE="1.2 base" HANDOFF_EXTRA=$(SPARE_DIR)/spares.txt

OWN_CHECKS_SPARE := clock-report-spare check-dac-pins-spare test-check-dac-pins check-final-spare scan-shift-spare equiv-spare check-floorplan-spare \
                    check-chains-spare check-spares test-check-spares check-tone-places sim-xcheck-spare \
                    mutants-standin-spare

# Release 1.2: release 1.1's function on the routed base in metal only
# flow/metal_eco.tcl edits a copy of the base's final database (fill in place) onto free spares
# and writes it as DEF with the touched nets unrouted. flow/metal_route.tcl routes those nets in a
# session of its own in which every other net is held as special wiring, scripts/def_splice.py puts
# their wiring into the edited DEF, and the 1.0 finish stage runs on the result. The patched copy of
# the sources and its synthesis are release 1.1's.
METAL_DIR := build/metal
METAL_FLOW := $(METAL_DIR)/flow
METAL_GDS := $(METAL_DIR)/gds/dmfb.gds

.PHONY: metal-eco metal-final metal
$(STAMPS)/metal_eco.sha256: $(SPARE_FLOW)/10_final.odb FORCE
	$(call hash_inputs,metal_eco,flow/metal_eco.tcl $(LATE_COMMON) $(SPARE_FLOW)/10_final.odb)
$(METAL_FLOW)/9_metal_edit.def: $(STAMPS)/metal_eco.sha256
	@mkdir -p $(METAL_FLOW)
	@echo "flow/metal_eco.tcl -> $(METAL_FLOW)/metal_eco.log"
	@FLOW_BUILD=$(METAL_FLOW) METAL_START=$(SPARE_FLOW)/10_final.odb $(PNR) flow/metal_eco.tcl \
	  > $(METAL_FLOW)/metal_eco.log 2>&1 || { tail -20 $(METAL_FLOW)/metal_eco.log; exit 1; }

$(METAL_FLOW)/reports/metal_nets.txt $(METAL_FLOW)/reports/metal_pin_vias.txt \
  $(METAL_FLOW)/reports/metal_nets_removed.txt: $(METAL_FLOW)/9_metal_edit.def

$(STAMPS)/metal_route.sha256: $(METAL_FLOW)/9_metal_edit.def FORCE
	$(call hash_inputs,metal_route,flow/metal_route.tcl flow/pin_via_master.tcl flow/common.tcl \
	  $(METAL_FLOW)/9_metal_edit.def $(METAL_FLOW)/reports/metal_nets.txt $(METAL_FLOW)/reports/metal_pin_vias.txt)
$(METAL_FLOW)/9_metal_routed.def: $(STAMPS)/metal_route.sha256
	@echo "flow/metal_route.tcl -> $(METAL_FLOW)/metal_route.log"
	@FLOW_BUILD=$(METAL_FLOW) METAL_EDITED_DEF=$(METAL_FLOW)/9_metal_edit.def METAL_NETS=$(METAL_FLOW)/reports/metal_nets.txt \
	  METAL_PIN_VIAS=$(METAL_FLOW)/reports/metal_pin_vias.txt \
	  METAL_ROUTED_DEF=$@ $(PNR) flow/metal_route.tcl > $(METAL_FLOW)/metal_route.log 2>&1 \
	  || { tail -20 $(METAL_FLOW)/metal_route.log; exit 1; }

# The route frees held nets near markers that stay, and lists every net that it routed.
$(METAL_FLOW)/reports/metal_nets_routed.txt: $(METAL_FLOW)/9_metal_routed.def

$(STAMPS)/metal_splice.sha256: $(METAL_FLOW)/9_metal_routed.def FORCE
	$(call hash_inputs,metal_splice,scripts/def_splice.py flow/metal_read.tcl flow/common.tcl \
	  $(METAL_FLOW)/9_metal_edit.def $(METAL_FLOW)/9_metal_routed.def $(METAL_FLOW)/reports/metal_nets_routed.txt)
$(METAL_FLOW)/9_eco.odb: $(STAMPS)/metal_splice.sha256
	python3 scripts/def_splice.py $(METAL_FLOW)/9_metal_edit.def $(METAL_FLOW)/9_metal_routed.def \
	  $(METAL_FLOW)/reports/metal_nets_routed.txt $(METAL_FLOW)/9_eco.def
	@FLOW_BUILD=$(METAL_FLOW) METAL_SPLICED_DEF=$(METAL_FLOW)/9_eco.def $(PNR) flow/metal_read.tcl \
	  > $(METAL_FLOW)/metal_read.log 2>&1 || { tail -20 $(METAL_FLOW)/metal_read.log; exit 1; }
metal-eco: $(METAL_FLOW)/9_eco.odb
	@cat $(METAL_FLOW)/reports/metal.rpt

$(STAMPS)/metal_final.sha256: $(METAL_FLOW)/9_eco.odb FORCE
	$(call hash_inputs,metal_final,flow/finish.tcl $(LATE_COMMON) $(METAL_FLOW)/9_eco.odb)
$(METAL_FLOW)/10_final.odb: $(STAMPS)/metal_final.sha256
	@echo "flow/finish.tcl -> $(METAL_FLOW)/finish.log"
	@FLOW_BUILD=$(METAL_FLOW) $(PNR) flow/finish.tcl > $(METAL_FLOW)/finish.log 2>&1 || { tail -20 $(METAL_FLOW)/finish.log; exit 1; }
$(METAL_FLOW)/10_final.def $(METAL_FLOW)/10_final.v $(METAL_FLOW)/10_final.spef: $(METAL_FLOW)/10_final.odb
metal-final: $(METAL_FLOW)/10_final.odb

$(STAMPS)/metal_gds.sha256: $(METAL_FLOW)/10_final.def FORCE
	$(call hash_inputs,metal_gds,flow/gds.py views/dac_frontend.lef $(METAL_FLOW)/10_final.def)
$(METAL_GDS): $(STAMPS)/metal_gds.sha256
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/gds.py $(METAL_FLOW)/10_final.def $@ > $(dir $@)/gds.log 2>&1 || { tail -20 $(dir $@)/gds.log; exit 1; }
	@tail -1 $(dir $@)/gds.log

metal: $(METAL_GDS) $(TONE_NETLIST)

.PHONY: signoff-metal-run signoff-sources-metal clock-report-metal check-final-metal scan-shift-metal equiv-metal \
        check-chains-metal check-spares-metal sim-metal sim-xcheck-metal test-tone-swap-metal mutants-standin-metal \
        handoff-metal
METAL_SIGNOFF := build/signoff-metal
METAL_SIGNOFF_REPORT ?= $(METAL_SIGNOFF)/report.json

signoff-metal-run: $(METAL_GDS) $(TONE_NETLIST) $(VIEWS_CHECK)
	$(SIGNOFF_SERIAL) signoff run signoff/dmfb_metal.toml -j $(SIGNOFF_JOBS) --out $(METAL_SIGNOFF) $(SIGNOFF_ARGS)

signoff-sources-metal: $(TONE_DESIGN)
	signoff run signoff/dmfb_metal.toml -j 8 --only lock,design,bench --out $(METAL_SIGNOFF)-sources

# Own checks of release 1.2: those of release 1.1 on the metal change's layout and the patched copy
clock-report-metal: $(METAL_FLOW)/10_final.spef
	@CLOCK_STAGE=10_final FLOW_BUILD=$(METAL_FLOW) $(PNR) scripts/clock_report.tcl > $(METAL_FLOW)/clock_report.log 2>&1; \
	status=$$?; cat $(METAL_FLOW)/reports/clock_report.rpt 2>/dev/null || tail -20 $(METAL_FLOW)/clock_report.log; exit $$status

check-final-metal: $(METAL_FLOW)/10_final.def
	python3 scripts/check_final.py --def $< --vdd $(METAL_SIGNOFF)/ir/VDD.voltage.csv --vss $(METAL_SIGNOFF)/ir/VSS.voltage.csv

scan-shift-metal: $(METAL_FLOW)/10_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< SCAN_DIR=$(METAL_DIR)/scan

# The spare flops that hold the new registers keep their names in the layout, so a copy of the
# netlist gives them their registers' names (the stage's metal_registers.txt), by which the check
# pairs registers.
equiv-metal: $(METAL_FLOW)/10_final.v $(TONE_NETLIST)
	python3 scripts/rename_registers.py $< $(METAL_FLOW)/reports/metal_registers.txt $(METAL_DIR)/equiv.v
	$(MAKE) --no-print-directory eqcheck DESIGN_JSON=$(TONE_DESIGN) SYNTH_DIR=$(TONE_DIR)/synth \
	  EQCHECK_DIR=$(METAL_DIR)/eqcheck EQCHECK_NETLIST=$(METAL_DIR)/equiv.v EQCHECK_IGNORED="$(PHYSICAL_ONLY_CELLS)"

check-chains-metal: $(METAL_FLOW)/10_final.def
	python3 scripts/check_floorplan.py $< --chains-only

sim-metal: $(TONE_DESIGN)
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(TONE_DESIGN) BENCH_FILES=$(TONE_SRC)/tb/dmfb_tb.sv \
	  SIM_DIR=$(METAL_DIR)/tb SIM_TESTS="$(TONE_TESTS)"

sim-xcheck-metal: $(TONE_DESIGN)
	$(MAKE) --no-print-directory sim-xcheck DESIGN_JSON=$(TONE_DESIGN) BENCH_FILES=$(TONE_SRC)/tb/dmfb_tb.sv \
	  XCHECK_FILES=$(TONE_SRC)/tb/dmfb_xcheck_tb.sv SIM_POPPY_DIR=$(METAL_DIR)/tb-poppy

test-tone-swap-metal: $(TONE_DESIGN)
	$(MAKE) --no-print-directory test-tone-swap TONE_BAD_DIR=$(METAL_DIR)/tone-bad

# The stand-in on the patched copy, as for release 1.1, under the release 1.2 configuration
METAL_STANDIN_CONFIG := $(METAL_DIR)/standin/dmfb_metal.toml
mutants-standin-metal: $(TONE_DESIGN)
	@mkdir -p $(dir $(METAL_STANDIN_CONFIG))
	@sed -e 's|^plusargs = \["+test=tone"\]$$|plusargs = ["+test=tone +dac_obs_code"]\ndefines = ["DMFB_OBS_CODE"]|' \
	  -e 's|^include = .*|&\nname = "dmfb_metal"|' signoff/dmfb_metal.toml > $(METAL_STANDIN_CONFIG)
	@grep -q 'defines = \["DMFB_OBS_CODE"\]' $(METAL_STANDIN_CONFIG) || { echo "FAIL  the tone run's entry was not found"; exit 1; }
	$(MAKE) --no-print-directory mutants-standin STANDIN_DESIGN=$(TONE_DESIGN) STANDIN_CONFIG=$(METAL_STANDIN_CONFIG) \
	  STANDIN_DIR=$(METAL_DIR)/standin BENCH_FILES=$(TONE_SRC)/tb/dmfb_tb.sv

# Wiring check of release 1.2
# The metal ECO reroutes only the nets whose pins change, which its stage lists. Every other net,
# the power wiring, the cells and the pins must match the base, and the layers that the listed
# nets change are counted as the ECO's masks.
.PHONY: check-wiring test-check-wiring
check-wiring: $(SPARE_FLOW)/10_final.def $(METAL_FLOW)/10_final.def $(METAL_FLOW)/reports/metal_nets_routed.txt
	python3 scripts/check_wiring.py --base $(SPARE_FLOW)/10_final.def --final $(METAL_FLOW)/10_final.def \
	  --listed $(METAL_FLOW)/reports/metal_nets_routed.txt --removed $(METAL_FLOW)/reports/metal_nets_removed.txt \
	  --report $(METAL_FLOW)/reports/wiring.rpt

# The bad case is a routed excerpt of the base (three clock leaf nets and 40 signal nets, written by
# tests/cases/wiring_bad/excerpt.py), with three unlisted nets rerouted: a clock leaf segment moved
# by one track, a signal segment shortened and a signal via removed. The check must pass the excerpt
# against itself, fail on the broken copy and name the clock net first.
WIRING_CASE := tests/cases/wiring_bad
WIRING_BAD := build/wiring-bad
test-check-wiring:
	@rm -rf $(WIRING_BAD) && mkdir -p $(WIRING_BAD)
	@python3 scripts/check_wiring.py --base $(WIRING_CASE)/base.def --final $(WIRING_CASE)/base.def \
	  --listed $(WIRING_CASE)/listed.txt > $(WIRING_BAD)/good.log 2>&1 \
	  || { cat $(WIRING_BAD)/good.log; echo "FAIL  the wiring check fails on the excerpt against itself"; exit 1; }
	@python3 $(WIRING_CASE)/break_wiring.py $(WIRING_CASE)/base.def $(WIRING_CASE)/listed.txt $(WIRING_BAD)/bad.def \
	  > $(WIRING_BAD)/broken.txt || exit 1; cat $(WIRING_BAD)/broken.txt
	@python3 scripts/check_wiring.py --base $(WIRING_CASE)/base.def --final $(WIRING_BAD)/bad.def \
	  --listed $(WIRING_CASE)/listed.txt > $(WIRING_BAD)/check.log 2>&1; \
	status=$$?; cat $(WIRING_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the bad case, not 1"; exit 1; fi; \
	grep -q '^FAIL  nets' $(WIRING_BAD)/check.log || { echo "FAIL  no miss reported for nets"; exit 1; }; \
	clock=$$(awk '$$1 == "clock" {print $$2}' $(WIRING_BAD)/broken.txt); \
	first=$$(sed -n '/^FAIL  nets/{n;p;q}' $(WIRING_BAD)/check.log | awk '{print $$1, $$2}'); \
	if [ -z "$$clock" ] || [ "$$first" != "clock $$clock" ]; then \
	  echo "FAIL  the clock net $$clock is not named first"; exit 1; fi; \
	echo "PASS  the wiring check fails on the bad case"
	@head -1 $(WIRING_CASE)/listed.txt > $(WIRING_BAD)/removed.txt
	@python3 scripts/check_wiring.py --base $(WIRING_CASE)/base.def --final $(WIRING_CASE)/base.def \
	  --listed /dev/null --removed $(WIRING_BAD)/removed.txt > $(WIRING_BAD)/removed.log 2>&1; \
	status=$$?; cat $(WIRING_BAD)/removed.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on a removed net left in place, not 1"; exit 1; fi; \
	grep -q '^FAIL  removed' $(WIRING_BAD)/removed.log || { echo "FAIL  no miss reported for removed"; exit 1; }; \
	echo "PASS  the wiring check fails on a removed net that is still there"

# Mask check of release 1.2: the merged pattern of each held layer in the GDS must equal the
# base's, as the command's frozen check asks of the layout. The same comparison on every layer gives
# the metal change's mask count. The bad case adds an M1 box and a V7 cut to a copy of the GDS.
MASK_HELD := M1 M8 M9 V7 V8
# Goal: the five via and six metal masks from V2 to M7. The change keeps every VIA12 of the base
# (run V6), so V1 stays with M1, and its routes go up to M7.
MASK_GOAL := 11
MASK_ALL := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
.PHONY: check-masks test-check-masks
check-masks: $(METAL_GDS)
	$(SPARE_MAKE) gds
	$(PYTHON_EXE) scripts/check_masks.py $(SPARE_DIR)/gds/dmfb.gds $(METAL_GDS) --layers $(MASK_HELD)
	@$(PYTHON_EXE) scripts/check_masks.py $(SPARE_DIR)/gds/dmfb.gds $(METAL_GDS) --layers $(MASK_ALL) \
	  > $(METAL_FLOW)/reports/masks.rpt; status=$$?; \
	if [ $$status -gt 1 ]; then cat $(METAL_FLOW)/reports/masks.rpt; exit 1; fi; \
	count=$$(grep -c '^FAIL' $(METAL_FLOW)/reports/masks.rpt); \
	echo "masks changed against the base: $$count ($$(grep '^FAIL' $(METAL_FLOW)/reports/masks.rpt | awk '{print $$2}' | tr '\n' ' '))"; \
	if [ $$count -gt $(MASK_GOAL) ]; then echo "FAIL  $$count masks changed, over the goal of $(MASK_GOAL)"; exit 1; fi

test-check-masks: $(METAL_GDS)
	@mkdir -p $(METAL_DIR)/masks-bad
	@$(PYTHON_EXE) tests/cases/masks_bad/add_m1.py $(METAL_GDS) $(METAL_DIR)/masks-bad/dmfb.gds
	@$(PYTHON_EXE) scripts/check_masks.py $(METAL_GDS) $(METAL_DIR)/masks-bad/dmfb.gds --layers $(MASK_HELD) \
	  > $(METAL_DIR)/masks-bad/check.log 2>&1; status=$$?; cat $(METAL_DIR)/masks-bad/check.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the bad case, not 1"; exit 1; fi; \
	for layer in M1 V7; do \
	  grep -q "^FAIL  $$layer " $(METAL_DIR)/masks-bad/check.log || { echo "FAIL  no difference reported on $$layer"; exit 1; }; \
	done; \
	echo "PASS  the mask check fails on the bad case"

# Picture of release 1.2's routed layout
.PHONY: picture-metal
picture-metal: $(METAL_FLOW)/10_final.def
	PICTURE_DEF=$< PICTURE_PNG=$(METAL_FLOW)/routed.png PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(METAL_FLOW)/picture_routed.log 2>&1 \
	  || { tail -20 $(METAL_FLOW)/picture_routed.log; exit 1; }

# Picture of release 1.2's base with its spare groups (cyan squares) and the spares that release 1.2
# uses (red dots), at the size and scale of the routed picture. The base's spare list comes from its
# hand-off.
.PHONY: picture-spares
picture-spares: $(SPARE_FLOW)/10_final.def check-spares-metal
	python3 scripts/spare_marks.py --all $(SPARE_DIR)/spares.txt --left $(METAL_DIR)/spares.txt \
	  --output $(SPARE_FLOW)/spares_marks.txt
	PICTURE_DEF=$< PICTURE_PNG=$(SPARE_FLOW)/spares.png PICTURE_WIDTH=1400 PICTURE_MARKS=$(SPARE_FLOW)/spares_marks.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(SPARE_FLOW)/picture_spares.log 2>&1 \
	  || { tail -20 $(SPARE_FLOW)/picture_spares.log; exit 1; }

# Spares left by the metal change, for its hand-off: the same check, with used spares allowed
check-spares-metal: $(METAL_FLOW)/10_final.def $(SYNTH_NETLIST)
	python3 scripts/check_spares.py --def $< --report $(SPARE_FLOW)/reports/spares.rpt \
	  --synth-summary $(SYNTH_DIR)/summary.txt --tone-places flow/tone_places.txt --left $(METAL_DIR)/spares.txt

# Hand-off views of release 1.2, from the metal change's database, with the list of the spares that
# it leaves for the chip's next metal change
handoff-metal: $(METAL_FLOW)/10_final.odb $(METAL_FLOW)/10_final.spef $(METAL_GDS) check-spares-metal
	$(MAKE) --no-print-directory handoff-1.0 -o $(METAL_FLOW)/10_final.odb -o $(METAL_FLOW)/10_final.spef \
	  -o $(METAL_FLOW)/10_final.def -o $(METAL_GDS) FLOW_BUILD=$(METAL_FLOW) GDS_DIR=$(METAL_DIR)/gds \
	  HANDOFF_DIR=$(METAL_DIR)/handoff SIGNOFF_REPORT=$(METAL_SIGNOFF_REPORT) HANDOFF_RELEASE=1.2 \
	  HANDOFF_EXTRA=$(METAL_DIR)/spares.txt

OWN_CHECKS_METAL := clock-report-metal check-final-metal scan-shift-metal equiv-metal check-chains-metal check-wiring \
                    test-check-wiring check-masks test-check-masks check-spares-metal sim-metal sim-xcheck-metal test-tone-swap-metal mutants-standin-metal

# Release 3.0: release 1.1's function at 1.0 GHz in a die of at most 32,000 um2, with spare cells
# A new implementation of the patched copy's netlist (release 1.1's synthesis, build/tone/synth) in
# a build folder of its own, with the compact arrangement of the macros in a given core (physical
# design notes, section "Release 3.0"), new pins and the spare cells of flow/spares_compact.tcl.
# Every stage is the 1.0 target run by an inner make with 3.0's folder and settings; the folders,
# scripts and settings of the earlier releases are untouched by it.
COMPACT_DIR := build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_CORE := 191.376 153.36
COMPACT_SETTINGS = FLOW_CORE="$(COMPACT_CORE)" FLOW_ARRANGEMENT=compact FLOW_SPARES=flow/spares_compact.tcl
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(COMPACT_FLOW) FLOW_NETLIST=$(TONE_NETLIST) $(COMPACT_SETTINGS) \
  DESIGN_JSON=$(TONE_DESIGN) SYNTH_DIR=$(TONE_DIR)/synth EQCHECK_DIR=$(COMPACT_DIR)/eqcheck SCAN_DIR=$(COMPACT_DIR)/scan \
  GDS_DIR=$(COMPACT_DIR)/gds BENCH_FILES=$(TONE_SRC)/tb/dmfb_tb.sv

.PHONY: compact-place compact-groute compact-route compact
compact-place: $(TONE_NETLIST)
	$(COMPACT_MAKE) place
compact-route: $(TONE_NETLIST)
	$(COMPACT_MAKE) route
compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) gds
compact-groute: $(TONE_NETLIST)
	$(COMPACT_MAKE) groute

# Judgement of a stage of 3.0 (JUDGE_STAGE: 4_gplace, 5_dplace or 7_groute) before it is routed in
# detail: overflow and the busiest GCells of a trial global route, cell density at the channel
# mouths, in the middle band, the frame column and at the staging SRAMs' pin face, the south
# matchers' distance from their channel mouths and the slack of the SRAM loop, the gearbox, the label
# outputs and the sign inputs (scripts/judge_layout.tcl), with a congestion map and the placement
# picture beside the report in build/compact/judge
JUDGE_STAGE ?= 5_dplace
JUDGE_DIR := $(COMPACT_DIR)/judge
.PHONY: compact-judge
compact-judge: $(TONE_NETLIST)
	$(COMPACT_MAKE) $(if $(filter 7_%,$(JUDGE_STAGE)),groute,place)
	@mkdir -p $(JUDGE_DIR)
	@FLOW_BUILD=$(COMPACT_FLOW) FLOW_NETLIST=$(TONE_NETLIST) JUDGE_STAGE=$(JUDGE_STAGE) JUDGE_OUT=$(JUDGE_DIR) \
	  $(PNR) scripts/judge_layout.tcl \
	  > $(JUDGE_DIR)/judge_$(JUDGE_STAGE).log 2>&1 || { tail -20 $(JUDGE_DIR)/judge_$(JUDGE_STAGE).log; exit 1; }
	@PICTURE_DEF=$(COMPACT_FLOW)/$(JUDGE_STAGE).def PICTURE_PNG=$(JUDGE_DIR)/placed_$(JUDGE_STAGE).png \
	  PICTURE_WIDTH=$(COMPACT_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(JUDGE_DIR)/picture_$(JUDGE_STAGE).log 2>&1 || { tail -20 $(JUDGE_DIR)/picture_$(JUDGE_STAGE).log; exit 1; }
	@cat $(JUDGE_DIR)/judge_$(JUDGE_STAGE).rpt

# Pictures of 3.0 at the scale of 1.0's in doc/images (1,000 pixels over 1.0's 217.728 um die width)
COMPACT_PICTURE_WIDTH := 899
COMPACT_ROUTED_WIDTH := 899
.PHONY: compact-picture compact-picture-routed
compact-picture: $(TONE_NETLIST)
	$(COMPACT_MAKE) place
	PICTURE_DEF=$(COMPACT_FLOW)/5_dplace.def PICTURE_PNG=$(COMPACT_FLOW)/placed.png PICTURE_WIDTH=$(COMPACT_PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(COMPACT_FLOW)/picture.log 2>&1 \
	  || { tail -20 $(COMPACT_FLOW)/picture.log; exit 1; }
compact-picture-routed: $(TONE_NETLIST)
	$(COMPACT_MAKE) final
	PICTURE_DEF=$(COMPACT_FLOW)/10_final.def PICTURE_PNG=$(COMPACT_FLOW)/routed.png PICTURE_WIRES=1 \
	  PICTURE_WIDTH=$(COMPACT_ROUTED_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(COMPACT_FLOW)/picture_routed.log 2>&1 || { tail -20 $(COMPACT_FLOW)/picture_routed.log; exit 1; }

COMPACT_SIGNOFF := build/signoff-compact
COMPACT_SIGNOFF_REPORT ?= $(COMPACT_SIGNOFF)/report.json
signoff-compact-run: $(TONE_NETLIST) $(VIEWS_CHECK)
	$(COMPACT_MAKE) gds
	$(SIGNOFF_SERIAL) signoff run signoff/dmfb_compact.toml -j $(SIGNOFF_JOBS) --out $(COMPACT_SIGNOFF) $(SIGNOFF_ARGS)

# Own checks of release 3.0: those of releases 1.0 and 1.1 on its layout and the patched copy. The
# clock report also names the registers at both ends of the clk window, and a spare flop there is a
# miss.
.PHONY: clock-report-compact check-final-compact scan-shift-compact equiv-compact check-chains-compact sim-compact \
        sim-xcheck-compact test-tone-swap-compact mutants-standin-compact handoff-compact
clock-report-compact: $(TONE_NETLIST)
	CLOCK_SPARE_ENDS=SS $(COMPACT_MAKE) clock-report
check-final-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) final
	python3 scripts/check_final.py --def $(COMPACT_FLOW)/10_final.def --vdd $(COMPACT_SIGNOFF)/ir/VDD.voltage.csv \
	  --vss $(COMPACT_SIGNOFF)/ir/VSS.voltage.csv
scan-shift-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) scan-shift-final
equiv-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) equiv-final
check-chains-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) final
	python3 scripts/check_floorplan.py $(COMPACT_FLOW)/10_final.def --chains-only
sim-compact: $(TONE_DESIGN)
	$(MAKE) --no-print-directory sim DESIGN_JSON=$(TONE_DESIGN) BENCH_FILES=$(TONE_SRC)/tb/dmfb_tb.sv \
	  SIM_DIR=$(COMPACT_DIR)/tb SIM_TESTS="$(TONE_TESTS)"
sim-xcheck-compact: $(TONE_DESIGN)
	$(MAKE) --no-print-directory sim-xcheck DESIGN_JSON=$(TONE_DESIGN) BENCH_FILES=$(TONE_SRC)/tb/dmfb_tb.sv \
	  XCHECK_FILES=$(TONE_SRC)/tb/dmfb_xcheck_tb.sv SIM_POPPY_DIR=$(COMPACT_DIR)/tb-poppy
test-tone-swap-compact: $(TONE_DESIGN)
	$(MAKE) --no-print-directory test-tone-swap TONE_BAD_DIR=$(COMPACT_DIR)/tone-bad

# The stand-in on the patched copy, as for release 1.1, under the release 3.0 configuration
COMPACT_STANDIN_CONFIG := $(COMPACT_DIR)/standin/dmfb_compact.toml
mutants-standin-compact: $(TONE_DESIGN)
	@mkdir -p $(dir $(COMPACT_STANDIN_CONFIG))
	@sed -e 's|^plusargs = \["+test=tone"\]$$|plusargs = ["+test=tone +dac_obs_code"]\ndefines = ["DMFB_OBS_CODE"]|' \
	  -e 's|^include = .*|&\nname = "dmfb_compact"|' signoff/dmfb_compact.toml > $(COMPACT_STANDIN_CONFIG)
	@grep -q 'defines = \["DMFB_OBS_CODE"\]' $(COMPACT_STANDIN_CONFIG) || { echo "FAIL  the tone run's entry was not found"; exit 1; }
	$(MAKE) --no-print-directory mutants-standin STANDIN_DESIGN=$(TONE_DESIGN) STANDIN_CONFIG=$(COMPACT_STANDIN_CONFIG) \
	  STANDIN_DIR=$(COMPACT_DIR)/standin BENCH_FILES=$(TONE_SRC)/tb/dmfb_tb.sv

# Hand-off views of release 3.0, with the list of its spares for a later metal change
handoff-compact: $(TONE_NETLIST) check-spares-compact
	$(COMPACT_MAKE) final gds
	$(COMPACT_MAKE) handoff-1.0 -o $(COMPACT_FLOW)/10_final.odb -o $(COMPACT_FLOW)/10_final.spef -o $(COMPACT_FLOW)/10_final.def \
	  -o $(COMPACT_DIR)/gds/dmfb.gds HANDOFF_DIR=$(COMPACT_DIR)/handoff SIGNOFF_REPORT=$(COMPACT_SIGNOFF_REPORT) \
	  HANDOFF_RELEASE=3.0 HANDOFF_LIMITS=signoff/dmfb_compact.limits.toml HANDOFF_EXTRA=$(COMPACT_DIR)/spares.txt

OWN_CHECKS_COMPACT := clock-report-compact check-final-compact scan-shift-compact equiv-compact check-floorplan-compact \
                      test-check-floorplan-compact check-chains-compact check-spares-compact test-check-spares-compact \
                      sim-compact sim-xcheck-compact test-tone-swap-compact mutants-standin-compact

# Floorplan check of release 3.0: its own core, die area, starting utilization, channels, frame
# column, macro orientations and pin stretches, and 1.0's halos, keep-outs, rows, layers and scan
# items (scripts/check_floorplan.py --arrangement compact)
.PHONY: check-floorplan-compact test-check-floorplan-compact check-spares-compact test-check-spares-compact
COMPACT_FLOORPLAN_ARGS = --floorplan $(COMPACT_FLOW)/1_floorplan.def --arrangement compact --core $(COMPACT_CORE)
check-floorplan-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) place
	python3 scripts/check_floorplan.py $(COMPACT_FLOW)/5_dplace.def $(COMPACT_FLOORPLAN_ARGS)

# The bad case is 3.0's placed design with a table SRAM moved into the frame column, a sign pin over
# the staging column and a client input pin beside the south row. The check must miss the items
# that the edits name, and no item that it passes on the placed design.
COMPACT_FLOORPLAN_BAD = $(COMPACT_DIR)/floorplan-bad
test-check-floorplan-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) place
	@rm -rf $(COMPACT_FLOORPLAN_BAD) && mkdir -p $(COMPACT_FLOORPLAN_BAD)
	@python3 tests/cases/compact_floorplan_bad/break_floorplan.py $(COMPACT_FLOW)/5_dplace.def \
	  $(COMPACT_FLOORPLAN_BAD)/bad.def > $(COMPACT_FLOORPLAN_BAD)/break.log 2>&1 \
	  || { cat $(COMPACT_FLOORPLAN_BAD)/break.log; echo "FAIL  the bad case was not written"; exit 1; }
	@python3 scripts/check_floorplan.py $(COMPACT_FLOW)/5_dplace.def $(COMPACT_FLOORPLAN_ARGS) \
	  > $(COMPACT_FLOORPLAN_BAD)/good.log 2>&1; \
	status=$$?; if [ $$status -gt 1 ]; then cat $(COMPACT_FLOORPLAN_BAD)/good.log; exit 1; fi
	@python3 scripts/check_floorplan.py $(COMPACT_FLOORPLAN_BAD)/bad.def $(COMPACT_FLOORPLAN_ARGS) \
	  > $(COMPACT_FLOORPLAN_BAD)/check.log 2>&1; \
	status=$$?; cat $(COMPACT_FLOORPLAN_BAD)/break.log; grep -v '^PASS' $(COMPACT_FLOORPLAN_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the bad case, not 1"; exit 1; fi; \
	grep '^expect' $(COMPACT_FLOORPLAN_BAD)/break.log | while read -r _ item word; do \
	  grep "^MISS  $$item " $(COMPACT_FLOORPLAN_BAD)/check.log | grep -qF -- "$$word" \
	    || { echo "FAIL  no $$item miss names $$word"; exit 1; }; \
	done || exit 1; \
	want=$$(cat <(awk '/^MISS/ {print $$2}' $(COMPACT_FLOORPLAN_BAD)/good.log) \
	  <(awk '/^expect/ {print $$2}' $(COMPACT_FLOORPLAN_BAD)/break.log) | sort -u | xargs); \
	missed=$$(awk '/^MISS/ {print $$2}' $(COMPACT_FLOORPLAN_BAD)/check.log | sort -u | xargs); \
	if [ "$$missed" != "$$want" ]; then echo "FAIL  the bad case misses $$missed, not $$want"; exit 1; fi; \
	good=$$(awk '/^MISS/ {print $$2}' $(COMPACT_FLOORPLAN_BAD)/good.log | sort -u | xargs); \
	if [ -n "$$good" ]; then echo "NOTE  the placed design itself misses $$good"; fi; \
	echo "PASS  the compact floorplan check fails on the bad case: $$missed"

# Spare check of release 3.0 (scripts/check_spares.py --compact)
# The base's items without its dense groups, and in their place the groups of flow/spares_compact.tcl
# (uniform and six of register file flops), functional ungated flops about each spare flop and the
# band in front of the DAC pins. The routed design is checked by default, and its spares are then
# listed in $(COMPACT_DIR)/spares.txt for the hand-off. CI checks the placed design
# (check-spares-compact-placed).
.PHONY: check-spares-compact-placed
COMPACT_SPARE_STAGE ?= 10_final
COMPACT_SPARE_ARGS = --compact --report $(COMPACT_FLOW)/reports/spares.rpt --synth-summary $(TONE_DIR)/synth/summary.txt
check-spares-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) $(if $(filter 10_final,$(COMPACT_SPARE_STAGE)),final,place)
	python3 scripts/check_spares.py --def $(COMPACT_FLOW)/$(COMPACT_SPARE_STAGE).def $(COMPACT_SPARE_ARGS) \
	  --list $(COMPACT_DIR)/spares_$(COMPACT_SPARE_STAGE).txt
	$(if $(filter 10_final,$(COMPACT_SPARE_STAGE)),python3 scripts/check_spares.py --def $(COMPACT_FLOW)/10_final.def \
	  $(COMPACT_SPARE_ARGS) --left $(COMPACT_DIR)/spares.txt > $(COMPACT_DIR)/spares_left.log \
	  || { cat $(COMPACT_DIR)/spares_left.log; exit 1; })
check-spares-compact-placed:
	$(MAKE) --no-print-directory check-spares-compact COMPACT_SPARE_STAGE=5_dplace

# The bad case is 3.0's placed design with three register file groups moved 40 um away, a spare flop
# in an empty corner and a spare gate in the DAC band. The check must fail the items that the edits
# name, each FAIL line naming what was moved, and no item that it passes on the placed design.
COMPACT_SPARES_BAD = $(COMPACT_DIR)/spares-bad
test-check-spares-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) place
	@rm -rf $(COMPACT_SPARES_BAD) && mkdir -p $(COMPACT_SPARES_BAD)
	@python3 tests/cases/compact_spares_bad/break_spares.py $(COMPACT_FLOW)/5_dplace.def $(COMPACT_SPARES_BAD)/bad.def \
	  > $(COMPACT_SPARES_BAD)/break.log 2>&1 \
	  || { cat $(COMPACT_SPARES_BAD)/break.log; echo "FAIL  the bad case was not written"; exit 1; }
	@python3 scripts/check_spares.py --def $(COMPACT_FLOW)/5_dplace.def $(COMPACT_SPARE_ARGS) \
	  > $(COMPACT_SPARES_BAD)/good.log 2>&1; \
	status=$$?; if [ $$status -gt 1 ]; then cat $(COMPACT_SPARES_BAD)/good.log; exit 1; fi
	@python3 scripts/check_spares.py --def $(COMPACT_SPARES_BAD)/bad.def $(COMPACT_SPARE_ARGS) \
	  --list $(COMPACT_SPARES_BAD)/spares.txt > $(COMPACT_SPARES_BAD)/check.log 2>&1; \
	status=$$?; cat $(COMPACT_SPARES_BAD)/break.log $(COMPACT_SPARES_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the bad case, not 1"; exit 1; fi; \
	grep '^expect' $(COMPACT_SPARES_BAD)/break.log | while read -r _ item word; do \
	  grep "^FAIL  $$item " $(COMPACT_SPARES_BAD)/check.log | grep -qF -- "$$word" \
	    || { echo "FAIL  the $$item failure does not name $$word"; exit 1; }; \
	done || exit 1; \
	want=$$(cat <(awk '/^FAIL/ {print $$2}' $(COMPACT_SPARES_BAD)/good.log) \
	  <(awk '/^expect/ {print $$2}' $(COMPACT_SPARES_BAD)/break.log) | sort -u | xargs); \
	failed=$$(awk '/^FAIL/ {print $$2}' $(COMPACT_SPARES_BAD)/check.log | sort -u | xargs); \
	if [ "$$failed" != "$$want" ]; then echo "FAIL  the bad case fails $$failed, not $$want"; exit 1; fi; \
	good=$$(awk '/^FAIL/ {print $$2}' $(COMPACT_SPARES_BAD)/good.log | sort -u | xargs); \
	if [ -n "$$good" ]; then echo "NOTE  the placed design itself fails $$good"; fi; \
	echo "PASS  the compact spare check fails on the bad case: $$failed"
# The same floorplan without spares, for the clock tree's figures against 3.0's (runs record)
.PHONY: compact-nospare-clock-report
compact-nospare-clock-report: $(TONE_NETLIST)
	$(COMPACT_MAKE) clock-report FLOW_BUILD=$(COMPACT_DIR)/nospare/flow FLOW_SPARES=

# Placed checks of 3.0, for CI
.PHONY: gate-checks-compact equiv-placed-compact signoff-early-compact
gate-checks-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) gate-checks
equiv-placed-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) equiv-placed
signoff-early-compact: $(TONE_NETLIST)
	$(COMPACT_MAKE) place
	signoff run signoff/dmfb_compact.toml -j 8 --early $(COMPACT_FLOW)/5_dplace.def --out $(COMPACT_SIGNOFF)-early

# Release 4.0: release 3.0 with table parity and 256x34 table SRAMs, in a die of at most 32,400 um2
# The parity copy (build/parity/src) is the 1.0 tree with eco/idle_odd.patch and then PARITY_PATCH
# applied, synthesized in build/parity/synth (tools/parity.mk) and laid out in build/parity/flow with
# 3.0's compact arrangement, stages, settings and spares. The core is 71 rows high and as wide as
# the floorplan script makes the arrangement from the SRAM masters (physical design notes, section
# "Release 4.0"). The copy also holds the documents, which the patch changes with the RTL, and the
# table SRAM's simulation model comes from the copy.
PARITY_PATCH ?= eco/table_parity.patch
PARITY_PATCHES ?= eco/idle_odd.patch $(PARITY_PATCH)
PARITY_DIR := build/parity
PARITY_CONFIG ?= signoff/dmfb_parity.toml
PARITY_NAME = $(basename $(notdir $(PARITY_CONFIG)))
PARITY_RELEASE ?= 4.0
PARITY_SRC := $(PARITY_DIR)/src
PARITY_DESIGN := $(PARITY_SRC)/design.json
PARITY_NETLIST := $(PARITY_DIR)/synth/dmfb.v
PARITY_FLOW := $(PARITY_DIR)/flow
PARITY_ROWS := 71
PARITY_SOURCES = $(PARITY_PATCHES) scripts/tone_copy.py design.json \
  $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/*.py tests/cases/*.patch tests/cases/*/*.hex))
PARITY_SETTINGS = FLOW_ROWS=$(PARITY_ROWS) FLOW_ARRANGEMENT=compact FLOW_SPARES=flow/spares_compact.tcl FLOW_SCAN_LINK_DEPTH=8 \
  FLOW_SPARE_FLOP_LOOSE=1
PARITY_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(PARITY_FLOW) FLOW_NETLIST=$(PARITY_NETLIST) $(PARITY_SETTINGS) \
  DESIGN_JSON=$(PARITY_DESIGN) SYNTH_DIR=$(PARITY_DIR)/synth EQCHECK_DIR=$(PARITY_DIR)/eqcheck SCAN_DIR=$(PARITY_DIR)/scan \
  GDS_DIR=$(PARITY_DIR)/gds BENCH_FILES=$(PARITY_SRC)/tb/dmfb_tb.sv PARITY_PATCH=$(PARITY_PATCH) \
  TABLE_RAM_VIEWS=$(PARITY_SRC)/views

.PHONY: parity-src parity-synth parity-place parity-groute parity-route parity
# The copy's stamp stands beside the copy, not among the flow's stamps, because the makes that the
# layout targets start move FLOW_BUILD: with the stamp there, a make of a CI part that had not seen
# the copy made it again while another part was reading it.
PARITY_SRC_STAMP = $(PARITY_DIR)/src.sha256
$(PARITY_SRC_STAMP): FORCE
	@mkdir -p $(PARITY_DIR); new=$@.new.$$$$; sha256sum $(PARITY_SOURCES) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
$(PARITY_DESIGN): $(PARITY_SRC_STAMP)
	python3 scripts/tone_copy.py $(addprefix --patch ,$(PARITY_PATCHES)) --out $(PARITY_SRC)
parity-src: $(PARITY_DESIGN)
parity-synth: $(PARITY_NETLIST)

include tools/parity.mk

parity-place: $(PARITY_NETLIST)
	$(PARITY_MAKE) place
parity-groute: $(PARITY_NETLIST)
	$(PARITY_MAKE) groute
parity-route: $(PARITY_NETLIST)
	$(PARITY_MAKE) route
parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) gds

# Judgement of a stage of 4.0 before it is routed in detail, as compact-judge does for 3.0
PARITY_JUDGE_DIR := $(PARITY_DIR)/judge
.PHONY: parity-judge
parity-judge: $(PARITY_NETLIST)
	$(PARITY_MAKE) $(if $(filter 7_%,$(JUDGE_STAGE)),groute,place)
	@mkdir -p $(PARITY_JUDGE_DIR)
	@FLOW_BUILD=$(PARITY_FLOW) FLOW_NETLIST=$(PARITY_NETLIST) JUDGE_STAGE=$(JUDGE_STAGE) JUDGE_OUT=$(PARITY_JUDGE_DIR) \
	  $(PNR) scripts/judge_layout.tcl > $(PARITY_JUDGE_DIR)/judge_$(JUDGE_STAGE).log 2>&1 \
	  || { tail -20 $(PARITY_JUDGE_DIR)/judge_$(JUDGE_STAGE).log; exit 1; }
	@PICTURE_DEF=$(PARITY_FLOW)/$(JUDGE_STAGE).def PICTURE_PNG=$(PARITY_JUDGE_DIR)/placed_$(JUDGE_STAGE).png \
	  PICTURE_WIDTH=$(PARITY_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(PARITY_JUDGE_DIR)/picture_$(JUDGE_STAGE).log 2>&1 || { tail -20 $(PARITY_JUDGE_DIR)/picture_$(JUDGE_STAGE).log; exit 1; }
	@cat $(PARITY_JUDGE_DIR)/judge_$(JUDGE_STAGE).rpt

# Pictures of 4.0 at the scale of 1.0's (1,000 pixels over 1.0's 217.728 um die width, so 929 over
# 4.0's 202.176 um)
PARITY_PICTURE_WIDTH := 929
.PHONY: parity-picture parity-picture-routed
parity-picture: $(PARITY_NETLIST)
	$(PARITY_MAKE) place
	PICTURE_DEF=$(PARITY_FLOW)/5_dplace.def PICTURE_PNG=$(PARITY_FLOW)/placed.png PICTURE_WIDTH=$(PARITY_PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PARITY_FLOW)/picture.log 2>&1 \
	  || { tail -20 $(PARITY_FLOW)/picture.log; exit 1; }
parity-picture-routed: $(PARITY_NETLIST)
	$(PARITY_MAKE) final
	PICTURE_DEF=$(PARITY_FLOW)/10_final.def PICTURE_PNG=$(PARITY_FLOW)/routed.png PICTURE_WIRES=1 \
	  PICTURE_WIDTH=$(PARITY_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(PARITY_FLOW)/picture_routed.log 2>&1 || { tail -20 $(PARITY_FLOW)/picture_routed.log; exit 1; }

PARITY_SIGNOFF ?= build/signoff-parity
PARITY_SIGNOFF_REPORT ?= $(PARITY_SIGNOFF)/report.json
.PHONY: signoff-parity-run
signoff-parity-run: $(PARITY_NETLIST) $(VIEWS_CHECK)
	$(PARITY_MAKE) gds
	$(SIGNOFF_SERIAL) signoff run $(PARITY_CONFIG) -j $(SIGNOFF_JOBS) --out $(PARITY_SIGNOFF) $(SIGNOFF_ARGS)

# Own checks of release 4.0: those of 3.0 on its layout and the parity copy. The clock report judges
# the registers at both ends of the clk window at SS and at FF, where 3.0's judged SS alone.
.PHONY: clock-report-parity check-final-parity scan-shift-parity equiv-parity check-chains-parity sim-parity \
        sim-xcheck-parity test-tone-swap-parity mutants-standin-parity handoff-parity
clock-report-parity: $(PARITY_NETLIST)
	CLOCK_SPARE_ENDS="SS FF" $(PARITY_MAKE) clock-report
check-final-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) final
	python3 scripts/check_final.py --def $(PARITY_FLOW)/10_final.def --vdd $(PARITY_SIGNOFF)/ir/VDD.voltage.csv \
	  --vss $(PARITY_SIGNOFF)/ir/VSS.voltage.csv
scan-shift-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) scan-shift-final
equiv-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) equiv-final
check-chains-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) final
	python3 scripts/check_floorplan.py $(PARITY_FLOW)/10_final.def --chains-only
PARITY_EXTRA_TESTS ?=
PARITY_TESTS := $(TONE_TESTS) parity_hit parity_miss parity_axi parity_conflict parity_reset parity_workload \
  $(PARITY_EXTRA_TESTS)
PARITY_XCHECK_POPPY ?= $(PARITY_DIR)/tb-poppy
sim-parity: $(PARITY_DESIGN)
	$(PARITY_MAKE) sim SIM_DIR=$(PARITY_DIR)/tb SIM_TESTS="$(PARITY_TESTS)"
sim-xcheck-parity: $(PARITY_DESIGN)
	$(PARITY_MAKE) sim-xcheck XCHECK_FILES=$(PARITY_SRC)/tb/dmfb_xcheck_tb.sv SIM_POPPY_DIR=$(PARITY_XCHECK_POPPY)
test-tone-swap-parity: $(PARITY_DESIGN)
	$(PARITY_MAKE) test-tone-swap TONE_SRC=$(PARITY_SRC) TONE_DESIGN=$(PARITY_DESIGN) TONE_BAD_DIR=$(PARITY_DIR)/tone-bad \
	  SIM_POPPY_DIR=$(PARITY_DIR)/tb-poppy

# The stand-in on the parity copy, under the release 4.0 configuration
PARITY_STANDIN_CONFIG := $(PARITY_DIR)/standin/$(PARITY_NAME).toml
PARITY_EXTRA_RUNS = $(shell grep -c '^\[\[extra_bench\]\]$$' $(PARITY_CONFIG))
mutants-standin-parity: $(PARITY_DESIGN)
	@mkdir -p $(dir $(PARITY_STANDIN_CONFIG))
	@sed -e 's|^plusargs = \["+test=\([a-z_]*\)"\]$$|plusargs = ["+test=\1 +dac_obs_code"]\ndefines = ["DMFB_OBS_CODE"]|' \
	  -e 's|^include = .*|&\nname = "$(PARITY_NAME)"|' $(PARITY_CONFIG) > $(PARITY_STANDIN_CONFIG)
	@test $$(grep -c 'defines = \["DMFB_OBS_CODE"\]' $(PARITY_STANDIN_CONFIG)) -eq $(PARITY_EXTRA_RUNS) \
	  || { echo "FAIL  the $(PARITY_EXTRA_RUNS) extra runs' entries were not all found"; exit 1; }
	$(PARITY_MAKE) mutants-standin STANDIN_DESIGN=$(PARITY_DESIGN) STANDIN_CONFIG=$(PARITY_STANDIN_CONFIG) \
	  STANDIN_DIR=$(PARITY_DIR)/standin

# Hand-off views of release 4.0, with the list of its spares
handoff-parity: $(PARITY_NETLIST) check-spares-parity
	$(PARITY_MAKE) final gds
	$(PARITY_MAKE) handoff-1.0 -o $(PARITY_FLOW)/10_final.odb -o $(PARITY_FLOW)/10_final.spef -o $(PARITY_FLOW)/10_final.def \
	  -o $(PARITY_DIR)/gds/dmfb.gds HANDOFF_DIR=$(PARITY_DIR)/handoff SIGNOFF_REPORT=$(PARITY_SIGNOFF_REPORT) \
	  HANDOFF_RELEASE=$(PARITY_RELEASE) HANDOFF_LIMITS=signoff/dmfb_parity.limits.toml HANDOFF_EXTRA=$(PARITY_DIR)/spares.txt

OWN_CHECKS_PARITY := clock-report-parity check-final-parity scan-shift-parity equiv-parity check-floorplan-parity \
                     test-check-floorplan-parity check-chains-parity check-spares-parity test-check-spares-parity \
                     sim-parity sim-xcheck-parity test-tone-swap-parity mutants-standin-parity check-parity-clock \
                     test-check-parity-clock test-parity-bad

# The check's flops, TBL_ERR and TBL_INJECT on ungated leaves of clk in the routed layout, and the
# check's bad case: a TBL_ERR flop moved onto a leaf behind a matcher's label gate
.PHONY: check-parity-clock test-check-parity-clock
PARITY_CLOCK_BAD := $(PARITY_DIR)/parity-clock-bad
check-parity-clock: $(PARITY_NETLIST)
	$(PARITY_MAKE) final
	python3 scripts/check_parity_clock.py $(PARITY_FLOW)/10_final.def
test-check-parity-clock: $(PARITY_NETLIST)
	$(PARITY_MAKE) $(PARITY_CLOCK_STAGE_TARGET)
	@rm -rf $(PARITY_CLOCK_BAD) && mkdir -p $(PARITY_CLOCK_BAD)
	@python3 tests/cases/parity_clock_bad/gate_flop.py $(PARITY_FLOW)/$(PARITY_CLOCK_STAGE).def $(PARITY_CLOCK_BAD)/bad.def \
	  > $(PARITY_CLOCK_BAD)/break.log 2>&1 || { cat $(PARITY_CLOCK_BAD)/break.log; echo "FAIL  the bad case was not written"; exit 1; }
	@python3 scripts/check_parity_clock.py $(PARITY_FLOW)/$(PARITY_CLOCK_STAGE).def > $(PARITY_CLOCK_BAD)/good.log 2>&1 \
	  || { cat $(PARITY_CLOCK_BAD)/good.log; echo "FAIL  the parity clock check fails on the layout itself"; exit 1; }
	@python3 scripts/check_parity_clock.py $(PARITY_CLOCK_BAD)/bad.def > $(PARITY_CLOCK_BAD)/check.log 2>&1; \
	status=$$?; cat $(PARITY_CLOCK_BAD)/break.log $(PARITY_CLOCK_BAD)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL .*$$(sed -n 's/^expect //p' $(PARITY_CLOCK_BAD)/break.log)" $(PARITY_CLOCK_BAD)/check.log; \
	then echo "FAIL  the parity clock check did not fail on its bad case"; exit 1; fi
	@echo "PASS  the parity clock check fails on its bad case"
# The routed layout in make signoff, the placed one in CI
PARITY_CLOCK_STAGE ?= 10_final
PARITY_CLOCK_STAGE_TARGET = $(if $(filter 10_final,$(PARITY_CLOCK_STAGE)),final,place)

# Floorplan check of release 4.0: 3.0's items, held to 4.0's own core, die goal and starting
# utilization (scripts/check_floorplan.py --release 4.0). The core is given to the check as the
# physical design notes derive it, so that a floorplan script that sizes it otherwise is missed.
.PHONY: check-floorplan-parity test-check-floorplan-parity check-spares-parity test-check-spares-parity \
        check-spares-parity-placed
PARITY_CORE := 197.856 153.36
PARITY_FLOORPLAN_ARGS = --floorplan $(PARITY_FLOW)/1_floorplan.def --arrangement compact --release 4.0 --core $(PARITY_CORE)
check-floorplan-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) place
	python3 scripts/check_floorplan.py $(PARITY_FLOW)/5_dplace.def $(PARITY_FLOORPLAN_ARGS)

# The bad case is 4.0's placed design with the edits of tests/cases/parity_floorplan_bad. The
# check must miss the items that the edits name, and no item that it passes on the placed design.
PARITY_FLOORPLAN_BAD = $(PARITY_DIR)/floorplan-bad
test-check-floorplan-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) place
	@rm -rf $(PARITY_FLOORPLAN_BAD) && mkdir -p $(PARITY_FLOORPLAN_BAD)
	@python3 tests/cases/parity_floorplan_bad/break_floorplan.py $(PARITY_FLOW)/5_dplace.def \
	  $(PARITY_FLOORPLAN_BAD)/bad.def $(PARITY_FLOORPLAN_BAD)/bad_floorplan.def $(PARITY_FLOW)/1_floorplan.def \
	  > $(PARITY_FLOORPLAN_BAD)/break.log 2>&1 \
	  || { cat $(PARITY_FLOORPLAN_BAD)/break.log; echo "FAIL  the bad case was not written"; exit 1; }
	@python3 scripts/check_floorplan.py $(PARITY_FLOW)/5_dplace.def $(PARITY_FLOORPLAN_ARGS) \
	  > $(PARITY_FLOORPLAN_BAD)/good.log 2>&1; \
	status=$$?; if [ $$status -gt 1 ]; then cat $(PARITY_FLOORPLAN_BAD)/good.log; exit 1; fi
	@python3 scripts/check_floorplan.py $(PARITY_FLOORPLAN_BAD)/bad.def $(PARITY_FLOORPLAN_ARGS) \
	  --floorplan $(PARITY_FLOORPLAN_BAD)/bad_floorplan.def > $(PARITY_FLOORPLAN_BAD)/check.log 2>&1; \
	status=$$?; cat $(PARITY_FLOORPLAN_BAD)/break.log; grep -v '^PASS' $(PARITY_FLOORPLAN_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the bad case, not 1"; exit 1; fi; \
	grep '^expect' $(PARITY_FLOORPLAN_BAD)/break.log | while read -r _ item word; do \
	  grep "^MISS  $$item " $(PARITY_FLOORPLAN_BAD)/check.log | grep -qF -- "$$word" \
	    || { echo "FAIL  no $$item miss names $$word"; exit 1; }; \
	done || exit 1; \
	want=$$(cat <(awk '/^MISS/ {print $$2}' $(PARITY_FLOORPLAN_BAD)/good.log) \
	  <(awk '/^expect/ {print $$2}' $(PARITY_FLOORPLAN_BAD)/break.log) | sort -u | xargs); \
	missed=$$(awk '/^MISS/ {print $$2}' $(PARITY_FLOORPLAN_BAD)/check.log | sort -u | xargs); \
	if [ "$$missed" != "$$want" ]; then echo "FAIL  the bad case misses $$missed, not $$want"; exit 1; fi; \
	good=$$(awk '/^MISS/ {print $$2}' $(PARITY_FLOORPLAN_BAD)/good.log | sort -u | xargs); \
	if [ -n "$$good" ]; then echo "NOTE  the placed design itself misses $$good"; fi; \
	echo "PASS  the parity floorplan check fails on the bad case: $$missed"

# Spare check of release 4.0: 3.0's rules (scripts/check_spares.py --compact) on 4.0's layout. The
# routed design is checked by default, and its spares are then listed for the hand-off.
PARITY_SPARE_STAGE ?= 10_final
PARITY_SPARE_ARGS = --compact --report $(PARITY_FLOW)/reports/spares.rpt --synth-summary $(PARITY_DIR)/synth/summary.txt
check-spares-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) $(if $(filter 10_final,$(PARITY_SPARE_STAGE)),final,place)
	python3 scripts/check_spares.py --def $(PARITY_FLOW)/$(PARITY_SPARE_STAGE).def $(PARITY_SPARE_ARGS) \
	  --list $(PARITY_DIR)/spares_$(PARITY_SPARE_STAGE).txt
	$(if $(filter 10_final,$(PARITY_SPARE_STAGE)),python3 scripts/check_spares.py --def $(PARITY_FLOW)/10_final.def \
	  $(PARITY_SPARE_ARGS) --left $(PARITY_DIR)/spares.txt > $(PARITY_DIR)/spares_left.log \
	  || { cat $(PARITY_DIR)/spares_left.log; exit 1; })
check-spares-parity-placed:
	$(MAKE) --no-print-directory check-spares-parity PARITY_SPARE_STAGE=5_dplace

# The bad case is 4.0's placed design with the edits of tests/cases/parity_spares_bad. The check must
# fail the items that the edits name, each FAIL line naming what was moved, and no item that it
# passes on the placed design.
PARITY_SPARES_BAD = $(PARITY_DIR)/spares-bad
test-check-spares-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) place
	@rm -rf $(PARITY_SPARES_BAD) && mkdir -p $(PARITY_SPARES_BAD)
	@python3 tests/cases/parity_spares_bad/break_spares.py $(PARITY_FLOW)/5_dplace.def $(PARITY_SPARES_BAD)/bad.def \
	  > $(PARITY_SPARES_BAD)/break.log 2>&1 \
	  || { cat $(PARITY_SPARES_BAD)/break.log; echo "FAIL  the bad case was not written"; exit 1; }
	@python3 scripts/check_spares.py --def $(PARITY_FLOW)/5_dplace.def $(PARITY_SPARE_ARGS) \
	  > $(PARITY_SPARES_BAD)/good.log 2>&1; \
	status=$$?; if [ $$status -gt 1 ]; then cat $(PARITY_SPARES_BAD)/good.log; exit 1; fi
	@python3 scripts/check_spares.py --def $(PARITY_SPARES_BAD)/bad.def $(PARITY_SPARE_ARGS) \
	  --list $(PARITY_SPARES_BAD)/spares.txt > $(PARITY_SPARES_BAD)/check.log 2>&1; \
	status=$$?; cat $(PARITY_SPARES_BAD)/break.log $(PARITY_SPARES_BAD)/check.log; \
	if [ $$status -ne 1 ]; then echo "FAIL  the check returned $$status on the bad case, not 1"; exit 1; fi; \
	grep '^expect' $(PARITY_SPARES_BAD)/break.log | while read -r _ item word; do \
	  grep "^FAIL  $$item " $(PARITY_SPARES_BAD)/check.log | grep -qF -- "$$word" \
	    || { echo "FAIL  the $$item failure does not name $$word"; exit 1; }; \
	done || exit 1; \
	want=$$(cat <(awk '/^FAIL/ {print $$2}' $(PARITY_SPARES_BAD)/good.log) \
	  <(awk '/^expect/ {print $$2}' $(PARITY_SPARES_BAD)/break.log) | sort -u | xargs); \
	failed=$$(awk '/^FAIL/ {print $$2}' $(PARITY_SPARES_BAD)/check.log | sort -u | xargs); \
	if [ "$$failed" != "$$want" ]; then echo "FAIL  the bad case fails $$failed, not $$want"; exit 1; fi; \
	good=$$(awk '/^FAIL/ {print $$2}' $(PARITY_SPARES_BAD)/good.log | sort -u | xargs); \
	if [ -n "$$good" ]; then echo "NOTE  the placed design itself fails $$good"; fi; \
	echo "PASS  the parity spare check fails on the bad case: $$failed"

# The same floorplan without spares, for the clock tree's figures against 4.0's
.PHONY: parity-nospare-clock-report
parity-nospare-clock-report: $(PARITY_NETLIST)
	$(PARITY_MAKE) clock-report FLOW_BUILD=$(PARITY_DIR)/nospare/flow FLOW_SPARES=

# Placed checks of 4.0, and 4.0 through detailed placement with its spares, gate checks, floorplan and
# spare checks with their bad cases, equivalence of the placed netlist and the early sign-off, for CI
.PHONY: gate-checks-parity equiv-placed-parity signoff-early-parity ci-parity
gate-checks-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) gate-checks
equiv-placed-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) equiv-placed
signoff-early-parity: $(PARITY_NETLIST)
	$(PARITY_MAKE) place
	signoff run $(PARITY_CONFIG) -j 8 --early $(PARITY_FLOW)/5_dplace.def --out $(PARITY_SIGNOFF)-early
ci-parity:
	$(MAKE) --no-print-directory parity-place gate-checks-parity check-floorplan-parity test-check-floorplan-parity \
	  check-spares-parity-placed test-check-spares-parity equiv-placed-parity signoff-early-parity test-parity-bad
	$(MAKE) --no-print-directory test-check-parity-clock PARITY_CLOCK_STAGE=5_dplace

# Release 4.1: release 4.0 with the first cycle of a run taking no more unshaped bits than the first
# beat has data lanes. It is 4.0's flow, settings and checks run again on a copy with eco/first_beat.patch
# applied after 4.0's patches, in build/firstbeat and under its own configuration, so every 4.0 target
# above runs for 4.1 as firstbeat-TARGET and 4.0's folder stays as it is.
FIRSTBEAT_DIR := build/firstbeat
FIRSTBEAT_VARS := PARITY_DIR=$(FIRSTBEAT_DIR) PARITY_PATCHES="eco/idle_odd.patch eco/table_parity.patch eco/first_beat.patch" \
  PARITY_CONFIG=signoff/dmfb_firstbeat.toml PARITY_SIGNOFF=build/signoff-firstbeat PARITY_RELEASE=4.1 \
  PARITY_EXTRA_TESTS="first_beat first_beat_case first_beat_a_case"
.PHONY: firstbeat test-first-beat-bad test-model-firstbeat signoff-sources-firstbeat
firstbeat-%:
	$(MAKE) --no-print-directory $* $(FIRSTBEAT_VARS)
firstbeat: firstbeat-parity

# The bad case of the first-beat runs: 4.1's copy with the rate controller of 4.0, whose first cycle
# takes all U unshaped bits. The bench run first_beat and the vector cases first_beat and first_beat_a
# (runs first_beat_case and first_beat_a_case, B and A first at U = 64) must pass on the copy and fail
# on the bad copy.
test-first-beat-bad:
	$(MAKE) --no-print-directory test-parity-bad $(FIRSTBEAT_VARS) PARITY_BAD_CASES=first_beat_unbounded \
	  PARITY_BAD_TESTS="first_beat first_beat_case first_beat_a_case" PARITY_BAD_DIR=$(FIRSTBEAT_DIR)/first-beat-bad PARITY_BAD_POPPY=$(FIRSTBEAT_DIR)/first-beat-poppy

# The copy's model tests, and sign-off's source groups on the copy
test-model-firstbeat: firstbeat-parity-src
	cd $(FIRSTBEAT_DIR)/src && python3 -m pytest -q -p no:cacheprovider tests
signoff-sources-firstbeat: firstbeat-parity-src
	signoff run signoff/dmfb_firstbeat.toml -j 8 --only $(SIGNOFF_CI_ONLY) --out build/signoff-firstbeat-sources

# CI of the delivered release, 4.1, in three parts that start at once: its placement and placed checks
# (ci-parity on 4.1's copy), sign-off's source groups with the model tests, the four-state check and
# the first-beat bad case, and the mutant stand-in. The four-state check and the bad case keep simulator
# caches of their own, apart from the parity bad case of the placement part, and the copy is made before
# the parts start, since all three read it.
.PHONY: sim-xcheck-firstbeat
sim-xcheck-firstbeat:
	$(MAKE) --no-print-directory sim-xcheck-parity $(FIRSTBEAT_VARS) PARITY_XCHECK_POPPY=$(FIRSTBEAT_DIR)/xcheck-poppy
CI_STEPS_ci-firstbeat-sources := test-model-firstbeat signoff-sources-firstbeat sim-xcheck-firstbeat test-first-beat-bad
CI_THREADS_firstbeat-ci-parity := 3
CI_PARTS += firstbeat-ci-parity ci-firstbeat-sources firstbeat-mutants-standin-parity
CI_COPIES += firstbeat-parity-src

# The builds that more than one release line of make signoff reads
signoff-prepare: check-views $(SYNTH_NETLIST) $(FLOW_BUILD)/1_floorplan.def $(FLOW_BUILD)/10_final.odb \
    $(TONE_NETLIST) $(TONE_FLOW)/10_final.odb
