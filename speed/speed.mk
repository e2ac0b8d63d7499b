# RELEASE 1.2
# A timing ECO on the routed 1.1 databases for the 1.1 GHz grade. Each level
# takes one routed repair at 909 ps and is finished to GDS and views as in
# 1.1. The outline, the pins, the lane's abstract and the spare cells stay.
SPEED = $(BUILD)/speed
SPEED_PERIOD = 909
$(foreach level,$(LANE) $(TOP),$(eval SPEED_BASE_$(level) = $(ECO)/$(level)/6_final.odb))
$(foreach level,$(LANE) $(TOP),$(eval SPEED_REPAIRED_$(level) = $(SPEED)/$(level)/s1_repair.odb))
$(foreach level,$(LANE) $(TOP),$(eval SPEED_FINAL_$(level) = $(SPEED)/$(level)/6_final.odb))

# The repair aims past the grade's +10 ps by the gap that flat timing showed
# against each level alone on the 1.1 layouts (lane 4.6 ps), and by the few
# picoseconds that the router's timer reads more kindly than sign-off.
SPEED_SETUP_MARGIN = 25

# The lane's stages read its ECO constraints with a guard on the scan output
# that the top times from the rx_clk pin.
SPEED_SDC_$(LANE) = constraints/$(LANE)_speed.sdc
SPEED_SDC_$(TOP) = $(SDC_$(TOP))
SPEED_SDC_READS_$(LANE) = $(ECO_SDC_READS_$(LANE)) $(SPEED_SDC_$(LANE))
SPEED_SDC_READS_$(TOP) = $(SDC_$(TOP))

# The top's stages read the lane's 1.2 views.
SPEED_LANE_VIEWS = $(SPEED)/$(LANE)/final_views
SPEED_TOP_VIEWS = $(SPEED)/$(TOP)/final_views
SPEED_MACRO_LEFS_$(LANE) =
SPEED_MACRO_LEFS_$(TOP) = $(SPEED_LANE_VIEWS)/$(LANE).lef $(SRAM_LEF)
SPEED_MACRO_LIBS_$(LANE) =
SPEED_MACRO_LIBS_$(TOP) = $(SPEED_LANE_VIEWS)/$(LANE)_SS.lib $(SRAM_LIB)
SPEED_FAST_MACRO_LIBS_$(LANE) =
SPEED_FAST_MACRO_LIBS_$(TOP) = $(SPEED_LANE_VIEWS)/$(LANE)_FF.lib $(SRAM_LIB)
SPEED_LANE_FINAL_VIEWS = $(SPEED_LANE_VIEWS)/$(LANE).lef $(foreach corner,SS TT FF,$(SPEED_LANE_VIEWS)/$(LANE)_$(corner).lib)
SPEED_TOP_FINAL_VIEWS = $(SPEED_TOP_VIEWS)/$(TOP).lef $(foreach corner,SS TT FF,$(SPEED_TOP_VIEWS)/$(TOP)_$(corner).lib)

.PHONY: speed speed-lane speed-top
speed: speed-lane speed-top
speed-lane: $(SPEED)/$(LANE)/6_final.gds $(SPEED_LANE_FINAL_VIEWS)
speed-top: $(SPEED)/$(TOP)/6_final.gds $(SPEED_TOP_FINAL_VIEWS)

# speed_session LEVEL, STAGE, SCRIPT, INPUT, SETTINGS
# One router session on a 1.2 database at both corners, with its stamp.
define speed_session
$(SPEED)/$(1)/$(2).sha: FORCE $(4) $(SPEED_MACRO_LIBS_$(1)) $(SPEED_FAST_MACRO_LIBS_$(1))
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(3) flow/load.tcl flow/eco_pins.tcl flow/report_stage.tcl flow/receive_band.tcl flow/config.mk \
	  tools/flow.mk $$(SPEED_REPAIR) $(SPEED_SDC_READS_$(1)) $(4) $(SPEED_MACRO_LEFS_$(1)) $(SPEED_MACRO_LIBS_$(1)) \
	  $(SPEED_FAST_MACRO_LIBS_$(1)) --text "$$(LIBS_SS) $$(LIBS_FF) $$(LAYOUT_DONT_USE) $(subst $(dquote),,$(LEVEL_$(1))) $(5)"

$(SPEED)/$(1)/$(2).odb: $(SPEED)/$(1)/$(2).sha
	@echo "== $(1) 1.2 $(2)"
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@DESIGN=$(DESIGN_$(1)) INPUT=$(firstword $(4)) OUTPUT=$$@ STAGE=$(2) SDC_FILE=$(SPEED_SDC_$(1)) LIB_FILES="$$(LIBS_SS)" \
	FAST_LIB_FILES="$$(LIBS_FF)" MACRO_LEFS="$(SPEED_MACRO_LEFS_$(1))" MACRO_LIBS="$(SPEED_MACRO_LIBS_$(1))" \
	FAST_MACRO_LIBS="$(SPEED_FAST_MACRO_LIBS_$(1))" REPORTS=$$(@D)/reports CLOCK_TREE_BUILT=1 $(LEVEL_$(1)) $(5) \
	$$(run_layout) $(3) 2>&1 | tee $$(@D)/logs/$(2).log
endef

$(foreach level,$(LANE) $(TOP),$(eval $(call speed_session,$(level),s1_repair,flow/speed_repair.tcl,\
  $(SPEED_BASE_$(level)),CLOCK_PERIOD=$(SPEED_PERIOD) SETUP_MARGIN=$(SPEED_SETUP_MARGIN))))
$(foreach level,$(LANE) $(TOP),$(eval $(call speed_session,$(level),6_final,flow/eco_finish.tcl,\
  $(SPEED_REPAIRED_$(level)),CLOCK_PERIOD=$(SPEED_PERIOD))))

$(SPEED)/%/6_final.def $(SPEED)/%/6_final.v $(SPEED)/%/6_final.spef: $(SPEED)/%/6_final.odb
	@test -f $@

# GDS
$(foreach level,$(LANE) $(TOP),$(eval GDS_ALLOW_EMPTY_speed/$(level) = $$(GDS_ALLOW_EMPTY_$(level))))
$(foreach level,$(LANE) $(TOP),$(eval GDS_OWN_speed/$(level) = $$(GDS_OWN_$(level))))
$(foreach level,$(LANE) $(TOP),$(eval $(call gds_stream,speed/$(level))))

$(SPEED)/$(TOP)/6_final.gds: $(SPEED)/$(TOP)/6_final_own.gds $(SPEED)/$(LANE)/6_final.gds scripts/merge_gds.py
	@echo "== $(TOP) 1.2 GDS merge"
	$(PYTHON_EXE) scripts/merge_gds.py $(SPEED)/$(TOP)/6_final_own.gds $@ $(SPEED)/$(LANE)/6_final.gds

# LANE VIEWS
# One session for each corner, from the lane's own constraints without the
# input drivers. The models do not depend on the grade.
$(SPEED_LANE_VIEWS)/views.sha: FORCE $(SPEED_FINAL_$(LANE))
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/write_abstract.tcl flow/write_final_model.tcl flow/load.tcl flow/config.mk $(SDC_$(LANE)) $(SDC_SOURCES_$(LANE)) \
	  $(SPEED_FINAL_$(LANE)) --text "$(LIBS_SS) $(LIBS_TT) $(LIBS_FF)"

$(SPEED_LANE_VIEWS)/$(LANE).lef: $(SPEED_LANE_VIEWS)/views.sha
	@echo "== $(LANE) 1.2 abstract"
	@DESIGN=$(LANE) INPUT=$(SPEED_FINAL_$(LANE)) OUTPUT=$@ $(run_layout) flow/write_abstract.tcl \
	  2>&1 | tee $(SPEED_LANE_VIEWS)/abstract.log

$(SPEED_LANE_VIEWS)/$(LANE)_%.lib: $(SPEED_LANE_VIEWS)/views.sha
	@echo "== $(LANE) 1.2 timing model $*"
	@DESIGN=$(LANE) INPUT=$(SPEED_FINAL_$(LANE)) OUTPUT=$@ CORNER=$* TIMING_VIEWS=1 CLOCK_TREE_BUILT=1 \
	SDC_FILE=$(SDC_$(LANE)) LIB_FILES="$(LIBS_$*)" MACRO_LEFS= MACRO_LIBS= $(LEVEL_$(LANE)) \
	$(run_layout) flow/write_final_model.tcl \
	  2>&1 | tee $(SPEED_LANE_VIEWS)/model_$*.log

# TOP VIEWS
$(SPEED_TOP_VIEWS)/views.sha: FORCE $(SPEED_FINAL_$(TOP)) $(filter %.lib,$(SPEED_LANE_FINAL_VIEWS))
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/write_top_abstract.tcl flow/write_final_model.tcl flow/load.tcl flow/config.mk $(SDC_$(TOP)) \
	  $(SPEED_FINAL_$(TOP)) $(filter %.lib,$(SPEED_LANE_FINAL_VIEWS)) $(SRAM_LIB) \
	  --text "$(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(subst $(dquote),,$(LEVEL_$(TOP)))"

$(SPEED_TOP_VIEWS)/$(TOP).lef: $(SPEED_TOP_VIEWS)/views.sha
	@echo "== $(TOP) 1.2 abstract"
	@INPUT=$(SPEED_FINAL_$(TOP)) OUTPUT=$@ $(run_layout) flow/write_top_abstract.tcl \
	  2>&1 | tee $(SPEED_TOP_VIEWS)/abstract.log

$(SPEED_TOP_VIEWS)/$(TOP)_%.lib: $(SPEED_TOP_VIEWS)/views.sha
	@echo "== $(TOP) 1.2 timing model $*"
	@DESIGN=$(TOP) INPUT=$(SPEED_FINAL_$(TOP)) OUTPUT=$@ CORNER=$* TIMING_VIEWS=1 CLOCK_TREE_BUILT=1 \
	SDC_FILE=$(SDC_$(TOP)) LIB_FILES="$(LIBS_$*)" MACRO_LEFS= MACRO_LIBS="$(SPEED_LANE_VIEWS)/$(LANE)_$*.lib $(SRAM_LIB)" \
	$(LEVEL_$(TOP)) $(run_layout) flow/write_final_model.tcl \
	  2>&1 | tee $(SPEED_TOP_VIEWS)/model_$*.log

# LANE ABSTRACT
# The top of 1.1 was routed against the lane abstract of 1.0, which the 1.1
# abstract equals, so the 1.2 abstract must equal it too.
.PHONY: check-speed-abstract
check-speed-abstract: $(ECO_LANE_VIEWS)/$(LANE).lef $(SPEED_LANE_VIEWS)/$(LANE).lef
	@python3 scripts/eco/compare_abstract.py $^

# FINAL NETLISTS
# The routed 1.2 netlists are proved against the RTL of 1.1, which 1.2 keeps:
# the top with the hints of the 1.1 synthesis, the lane with those of its
# 1.0 synthesis.
.PHONY: speed-equivalence-final-top speed-equivalence-final-lane
SPEED_FINAL_PROOF_TOP := $(SPEED)/$(TOP)/equivalence_final
SPEED_FINAL_PROOF_LANE := $(SPEED)/$(LANE)/equivalence_final
SPEED_FINAL_NETLIST_TOP := $(SPEED)/$(TOP)/6_final.v

speed-equivalence-final-top: $(SPEED_FINAL_PROOF_TOP)/done
speed-equivalence-final-lane: $(SPEED_FINAL_PROOF_LANE)/done

$(SPEED_FINAL_PROOF_TOP)/inputs.sha: FORCE $(SPEED)/$(TOP)/6_final.v $(BUILD)/$(TOP)/1_synth.v
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SPEED)/$(TOP)/6_final.v $(BUILD)/$(TOP)/1_synth.v $(RTL_FILES) $(MACRO_LIBS_$(TOP)) \
	  scripts/remove_ports.py tools/flow.mk --text "$(LIBS_SS) $(ECO_CLOCKS)"

$(SPEED_FINAL_PROOF_TOP)/done: private RTL_FILES = $(ECO_EQUIVALENCE_RTL)
$(SPEED_FINAL_PROOF_TOP)/done: private BUILD = $(ECO_EQUIVALENCE_BUILD)
$(SPEED_FINAL_PROOF_TOP)/done: private LIBS_SS = $(ECO_EQUIVALENCE_LIBS)
$(SPEED_FINAL_PROOF_TOP)/done: $(SPEED_FINAL_PROOF_TOP)/inputs.sha
	@echo "== $(TOP) routed 1.2 netlist equivalence with the 1.1 RTL"
	$(call equivalence_check,$(SPEED_FINAL_NETLIST_TOP),$(TOP),$(SPEED_FINAL_PROOF_TOP)/run,$(ECO_CLOCKS))
	@touch $@

$(SPEED_FINAL_PROOF_LANE)/inputs.sha: FORCE $(SPEED)/$(LANE)/6_final.v $(BUILD)/$(LANE)/1_synth.v
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SPEED)/$(LANE)/6_final.v $(BUILD)/$(LANE)/1_synth.v $(RTL_FILES) scripts/remove_ports.py tools/flow.mk \
	  --text "$(LIBS_SS)"

$(SPEED_FINAL_PROOF_LANE)/done: $(SPEED_FINAL_PROOF_LANE)/inputs.sha
	@echo "== $(LANE) routed 1.2 netlist equivalence with the RTL"
	$(call equivalence_check,$(SPEED)/$(LANE)/6_final.v,$(LANE),$(SPEED_FINAL_PROOF_LANE)/run,core_clk rx_clk ring_clk scan_clk)
	@touch $@

# RELEASE 1.2 CHECKS
# Run by make signoff after the checks of 1.1. Each reuses a check whose bad
# input is shown by a fault target of 1.1.
SPEED_CHECKS = check-speed-abstract speed-equivalence-final-top speed-equivalence-final-lane
.PHONY: speed-checks
speed-checks: $(SPEED_CHECKS)
