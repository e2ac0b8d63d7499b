# FINAL NETLISTS
# The routed 1.1 netlists are proved against their RTL as the patched one is:
# the top against the 1.1 RTL with the 1.1 synthesis' hints, the lane, whose
# RTL is unchanged, against rtl/ with the hints of its 1.0 synthesis.
.PHONY: eco-equivalence-final-top eco-equivalence-final-lane
ECO_FINAL_PROOF_TOP := $(ECO)/$(TOP)/equivalence_final
ECO_FINAL_PROOF_LANE := $(ECO)/$(LANE)/equivalence_final
ECO_FINAL_NETLIST_TOP := $(ECO)/$(TOP)/6_final.v

eco-equivalence-final-top: $(ECO_FINAL_PROOF_TOP)/done
eco-equivalence-final-lane: $(ECO_FINAL_PROOF_LANE)/done

$(ECO_FINAL_PROOF_TOP)/inputs.sha: FORCE $(ECO)/$(TOP)/6_final.v $(ECO)/$(TOP)/1_synth.v
	@$(STAMP) $@ $(ECO)/$(TOP)/6_final.v $(ECO)/$(TOP)/1_synth.v $(ECO_RTL_FILES) $(MACRO_LIBS_$(TOP)) \
	  scripts/remove_ports.py tools/flow.mk --text "$(LIBS_SS) $(ECO_CLOCKS)"

$(ECO_FINAL_PROOF_TOP)/done: private RTL_FILES = $(ECO_EQUIVALENCE_RTL)
$(ECO_FINAL_PROOF_TOP)/done: private BUILD = $(ECO_EQUIVALENCE_BUILD)
$(ECO_FINAL_PROOF_TOP)/done: private LIBS_SS = $(ECO_EQUIVALENCE_LIBS)
$(ECO_FINAL_PROOF_TOP)/done: $(ECO_FINAL_PROOF_TOP)/inputs.sha
	@echo "== $(TOP) routed 1.1 netlist equivalence with the 1.1 RTL"
	$(call equivalence_check,$(ECO_FINAL_NETLIST_TOP),$(TOP),$(ECO_FINAL_PROOF_TOP)/run,$(ECO_CLOCKS))
	@touch $@

$(ECO_FINAL_PROOF_LANE)/inputs.sha: FORCE $(ECO)/$(LANE)/6_final.v $(BUILD)/$(LANE)/1_synth.v
	@$(STAMP) $@ $(ECO)/$(LANE)/6_final.v $(BUILD)/$(LANE)/1_synth.v $(RTL_FILES) scripts/remove_ports.py tools/flow.mk \
	  --text "$(LIBS_SS)"

$(ECO_FINAL_PROOF_LANE)/done: $(ECO_FINAL_PROOF_LANE)/inputs.sha
	@echo "== $(LANE) routed 1.1 netlist equivalence with the RTL"
	$(call equivalence_check,$(ECO)/$(LANE)/6_final.v,$(LANE),$(ECO_FINAL_PROOF_LANE)/run,core_clk rx_clk ring_clk scan_clk)
	@touch $@

# RELEASE 1.1 CHECKS
# The ECO's own checks and their bad inputs, run by make signoff after the
# project checks.
ECO_CHECKS = check-eco-abstract check-eco-spares eco-check-scan-top eco-equivalence-top eco-equivalence-final-top \
  eco-equivalence-final-lane eco-metal-trial eco-bench
ECO_FAULTS = check-eco-abstract-fault eco-equivalence-top-fault eco-cones-fault check-spare-band-fault check-scan-spare-fault \
  eco-metal-refusal-fault eco-metal-compare-fault eco-route-fault eco-bench-fault
.PHONY: eco-checks eco-faults
eco-checks: $(ECO_CHECKS)
eco-faults: $(ECO_FAULTS)
