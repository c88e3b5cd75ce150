# Equivalence of the layout's netlists with the RTL, included by the top Makefile after the flow's folders

# The placed netlist, and the routed one. The routed one stands in
# for sign-off's rtl check (signoff/pending).
PHYSICAL_ONLY_CELLS := TAPCELL_ASAP7_75t_R $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
.PHONY: equiv-placed equiv-final
equiv-placed: $(FLOW_BUILD)/5_dplace.v
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$< EQCHECK_IGNORED="$(PHYSICAL_ONLY_CELLS)"

equiv-final: $(FLOW_BUILD)/10_final.v
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$< EQCHECK_IGNORED="$(PHYSICAL_ONLY_CELLS)"
