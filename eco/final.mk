# FINAL NETLISTS
# The routed netlists with their spares are proved against the RTL with the
# hints of each level's synthesis.
.PHONY: eco-equivalence-final-top eco-equivalence-final-lane
ECO_FINAL_PROOF_TOP := $(ECO)/$(TOP)/equivalence_final
ECO_FINAL_PROOF_LANE := $(ECO)/$(LANE)/equivalence_final
ECO_FINAL_NETLIST_TOP := $(ECO)/$(TOP)/6_final.v

eco-equivalence-final-top: $(ECO_FINAL_PROOF_TOP)/done
eco-equivalence-final-lane: $(ECO_FINAL_PROOF_LANE)/done

$(ECO_FINAL_PROOF_TOP)/inputs.sha: FORCE $(ECO)/$(TOP)/6_final.v $(BUILD)/$(TOP)/1_synth.v
	@$(STAMP) $@ $(ECO)/$(TOP)/6_final.v $(BUILD)/$(TOP)/1_synth.v $(RTL_FILES) $(MACRO_LIBS_$(TOP)) \
	  scripts/remove_ports.py tools/flow.mk --text "$(LIBS_SS) $(ECO_CLOCKS)"

$(ECO_FINAL_PROOF_TOP)/done: private RTL_FILES = $(ECO_EQUIVALENCE_RTL)
$(ECO_FINAL_PROOF_TOP)/done: private BUILD = $(ECO_EQUIVALENCE_BUILD)
$(ECO_FINAL_PROOF_TOP)/done: private LIBS_SS = $(ECO_EQUIVALENCE_LIBS)
$(ECO_FINAL_PROOF_TOP)/done: $(ECO_FINAL_PROOF_TOP)/inputs.sha
	@echo "== $(TOP) routed netlist with spares, equivalence with the RTL"
	$(call equivalence_check,$(ECO_FINAL_NETLIST_TOP),$(TOP),$(ECO_FINAL_PROOF_TOP)/run,$(ECO_CLOCKS))
	@touch $@

$(ECO_FINAL_PROOF_LANE)/inputs.sha: FORCE $(ECO)/$(LANE)/6_final.v $(BUILD)/$(LANE)/1_synth.v
	@$(STAMP) $@ $(ECO)/$(LANE)/6_final.v $(BUILD)/$(LANE)/1_synth.v $(RTL_FILES) scripts/remove_ports.py tools/flow.mk \
	  --text "$(LIBS_SS)"

$(ECO_FINAL_PROOF_LANE)/done: $(ECO_FINAL_PROOF_LANE)/inputs.sha
	@echo "== $(LANE) routed netlist with spares, equivalence with the RTL"
	$(call equivalence_check,$(ECO)/$(LANE)/6_final.v,$(LANE),$(ECO_FINAL_PROOF_LANE)/run,core_clk rx_clk ring_clk scan_clk)
	@touch $@

# SPARE AND ROUTING CHECKS
# The checks of these stages and their bad inputs, run by make signoff after
# the project checks.
# The delivered netlists are proved after the closing repair, which makes a
# proof of these ones redundant.
ECO_CHECKS = check-eco-abstract check-eco-spares eco-metal-trial
ECO_FAULTS = check-eco-abstract-fault check-spare-band-fault check-scan-spare-fault \
  eco-metal-refusal-fault eco-metal-compare-fault eco-route-fault
.PHONY: eco-checks eco-faults
eco-checks: $(ECO_CHECKS)
eco-faults: $(ECO_FAULTS)
