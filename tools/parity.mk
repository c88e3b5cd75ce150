# Release 4.0: synthesis of the parity copy (gatesyn), included at the end of the top Makefile. The
# table SRAM's slow view follows the copy's RTL (TABLE_RAM in tools.mk).

$(PARITY_NETLIST): $(PARITY_DESIGN)
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(PARITY_DESIGN) SYNTH_DIR=$(dir $(PARITY_NETLIST))
