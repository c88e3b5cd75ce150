# Release 1.1: synthesis of the patched copy (gatesyn), equivalence of the ECO's layout with it
# (eqcheck), and the tone run's bad case in the simulator (poppy), included at the end of the top
# Makefile

.PHONY: equiv-tone test-tone-swap

$(TONE_NETLIST): $(TONE_DESIGN)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(TONE_DESIGN) SYNTH_DIR=$(dir $(TONE_NETLIST))

equiv-tone: $(TONE_FLOW)/10_final.v $(TONE_NETLIST)
	$(MAKE) --no-print-directory eqcheck DESIGN_JSON=$(TONE_DESIGN) SYNTH_DIR=$(TONE_DIR)/synth \
	  EQCHECK_DIR=$(TONE_DIR)/eqcheck EQCHECK_NETLIST=$< EQCHECK_IGNORED="$(PHYSICAL_ONLY_CELLS)"

# The tone run must pass on the patched copy and fail on a copy of it whose odd-lane idle code goes
# to the even lanes.
TONE_BAD_DIR := $(TONE_DIR)/tone-bad
test-tone-swap: $(TONE_DESIGN)
	@rm -rf $(TONE_BAD_DIR) && mkdir -p $(TONE_BAD_DIR)
	@cp -r $(TONE_SRC)/rtl $(TONE_BAD_DIR)/rtl
	@patch -s -p1 -d $(TONE_BAD_DIR) < $(TONE_SRC)/tests/cases/tone_lanes_swapped.patch
	@printf '%s\n' $(SIM_MODELS) $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TONE_DESIGN)) \
	  $(TONE_SRC)/tb/dmfb_tb.sv > $(TONE_BAD_DIR)/good.f
	@sed 's|^$(TONE_SRC)/rtl/|$(TONE_BAD_DIR)/rtl/|' $(TONE_BAD_DIR)/good.f > $(TONE_BAD_DIR)/bad.f
	@poppy sim -f $(TONE_BAD_DIR)/good.f --top dmfb_tb --seed $(SIM_SEED) $(POPPY_FLAGS) \
	  +test=tone +period_ns=$(SIM_PERIOD) > $(TONE_BAD_DIR)/tone_good.log 2>&1; \
	if ! grep -qx 'BENCH PASS' $(TONE_BAD_DIR)/tone_good.log \
	  || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(TONE_BAD_DIR)/tone_good.log; then \
	  echo "FAIL  the tone run fails on the patched copy itself ($(TONE_BAD_DIR)/tone_good.log)"; exit 1; fi
	@poppy sim -f $(TONE_BAD_DIR)/bad.f --top dmfb_tb --seed $(SIM_SEED) $(POPPY_FLAGS) \
	  +test=tone +period_ns=$(SIM_PERIOD) > $(TONE_BAD_DIR)/tone.log 2>&1; \
	if grep -qx 'BENCH PASS' $(TONE_BAD_DIR)/tone.log; then \
	  echo "FAIL  the tone run passed an RTL with the odd and even idle codes swapped"; exit 1; fi; \
	grep -m 1 'even lane [0-9]* shows' $(TONE_BAD_DIR)/tone.log || { echo "FAIL  no even-lane miss reported"; exit 1; }; \
	echo "PASS  the tone run passes on the patched copy and fails with the odd and even idle codes swapped"
