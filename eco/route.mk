# ROUTE, REPAIR AND FINISH
# Each level routes the nets that its ECO changed, repairs setup and hold on
# the routed database, and is finished to GDS and views as in 1.0. The lane's
# stages read its constraints with a hold guard on the slow port budgets.
ECO_SDC_$(LANE) = constraints/$(LANE)_eco.sdc
ECO_SDC_$(TOP) = $(SDC_$(TOP))
ECO_SDC_READS_$(LANE) = $(SDC_$(LANE)) $(ECO_SDC_$(LANE))
ECO_SDC_READS_$(TOP) = $(SDC_$(TOP))
ECO_MACRO_LEFS_$(LANE) =
ECO_MACRO_LEFS_$(TOP) = $(ECO_LANE_VIEWS)/$(LANE).lef $(SRAM_LEF)
ECO_MACRO_LIBS_$(LANE) =
ECO_MACRO_LIBS_$(TOP) = $(ECO_LANE_VIEWS)/$(LANE)_SS.lib $(SRAM_LIB)
ECO_FAST_MACRO_LIBS_$(LANE) =
ECO_FAST_MACRO_LIBS_$(TOP) = $(ECO_LANE_VIEWS)/$(LANE)_FF.lib $(SRAM_LIB)
ECO_LANE_FINAL_VIEWS = $(ECO_LANE_VIEWS)/$(LANE).lef $(foreach corner,SS TT FF,$(ECO_LANE_VIEWS)/$(LANE)_$(corner).lib)
ECO_TOP_FINAL_VIEWS = $(ECO_TOP_VIEWS)/$(TOP).lef $(foreach corner,SS TT FF,$(ECO_TOP_VIEWS)/$(TOP)_$(corner).lib)

.PHONY: eco eco-lane eco-top eco-route-fault
eco: eco-lane eco-top
eco-lane: $(ECO)/$(LANE)/6_final.gds $(ECO_LANE_FINAL_VIEWS)
eco-top: $(ECO)/$(TOP)/6_final.gds $(ECO_TOP_FINAL_VIEWS)

# eco_session LEVEL, STAGE, SCRIPT, INPUT, SETTINGS
# One router session on an ECO database at both corners, with its stamp.
define eco_session
$(ECO)/$(1)/$(2).sha: FORCE $(4) $(ECO_MACRO_LIBS_$(1)) $(ECO_FAST_MACRO_LIBS_$(1))
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(3) flow/load.tcl flow/report_stage.tcl flow/receive_band.tcl flow/config.mk tools/flow.mk \
	  $$(ROUTED_REPAIR) $(ECO_SDC_READS_$(1)) $(4) $(ECO_MACRO_LEFS_$(1)) $(ECO_MACRO_LIBS_$(1)) $(ECO_FAST_MACRO_LIBS_$(1)) \
	  --text "$$(LIBS_SS) $$(LIBS_FF) $$(LAYOUT_DONT_USE) $(subst $(dquote),,$(LEVEL_$(1)))"

$(ECO)/$(1)/$(2).odb: $(ECO)/$(1)/$(2).sha
	@echo "== $(1) ECO $(2)"
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@DESIGN=$(DESIGN_$(1)) INPUT=$(firstword $(4)) OUTPUT=$$@ STAGE=$(2) SDC_FILE=$(ECO_SDC_$(1)) LIB_FILES="$$(LIBS_SS)" \
	FAST_LIB_FILES="$$(LIBS_FF)" MACRO_LEFS="$(ECO_MACRO_LEFS_$(1))" MACRO_LIBS="$(ECO_MACRO_LIBS_$(1))" \
	FAST_MACRO_LIBS="$(ECO_FAST_MACRO_LIBS_$(1))" REPORTS=$$(@D)/reports CLOCK_TREE_BUILT=1 $(LEVEL_$(1)) $(5) \
	$$(run_layout) $(3) 2>&1 | tee $$(@D)/logs/$(2).log
endef

# The nets of the 1.0 database with their pins, against which the ECO's
# changed nets are found.
$(foreach level,$(LANE) $(TOP),$(eval ECO_BASE_PINS_$(level) = $(ECO)/$(level)/base_pins.txt))

$(ECO)/%/base_pins.sha: FORCE $(BUILD)/%/6_final.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/eco_net_pins.tcl flow/eco_pins.tcl $(BUILD)/$*/6_final.odb

$(ECO)/%/base_pins.txt: $(ECO)/%/base_pins.sha
	@echo "== $* 1.0 net pins"
	@INPUT=$(BUILD)/$*/6_final.odb OUTPUT=$@ $(run_layout) flow/eco_net_pins.tcl 2>&1 | tail -1

# The search for changed nets must find none on the 1.0 lane, and every net
# of three resized buffers and one net without its wire on a bad copy of it.
eco-route-fault: $(ECO_BASE_PINS_$(LANE))
	@mkdir -p $(ECO)/$(LANE)/logs
	@INPUT=$(ECO_BASE_$(LANE)) BASE_PINS=$< $(run_layout) scripts/eco_route_fault.tcl \
	  > $(ECO)/$(LANE)/logs/route_fault.log 2>&1 || true
	@grep -E '^(PASS|FAIL) eco_changed_nets' $(ECO)/$(LANE)/logs/route_fault.log
	@grep -q '^PASS eco_changed_nets: the 1.0 lane has no changed net' $(ECO)/$(LANE)/logs/route_fault.log
	@grep -q '^FAIL eco_changed_nets: .*, 7 of the 7 edited nets among them' $(ECO)/$(LANE)/logs/route_fault.log
	@echo "eco-route-fault: the resized buffers and the lost wire were found"

$(foreach level,$(LANE) $(TOP),$(eval $(call eco_session,$(level),e3_route,flow/eco_route.tcl,\
  $(ECO_SPARED_$(level)) $(ECO_BASE_PINS_$(level)) flow/eco_pins.tcl,BASE_PINS=$(ECO_BASE_PINS_$(level)))))
$(foreach level,$(LANE) $(TOP),$(eval $(call eco_session,$(level),6_final,flow/eco_finish.tcl,$(ECO_ROUTED_$(level)))))

# GDS
$(foreach level,$(LANE) $(TOP),$(eval GDS_ALLOW_EMPTY_eco/$(level) = $$(GDS_ALLOW_EMPTY_$(level))))
$(foreach level,$(LANE) $(TOP),$(eval GDS_OWN_eco/$(level) = $$(GDS_OWN_$(level))))
$(foreach level,$(LANE) $(TOP),$(eval $(call gds_stream,eco/$(level))))

$(ECO)/$(TOP)/6_final.gds: $(ECO)/$(TOP)/6_final_own.gds $(ECO)/$(LANE)/6_final.gds scripts/merge_gds.py
	@echo "== $(TOP) ECO GDS merge"
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO)/$(TOP)/6_final_own.gds $@ $(ECO)/$(LANE)/6_final.gds

# LANE VIEWS
# As in 1.0: one session for each corner, from the lane's own constraints
# without the input drivers.
$(ECO_LANE_VIEWS)/views.sha: FORCE $(ECO_FINAL_$(LANE))
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/write_abstract.tcl flow/write_final_model.tcl flow/load.tcl flow/config.mk $(SDC_$(LANE)) $(SDC_SOURCES_$(LANE)) \
	  $(ECO_FINAL_$(LANE)) --text "$(LIBS_SS) $(LIBS_TT) $(LIBS_FF)"

$(ECO_LANE_VIEWS)/$(LANE).lef: $(ECO_LANE_VIEWS)/views.sha
	@echo "== $(LANE) ECO abstract"
	@DESIGN=$(LANE) INPUT=$(ECO_FINAL_$(LANE)) OUTPUT=$@ $(run_layout) flow/write_abstract.tcl \
	  2>&1 | tee $(ECO_LANE_VIEWS)/abstract.log

$(ECO_LANE_VIEWS)/$(LANE)_%.lib: $(ECO_LANE_VIEWS)/views.sha
	@echo "== $(LANE) ECO timing model $*"
	@DESIGN=$(LANE) INPUT=$(ECO_FINAL_$(LANE)) OUTPUT=$@ CORNER=$* TIMING_VIEWS=1 CLOCK_TREE_BUILT=1 \
	SDC_FILE=$(SDC_$(LANE)) LIB_FILES="$(LIBS_$*)" MACRO_LEFS= MACRO_LIBS= $(LEVEL_$(LANE)) \
	$(run_layout) flow/write_final_model.tcl \
	  2>&1 | tee $(ECO_LANE_VIEWS)/model_$*.log

# TOP VIEWS
$(ECO_TOP_VIEWS)/views.sha: FORCE $(ECO_FINAL_$(TOP)) $(filter %.lib,$(ECO_LANE_FINAL_VIEWS))
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/write_top_abstract.tcl flow/write_final_model.tcl flow/load.tcl flow/config.mk $(SDC_$(TOP)) \
	  $(ECO_FINAL_$(TOP)) $(filter %.lib,$(ECO_LANE_FINAL_VIEWS)) $(SRAM_LIB) \
	  --text "$(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(subst $(dquote),,$(LEVEL_$(TOP)))"

$(ECO_TOP_VIEWS)/$(TOP).lef: $(ECO_TOP_VIEWS)/views.sha
	@echo "== $(TOP) ECO abstract"
	@INPUT=$(ECO_FINAL_$(TOP)) OUTPUT=$@ $(run_layout) flow/write_top_abstract.tcl \
	  2>&1 | tee $(ECO_TOP_VIEWS)/abstract.log

$(ECO_TOP_VIEWS)/$(TOP)_%.lib: $(ECO_TOP_VIEWS)/views.sha
	@echo "== $(TOP) ECO timing model $*"
	@DESIGN=$(TOP) INPUT=$(ECO_FINAL_$(TOP)) OUTPUT=$@ CORNER=$* TIMING_VIEWS=1 CLOCK_TREE_BUILT=1 \
	SDC_FILE=$(SDC_$(TOP)) LIB_FILES="$(LIBS_$*)" MACRO_LEFS= MACRO_LIBS="$(ECO_LANE_VIEWS)/$(LANE)_$*.lib $(SRAM_LIB)" \
	$(LEVEL_$(TOP)) $(run_layout) flow/write_final_model.tcl \
	  2>&1 | tee $(ECO_TOP_VIEWS)/model_$*.log
