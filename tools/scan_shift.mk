# Scan shift simulation of the placed or routed netlist in Poppy, included by the top Makefile

SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(FLOW_BUILD)/5_dplace.v
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_CUT_INDEX ?= 1000

# Cell models
# The kit models only its RVT cells, so the LVT and SLVT ones are run-time copies under their own
# names. The scan flops and lockup latches come from the bench's own models, which delay their
# outputs.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                     asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_CELLS := $(SCAN_DIR)/cells/kit_cells.v
SCAN_MODELS := $(SCAN_CELLS) tests/scan/scan_cells.sv views/ICGx1_ASAP7_75t_L.sv $(TABLE_RAM_MODEL) \
               views/fakeram7_64x256.sv views/dac_frontend_model.sv
SCAN_BENCH := tests/scan/scan_shift_tb.sv
POPPY_SCAN_FLAGS := --top scan_shift_tb --timescale 1ns/1ps -nospecify --seed $(SCAN_SEED) \
                    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $(abspath $(SCAN_DIR))/cache

$(SCAN_CELLS): $(KIT_CELL_MODELS)
	mkdir -p $(dir $@)
	for flavour in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(KIT_CELL_MODELS); done > $@

# $(call scan_shift,NETLIST,LOG) runs the bench on a netlist, with the scan flop count taken from it.
define scan_shift
flops=$$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' $(1)); \
poppy sim $(POPPY_SCAN_FLAGS) $(SCAN_MODELS) $(1) $(SCAN_BENCH) +flops=$$flops > $(2) 2>&1
endef

.PHONY: scan-shift test-scan-shift

scan-shift: $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_BENCH)
	@mkdir -p $(SCAN_DIR)
	@echo "poppy sim ... $(SCAN_NETLIST) -> $(SCAN_DIR)/scan_shift.log"
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/scan_shift.log); status=$$?; \
	grep -E '^chains hold|^pattern|FAIL|SCAN SHIFT' $(SCAN_DIR)/scan_shift.log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log; then exit 1; fi

# The same bench on a copy with one chain link cut must fail.
test-scan-shift: $(SCAN_NETLIST) $(SCAN_MODELS) $(SCAN_BENCH) tests/scan/cut_link.py
	@mkdir -p $(SCAN_DIR)/cut
	@python3 tests/scan/cut_link.py --index $(SCAN_CUT_INDEX) $(SCAN_NETLIST) $(SCAN_DIR)/cut/netlist.v
	@$(call scan_shift,$(SCAN_DIR)/cut/netlist.v,$(SCAN_DIR)/cut/scan_shift.log); status=$$?; \
	grep -E '^chain |FAIL|SCAN SHIFT' $(SCAN_DIR)/cut/scan_shift.log | head -8; \
	if [ $$status -eq 0 ] || ! grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/cut/scan_shift.log; then \
	  echo "FAIL  the scan shift passed a netlist with a cut chain"; exit 1; fi; \
	echo "PASS  the scan shift fails on a cut chain"
