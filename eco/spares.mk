# SPARE CELLS
# Clusters of spare gates on a grid over each level, so that a later fix can
# be made in the metal layers alone. The choice is derived in the run record
# runs/spare_cells.rst.
export SPARE_PREFIX = spare_
SPARE_FLAVOUR = ASAP7_75t_L
SPARE_MIX = NAND2x1:2 NOR2x1:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 OAI22x1:1 XOR2x1:1 XNOR2x1:1 \
  INVx1:2 INVx4:1 BUFx2:1 BUFx4:1 SDFHx1:1
SPARE_TIE = TIELOx1_ASAP7_75t_L
SPARE_CLOCK = core_clk
SPARE_PITCH_$(LANE) = 16.8
SPARE_PITCH_$(TOP) = 38.7
# The capture band and the rx_clk leaves beside it take the lane's ten
# southmost rows.
SPARE_SOUTH_KEEP_$(LANE) = 2.7
SPARE_SOUTH_KEEP_$(TOP) = 0
spare_settings = SPARE_PREFIX=$(SPARE_PREFIX) SPARE_FLAVOUR=$(SPARE_FLAVOUR) SPARE_MIX="$(SPARE_MIX)" \
  SPARE_TIE=$(SPARE_TIE) SPARE_CLOCK=$(SPARE_CLOCK) SPARE_PITCH=$(SPARE_PITCH_$(1)) \
  SPARE_SOUTH_KEEP=$(SPARE_SOUTH_KEEP_$(1))

.PHONY: eco-spares check-eco-spares check-scan-spare-fault
eco-spares: $(ECO_SPARED_$(LANE)) $(ECO_SPARED_$(TOP))

define spare_stage
$(ECO)/$(1)/e2_spares.sha: FORCE $(ECO_PATCHED_$(1))
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ flow/eco_spares.tcl $(ECO_PATCHED_$(1)) --text "$(subst $(dquote),,$(call spare_settings,$(1)))"

$(ECO)/$(1)/e2_spares.odb: $(ECO)/$(1)/e2_spares.sha
	@echo "== $(1) e2_spares"
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@INPUT=$(ECO_PATCHED_$(1)) OUTPUT=$$@ REPORTS=$$(@D)/reports $(call spare_settings,$(1)) \
	$$(run_layout) flow/eco_spares.tcl 2>&1 | tee $$(@D)/logs/e2_spares.log
	@cat $$(@D)/reports/e2_spares.txt
endef
$(foreach level,$(LANE) $(TOP),$(eval $(call spare_stage,$(level))))

# The floorplan and scan checks of each level, with the spares placed.
check-eco-spares: $(ECO_SPARED_$(LANE)) $(ECO_SPARED_$(TOP))
	@$(foreach level,$(LANE) $(TOP),CHECK_STAGE=placed INPUT=$(ECO_SPARED_$(level)) $(LEVEL_$(level)) \
	  $(run_layout) scripts/check_floorplan.tcl 2>&1 | grep -v '^read ' | tee $(ECO)/$(level)/logs/check_spares.log &&) true

# The scan trace must fail on a lane whose spare flop drives a net and stands
# off the chains, as if a fix had taken it.
SPARE_FAULT = $(ECO)/$(LANE)/spare_scan_fault
check-scan-spare-fault: $(ECO_SPARED_$(LANE))
	@mkdir -p $(SPARE_FAULT)
	@python3 scripts/checks/use_spare_flop.py $(ECO)/$(LANE)/e2_spares.v $(SPARE_FAULT)/$(LANE).v
	@! python3 scripts/checks/scan_chains.py --top $(LANE) --output $(SPARE_FAULT) $(SPARE_FAULT)/$(LANE).v \
	  > $(SPARE_FAULT)/check.log 2>&1
	@grep -E '^(FAIL|NOTE) (scan_flops_on_chains|spare_flops)' $(SPARE_FAULT)/check.log
	@grep -q '^FAIL scan_flops_on_chains' $(SPARE_FAULT)/check.log
	@echo "check-scan-spare-fault: the used spare flop off the chains was found"
