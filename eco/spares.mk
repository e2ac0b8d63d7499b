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

.PHONY: eco-spares check-eco-spares check-spare-band-fault check-scan-spare-fault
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

# The floorplan check must fail on a lane with a spare moved into the
# capture band.
check-spare-band-fault: $(ECO_SPARED_$(LANE))
	@INPUT=$< OUTPUT=$(ECO)/$(LANE)/spare_band_fault.odb $(run_layout) scripts/checks/move_spare_into_band.tcl > /dev/null
	@CHECK_STAGE=placed INPUT=$(ECO)/$(LANE)/spare_band_fault.odb $(LEVEL_$(LANE)) $(run_layout) scripts/check_floorplan.tcl \
	  > $(ECO)/$(LANE)/logs/spare_band_fault.log 2>&1 || true
	@grep '^FAIL spare_cells' $(ECO)/$(LANE)/logs/spare_band_fault.log
	@grep -q '^FAIL spare_cells .* 1 misplaced {spare_00_tie in the capture band}' $(ECO)/$(LANE)/logs/spare_band_fault.log
	@echo "check-spare-band-fault: the spare in the capture band was found"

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

# METAL-ONLY FIX
# A fix given as gates on nets maps each gate onto the nearest free spare of
# its function, routes the changed nets alone and writes the GDS. It fails
# when a gate finds no free spare, when a cell is added or moves, and when
# the layers below M1 or the cell placement differ from the base GDS.
# metal_fix FOLDER, BASE DATABASE, BASE GDS, CHANGES, LEVEL
metal_fix = rm -rf $(1) && mkdir -p $(1)/logs \
  && { INPUT=$(2) OUTPUT=$(1)/fix.odb REPORTS=$(1) CHANGES=$(4) ROUTE_LAYER_ADJUSTMENT=$(ROUTE_LAYER_ADJUSTMENT) $(LEVEL_$(5)) \
  $(run_layout) flow/eco_metal.tcl > $(1)/logs/metal.log 2>&1 || { grep '^FAIL' $(1)/logs/metal.log; false; }; } \
  && grep -E '^(metal_only|PASS|FAIL)' $(1)/logs/metal.log \
  && INPUT=$(1)/fix.odb OUTPUT=$(1)/fix.gds GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY_$(5))' $(write_gds) > $(1)/logs/fix_gds.log 2>&1 \
  && $(PYTHON_EXE) scripts/compare_base_layers.py $(3) $(1)/fix.gds 2>&1 | tee $(1)/compare.log

# The trial runs on the lane with its spares routed here, in a folder of its
# own, and is not part of the release.
METAL_TRIAL = $(ECO)/metal_trial
.PHONY: eco-metal-trial eco-metal-refusal-fault eco-metal-compare-fault

$(METAL_TRIAL)/base.sha: FORCE $(ECO_SPARED_$(LANE))
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/eco_route_spares.tcl $(ECO_SPARED_$(LANE)) --text "$(subst $(dquote),,$(LEVEL_$(LANE))) $(FILL_CELLS)"

$(METAL_TRIAL)/base.odb: $(METAL_TRIAL)/base.sha
	@echo "== $(LANE) spares routed for the metal-only trial"
	@mkdir -p $(@D)/logs
	@INPUT=$(ECO_SPARED_$(LANE)) OUTPUT=$@ REPORTS=$(@D) ROUTE_LAYER_ADJUSTMENT=$(ROUTE_LAYER_ADJUSTMENT) $(LEVEL_$(LANE)) \
	$(run_layout) flow/eco_route_spares.tcl > $(@D)/logs/base.log 2>&1
	@grep -E '^spare routing' $(@D)/logs/base.log && grep 'Number of violations' $(@D)/logs/base.log | tail -1

$(METAL_TRIAL)/base.gds: $(METAL_TRIAL)/base.odb
	@INPUT=$< OUTPUT=$@ GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY_$(LANE))' $(write_gds) > $(@D)/logs/base_gds.log 2>&1

eco-metal-trial: $(METAL_TRIAL)/base.odb $(METAL_TRIAL)/base.gds
	@$(call metal_fix,$(METAL_TRIAL)/fix,$(METAL_TRIAL)/base.odb,$(METAL_TRIAL)/base.gds,tests/cases/eco/metal_trial.eco,$(LANE))
	@echo "eco-metal-trial: the fix went onto spares with the base layers unchanged"

# The mode must refuse a gate that no spare provides, before anything is
# routed or written.
eco-metal-refusal-fault: $(METAL_TRIAL)/base.odb $(METAL_TRIAL)/base.gds
	@! ( $(call metal_fix,$(METAL_TRIAL)/refused,$(METAL_TRIAL)/base.odb,$(METAL_TRIAL)/base.gds,tests/cases/eco/metal_refused.eco,$(LANE)) ) \
	  > $(METAL_TRIAL)/refused.log 2>&1
	@cat $(METAL_TRIAL)/refused.log
	@grep -q '^FAIL metal_only: net _08542_ needs a new AND2 cell' $(METAL_TRIAL)/refused.log
	@test ! -e $(METAL_TRIAL)/refused/fix.odb
	@echo "eco-metal-refusal-fault: the gate without a spare was refused"

# The comparison must fail against the 1.0 lane, which has no spares.
eco-metal-compare-fault: $(METAL_TRIAL)/base.gds $(BUILD)/$(LANE)/6_final.gds
	@! $(PYTHON_EXE) scripts/compare_base_layers.py $(BUILD)/$(LANE)/6_final.gds $< > $(METAL_TRIAL)/compare_fault.log 2>&1
	@cat $(METAL_TRIAL)/compare_fault.log
	@grep -q '^FAIL cell_placement' $(METAL_TRIAL)/compare_fault.log
	@echo "eco-metal-compare-fault: the placement change was found"

# PICTURE
# The ECO cells of the lane are those of release 1.1 whose names the 1.0 lane
# does not have: spare cells in white, hold repair and the rest in red.
runs/img/$(LANE)_eco_cells.png: $(ECO)/$(LANE)/6_final.def $(BUILD)/$(LANE)/6_final.def scripts/eco_cells_image.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_cells_image.py $< $(BUILD)/$(LANE)/6_final.def $@ --prefix $(SPARE_PREFIX)
