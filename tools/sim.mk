# Testbench runs in Verilator and Poppy, and the four-state check after reset

DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

SIM_DIR ?= build/tb
SIM_POPPY_DIR ?= build/tb-poppy
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_PERIOD ?= 1.0
SIM_TESTS ?= workload tables underflow extremes signdrop mixed core_reset axi_reset reset_sweep enable_strobe config \
             idle_edge

SIM_MODELS := $(TABLE_RAM_MODEL) views/fakeram7_64x256.sv views/dac_frontend_model.sv \
              $(wildcard views/ICG*.sv)
BENCH_FILES := tb/dmfb_tb.sv
XCHECK_FILES := tb/dmfb_xcheck_tb.sv
SIM_FILES = $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)

SIM_BINARY := $(SIM_DIR)/obj/Vdmfb_tb
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                   --x-assign unique --x-initial unique --build-jobs $(SIM_THREADS)
POPPY_FLAGS := --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
               --cache $(abspath $(SIM_POPPY_DIR))/cache

# A run passes when the bench's last word is BENCH PASS and nothing failed on the way.
sim_verdict = if grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1); \
  then echo "PASS  $(2)"; else echo "FAIL  $(2)  ($(1))"; grep -m 5 '^FAIL' $(1); status=1; fi

.PHONY: sim sim-build sim-poppy sim-xcheck sim-random sim-clean

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_FILES) $(DESIGN_JSON)
	mkdir -p $(SIM_DIR)
	verilator $(VERILATOR_FLAGS) --top-module dmfb_tb -Mdir $(SIM_DIR)/obj $(SIM_FILES) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -30 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_BINARY)
	@status=0; start=$$(date +%s%N); \
	for test in $(SIM_TESTS); do \
	  $(SIM_BINARY) +test=$$test +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$test.log 2>&1; \
	  $(call sim_verdict,$(SIM_DIR)/$$test.log,$$test); \
	done; \
	grep -h '^FIGURE' $(SIM_DIR)/workload.log 2>/dev/null; \
	echo "runs took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$status

$(SIM_POPPY_DIR)/bench.f: $(SIM_FILES) $(DESIGN_JSON)
	mkdir -p $(SIM_POPPY_DIR)
	printf '%s\n' $(SIM_FILES) > $@

$(SIM_POPPY_DIR)/xcheck.f: $(SIM_FILES) $(XCHECK_FILES) $(DESIGN_JSON)
	mkdir -p $(SIM_POPPY_DIR)
	printf '%s\n' $(SIM_MODELS) $(RTL_FILES) $(XCHECK_FILES) > $@

sim-poppy: $(SIM_POPPY_DIR)/bench.f
	@status=0; \
	for test in $(SIM_TESTS); do \
	  poppy sim -f $< --top dmfb_tb --seed $(SIM_SEED) $(POPPY_FLAGS) +test=$$test +period_ns=$(SIM_PERIOD) \
	    > $(SIM_POPPY_DIR)/$$test.log 2>&1; \
	  $(call sim_verdict,$(SIM_POPPY_DIR)/$$test.log,$$test); \
	done; \
	exit $$status

sim-xcheck: $(SIM_POPPY_DIR)/xcheck.f
	@status=0; \
	poppy sim -f $< --top dmfb_xcheck_tb --seed $(SIM_SEED) $(POPPY_FLAGS) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_POPPY_DIR)/xcheck.log 2>&1; \
	$(call sim_verdict,$(SIM_POPPY_DIR)/xcheck.log,xcheck); \
	exit $$status

# Every flop and memory of the design starts from a random value, and the reset sweep begins with the
# first reset. In Verilator the bench's own variables are drawn too.
sim-random: $(SIM_BINARY) $(SIM_POPPY_DIR)/bench.f
	@status=0; \
	$(SIM_BINARY) +test=reset_sweep +period_ns=$(SIM_PERIOD) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) \
	  > $(SIM_DIR)/reset_sweep_random.log 2>&1; \
	$(call sim_verdict,$(SIM_DIR)/reset_sweep_random.log,reset_sweep from a random start in Verilator); \
	poppy sim -f $(SIM_POPPY_DIR)/bench.f --top dmfb_tb --seed $(SIM_SEED) $(POPPY_FLAGS) \
	  --two-state=random:$(SIM_SEED) --two-state-module dmfb +test=reset_sweep +period_ns=$(SIM_PERIOD) \
	  > $(SIM_POPPY_DIR)/reset_sweep_random.log 2>&1; \
	$(call sim_verdict,$(SIM_POPPY_DIR)/reset_sweep_random.log,reset_sweep from a random start in Poppy); \
	exit $$status

sim-clean:
	rm -rf $(SIM_DIR)/obj $(SIM_DIR)/*.log $(SIM_POPPY_DIR)

# The four-state check must fail on a copy of the RTL in which lbl_sof keeps an unknown value.
XCHECK_BAD_DIR := build/xcheck-bad
.PHONY: test-xcheck
test-xcheck: $(SIM_POPPY_DIR)/xcheck.f
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)
	@cp -r rtl $(XCHECK_BAD_DIR)/rtl
	@patch -s -p1 -d $(XCHECK_BAD_DIR) < tests/cases/xcheck_unreset_sof.patch
	@sed 's|^rtl/|$(XCHECK_BAD_DIR)/rtl/|' $< > $(XCHECK_BAD_DIR)/xcheck.f
	@poppy sim -f $(XCHECK_BAD_DIR)/xcheck.f --top dmfb_xcheck_tb --seed $(SIM_SEED) $(POPPY_FLAGS) \
	  +period_ns=$(SIM_PERIOD) > $(XCHECK_BAD_DIR)/xcheck.log 2>&1; \
	if grep -qx 'BENCH PASS' $(XCHECK_BAD_DIR)/xcheck.log; then \
	  echo "FAIL  the four-state check passed an RTL with an unknown lbl_sof"; exit 1; fi; \
	grep -q 'unknown control' $(XCHECK_BAD_DIR)/xcheck.log || { echo "FAIL  no unknown control reported"; exit 1; }; \
	echo "PASS  the four-state check fails on the unreset lbl_sof"

# The idle_edge run must fail on a copy of the RTL whose drain counter is loaded while framing
# rather than at each advance, which lets STATUS.idle rise for a cycle while framing.
IDLE_BAD_DIR := build/idle-bad
.PHONY: test-idle-edge
test-idle-edge: $(SIM_POPPY_DIR)/bench.f
	@rm -rf $(IDLE_BAD_DIR) && mkdir -p $(IDLE_BAD_DIR)
	@cp -r rtl $(IDLE_BAD_DIR)/rtl
	@patch -s -p1 -d $(IDLE_BAD_DIR) < tests/cases/idle_drain_late.patch
	@sed 's|^rtl/|$(IDLE_BAD_DIR)/rtl/|' $< > $(IDLE_BAD_DIR)/bench.f
	@poppy sim -f $(IDLE_BAD_DIR)/bench.f --top dmfb_tb --seed $(SIM_SEED) $(POPPY_FLAGS) \
	  +test=idle_edge +period_ns=$(SIM_PERIOD) > $(IDLE_BAD_DIR)/idle_edge.log 2>&1; \
	if grep -qx 'BENCH PASS' $(IDLE_BAD_DIR)/idle_edge.log; then \
	  echo "FAIL  the idle_edge run passed an RTL whose idle flag rises while framing"; exit 1; fi; \
	grep -q 'STATUS.idle high while framing' $(IDLE_BAD_DIR)/idle_edge.log || \
	  { echo "FAIL  no idle miss reported"; exit 1; }; \
	echo "PASS  the idle_edge run fails on the early idle flag"
