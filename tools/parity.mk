# Release 4.0: synthesis of the parity copy (gatesyn), included at the end of the top Makefile. The
# table SRAM's slow view follows the copy's RTL (TABLE_RAM in tools.mk).

$(PARITY_NETLIST): $(PARITY_DESIGN)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(PARITY_DESIGN) SYNTH_DIR=$(dir $(PARITY_NETLIST))

# The parity runs must pass on the parity copy and fail on each of its bad copies: the check's
# halves swapped, and TBL_INJECT left out of the write parity.
PARITY_BAD_DIR ?= $(PARITY_DIR)/parity-bad
PARITY_BAD_CASES ?= parity_halves_swapped parity_inject_ignored
PARITY_BAD_TESTS ?= parity_hit parity_axi
PARITY_BAD_POPPY ?= $(PARITY_DIR)/tb-poppy
PARITY_POPPY_FLAGS = $(subst $(abspath $(SIM_POPPY_DIR))/cache,$(abspath $(PARITY_BAD_POPPY))/cache,$(POPPY_FLAGS))
.PHONY: test-parity-bad
test-parity-bad: $(PARITY_DESIGN)
	@rm -rf $(PARITY_BAD_DIR) && mkdir -p $(PARITY_BAD_DIR) $(PARITY_BAD_POPPY)
	@printf '%s\n' $(PARITY_SRC)/views/fakeram7_256x34.sv $(filter-out $(TABLE_RAM_MODEL),$(SIM_MODELS)) \
	  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PARITY_DESIGN)) \
	  $(PARITY_SRC)/tb/dmfb_tb.sv > $(PARITY_BAD_DIR)/good.f
	@for case in $(PARITY_BAD_CASES); do \
	  cp -r $(PARITY_SRC)/rtl $(PARITY_BAD_DIR)/$$case && \
	  patch -s -p2 --fuzz=0 -d $(PARITY_BAD_DIR)/$$case < $(PARITY_SRC)/tests/cases/$$case.patch || exit 1; \
	  sed 's|^$(PARITY_SRC)/rtl/|$(PARITY_BAD_DIR)/'$$case'/|' $(PARITY_BAD_DIR)/good.f > $(PARITY_BAD_DIR)/$$case.f; \
	  cmp -s $(PARITY_BAD_DIR)/good.f $(PARITY_BAD_DIR)/$$case.f && { echo "FAIL  $$case: no RTL file moved"; exit 1; }; \
	done; true
	@status=0; \
	for test in $(PARITY_BAD_TESTS); do \
	  poppy sim -f $(PARITY_BAD_DIR)/good.f --top dmfb_tb --seed $(SIM_SEED) $(PARITY_POPPY_FLAGS) \
	    +test=$$test +period_ns=$(SIM_PERIOD) > $(PARITY_BAD_DIR)/good_$$test.log 2>&1; \
	  if ! grep -qx 'BENCH PASS' $(PARITY_BAD_DIR)/good_$$test.log \
	    || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(PARITY_BAD_DIR)/good_$$test.log; then \
	    echo "FAIL  $$test fails on the parity copy itself ($(PARITY_BAD_DIR)/good_$$test.log)"; status=1; fi; \
	  for case in $(PARITY_BAD_CASES); do \
	    poppy sim -f $(PARITY_BAD_DIR)/$$case.f --top dmfb_tb --seed $(SIM_SEED) $(PARITY_POPPY_FLAGS) \
	      +test=$$test +period_ns=$(SIM_PERIOD) > $(PARITY_BAD_DIR)/$${case}_$$test.log 2>&1; \
	    if grep -qx 'BENCH PASS' $(PARITY_BAD_DIR)/$${case}_$$test.log; then \
	      echo "FAIL  $$test passed the bad copy $$case"; status=1; \
	    else echo "PASS  $$test fails on $$case: $$(grep -m 1 '^FAIL' $(PARITY_BAD_DIR)/$${case}_$$test.log)"; fi; \
	  done; \
	done; \
	exit $$status
