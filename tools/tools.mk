# Synthesis (gatesyn) and equivalence (eqcheck) targets, included by the top Makefile

THREADS ?= 8
DESIGN_JSON ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# Table SRAM master, as the design's RTL instantiates it, and the folder of its plain-write
# simulation model. A release whose patch brings the model in its copy names that folder instead.
TABLE_RAM = $(shell python3 scripts/table_ram.py $(RTL_FILES))
TABLE_RAM_VIEWS ?= views
TABLE_RAM_MODEL = $(TABLE_RAM_VIEWS)/$(TABLE_RAM).sv

# A trial value of MATCHERS for sizing runs; the RTL default holds otherwise.
MATCHERS ?=
RTL_PARAMS := $(if $(MATCHERS),MATCHERS=$(MATCHERS))

# Slow-corner libraries
# LVT comes first and sets the units (ps, fF), RVT and SLVT follow, and the macros' views come last
# because the SRAM Liberty is in ns.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SLOW_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,\
                   $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(flavour)_SS_nldm_2*)))
MACRO_SLOW_LIBS = $(KIT_LIB_DIR)/$(TABLE_RAM).lib $(KIT_LIB_DIR)/fakeram7_64x256.lib views/dac_frontend_SS.lib
SLOW_LIBS := $(KIT_SLOW_LIBS) $(MACRO_SLOW_LIBS)

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dmfb.v
SYNTH_SDC := constraints/func.sdc
SYNTH_ARGS = -threads $(THREADS) $(addprefix -lib ,$(SLOW_LIBS)) $(addprefix -param ,$(RTL_PARAMS))

.PHONY: synth synth-modules eqcheck

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) constraints/common.sdc tools/synth.tcl $(MACRO_SLOW_LIBS)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	@echo "gatesyn tools/synth.tcl -out $(SYNTH_DIR) ..."
	@gatesyn tools/synth.tcl -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) $(SYNTH_ARGS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/summary.txt

# Cell counts by module, from a build that keeps the hierarchy
synth-modules:
	mkdir -p $(SYNTH_DIR)/modules
	@echo "gatesyn tools/synth.tcl -out $(SYNTH_DIR)/modules -modules ..."
	@gatesyn tools/synth.tcl -out $(SYNTH_DIR)/modules -modules -sdc $(SYNTH_SDC) $(SYNTH_ARGS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/modules/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/modules/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/modules/synth.log

# Equivalence of a netlist with the RTL
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one level below. The scan outputs are taken off both designs, and the scan enable
# is held low, because the RTL has no chains.
EQCHECK_DIR ?= build/eqcheck
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_IGNORED ?=
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	@echo "gatesyn ref --top dmfb ... -o $(EQCHECK_DIR)/in/ref.v"
	@gatesyn ref --top dmfb $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -G ,$(RTL_PARAMS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	python3 tools/remove_ports.py --top dmfb --port scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	@sed -e "s|@LIBERTY@|$(call yaml_list,$(realpath $(SLOW_LIBS)))|" -e "s|@IGNORED@|$(call yaml_list,$(EQCHECK_IGNORED))|" \
	  -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd -P $(EQCHECK_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log || tail -5 run.log; exit $$status

