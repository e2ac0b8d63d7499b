SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include flow/config.mk
include tools/flow.mk

BUILD = build
ECO = $(BUILD)/eco
LANE = trg_lane
TOP = trg_top
# Release 1.2, the timing ECO on the 1.1 databases, writes its results under
# the file names of the 1.1 ECO.
RELEASE_RESULTS = $(BUILD)/speed
RELEASE_LANE_VIEWS = $(RELEASE_RESULTS)/$(LANE)/final_views
RELEASE_TOP_VIEWS = $(RELEASE_RESULTS)/$(TOP)/final_views
# CI places the top against the placed lane's views, in a folder of its own,
# while the full flow takes the top to GDS against the routed lane's views.
TOP_CI = $(TOP)_ci
STAMP = python3 scripts/stamp.py --text "$(TOOL_VERSIONS)"
dquote := "

RTL_FILES = $(filter %/trg_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %/trg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_HELPER_DIR = /opt/signoff

# SPEED GRADES
# One layout is signed off at 1.0 GHz (1g0) and at 1.1 GHz (1g1). Whatever
# the grade changes is written to folders and files of its own, which take
# the suffix _1g1 at 1.1 GHz. Release 1.4 is laid out at the 1.1 GHz period,
# so every recipe gets that period unless it names the grade's own. A period
# left in the caller's environment would otherwise reach the flow.
GRADES = 1g0 1g1
GRADE = 1g0
GRADE_PERIOD_1g0 = 1000
GRADE_PERIOD_1g1 = 909
GRADE_PERIOD = $(GRADE_PERIOD_$(GRADE))
$(if $(GRADE_PERIOD),,$(error GRADE is one of $(GRADES), not $(GRADE)))
grade_suffix = $(if $(filter 1g0,$(1)),,_$(1))
GRADE_SUFFIX = $(call grade_suffix,$(GRADE))
export CLOCK_PERIOD = $(GRADE_PERIOD_1g1)

# SETTINGS BY LEVEL
DESIGN_$(LANE) = $(LANE)
DESIGN_$(TOP) = $(TOP)
# The lane's flow reads its sign-off constraints with the flow's own guards on
# the scan output and the slow port budgets, which no mode of sign-off reads.
SDC_$(LANE) = constraints/$(LANE)_speed.sdc
SDC_SOURCES_$(LANE) = constraints/$(LANE).sdc constraints/$(LANE)_eco.sdc
SDC_$(TOP) = constraints/$(TOP).sdc
FLOORPLAN_$(LANE) = flow/floorplan_lane.tcl
FLOORPLAN_$(TOP) = flow/floorplan_top.tcl
PDN_$(LANE) = flow/pdn_lane.tcl
PDN_$(TOP) = flow/pdn_top.tcl

# Placed views for CI, routed views for the full flow.
VIEWS = $(BUILD)/$(LANE)/views
FINAL_VIEWS = $(BUILD)/$(LANE)/final_views
LANE_VIEWS = $(VIEWS)/$(LANE).lef $(foreach corner,SS TT FF,$(VIEWS)/$(LANE)_$(corner).lib)
LANE_FINAL_VIEWS = $(FINAL_VIEWS)/$(LANE).lef $(foreach corner,SS TT FF,$(FINAL_VIEWS)/$(LANE)_$(corner).lib)
TOP_VIEWS = $(BUILD)/$(TOP)/final_views
TOP_FINAL_VIEWS = $(TOP_VIEWS)/$(TOP).lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/$(TOP)_$(corner).lib)
MACRO_LIBS_$(LANE) =
MACRO_LIBS_$(TOP) = $(FINAL_VIEWS)/$(LANE)_SS.lib $(SRAM_LIB)
MACRO_LIBS_$(TOP_CI) = $(VIEWS)/$(LANE)_SS.lib $(SRAM_LIB)
FAST_MACRO_LIBS_$(LANE) =
FAST_MACRO_LIBS_$(TOP) = $(FINAL_VIEWS)/$(LANE)_FF.lib $(SRAM_LIB)
MACRO_LEFS_$(LANE) =
MACRO_LEFS_$(TOP) = $(FINAL_VIEWS)/$(LANE).lef $(SRAM_LEF)
MACRO_LEFS_$(TOP_CI) = $(VIEWS)/$(LANE).lef $(SRAM_LEF)
BLACKBOXES_$(LANE) =
BLACKBOXES_$(TOP) = $(LANE)
# Release 1.4 keeps the order of the north pins of 1.3 (those of 1.2) at both
# levels, and places them along its own smaller outlines.
PIN_REFERENCE_$(LANE) = signoff/frozen/$(LANE)_1_2.def
PIN_REFERENCE_$(TOP) = signoff/frozen/$(TOP)_1_2.def
LEVEL_$(LANE) = PIN_REFERENCE=$(PIN_REFERENCE_$(LANE)) SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) SCAN_CHAINS="$(LANE_SCAN_CHAINS)" RX_CLOCK_PORT=rx_clk
LEVEL_$(TOP) = PIN_REFERENCE=$(PIN_REFERENCE_$(TOP)) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) SCAN_CHAINS="$(TOP_SCAN_CHAINS)" \
  DIRECT_CLOCK_PORTS="rx_clk0 rx_clk1 rx_clk2 rx_clk3" \
  HOLD_DELAY_CELLS="$(TOP_HOLD_DELAY_CELLS)" HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_REPAIR_OPTIONS="$(HOLD_ENDS_MISSED_ONLY)" \
  HOLD_RECOVERY_GUARD=$(TOP_HOLD_RECOVERY_GUARD) \
  ROUTE_LAYER_ADJUSTMENT=$(TOP_ROUTE_LAYER_ADJUSTMENT) ROUTE_ENTRY_OVERFLOW=$(TOP_ROUTE_ENTRY_OVERFLOW)
$(foreach setting,DESIGN SDC FLOORPLAN PDN BLACKBOXES LEVEL PIN_REFERENCE,$(eval $(setting)_$(TOP_CI) = $$($(setting)_$(TOP))))

.PHONY: all synth-lane place-lane views-lane synth-top place-top check check-fault ci-flow clean-lane clean-top FORCE
.PHONY: cts-lane route-lane final-lane final-views-lane cts-top route-top final-top gds signoff
.PHONY: final-views-top handoff handoff-base pins-fault check-scan-balance-fault
all: place-lane place-top check

synth-lane: $(BUILD)/$(LANE)/1_synth.v
place-lane: $(BUILD)/$(LANE)/3_place.odb $(BUILD)/$(LANE)/reports/3_place_timing.rpt
views-lane: $(LANE_VIEWS)
synth-top: $(BUILD)/$(TOP_CI)/1_synth.v
place-top: $(BUILD)/$(TOP_CI)/3_place.odb $(BUILD)/$(TOP_CI)/reports/3_place_timing.rpt

cts-lane: $(BUILD)/$(LANE)/4_cts.odb
route-lane: $(BUILD)/$(LANE)/5_route.odb
final-lane: $(BUILD)/$(LANE)/6_final.gds
final-views-lane: $(LANE_FINAL_VIEWS)
final-views-top: $(TOP_FINAL_VIEWS)
cts-top: $(BUILD)/$(TOP)/4_cts.odb
route-top: $(BUILD)/$(TOP)/5_route.odb
final-top: $(BUILD)/$(TOP)/6_final.gds
gds: final-lane final-top

# SYNTHESIS
# The stamp of a stage holds the contents of everything the stage reads.
$(BUILD)/%/1_synth.sha: FORCE
	@$(STAMP) $@ tools/synth.tcl tools/flow.mk flow/config.mk $(RTL_FILES) $(SDC_$*) $(SDC_SOURCES_$*) $(MACRO_LIBS_$*) \
	  --text "$(LIBS_SS) $(SYNTH_DONT_USE)"

$(BUILD)/$(TOP)/1_synth.sha: $(MACRO_LIBS_$(TOP))
$(BUILD)/$(TOP_CI)/1_synth.sha: $(MACRO_LIBS_$(TOP_CI))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sha
	@echo "== $* 1_synth"
	@mkdir -p $(@D)/logs $(@D)/synth
	@DESIGN=$(DESIGN_$*) SYNTH_DIR=$(@D)/synth THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_$*) \
	SYNTH_LIBS="$(LIBS_SS)" MACRO_LIBS="$(MACRO_LIBS_$*)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	BLACKBOXES="$(BLACKBOXES_$*)" \
	$(run_synthesis) 2>&1 | tee $(@D)/logs/1_synth.log
	cp $(@D)/synth/1_synth.v $@

# LAYOUT STAGES
# One router session for each stage, which reads the database or netlist of the
# stage before and writes its own.
define layout_stage
$(BUILD)/$(1)/$(2).sha: FORCE $(BUILD)/$(1)/$(4)
	@$$(STAMP) $$@ $(3) flow/load.tcl flow/receive_band.tcl flow/reference_pins.tcl $(PIN_REFERENCE_$(1)) flow/config.mk tools/flow.mk \
	  $(SDC_$(1)) $(SDC_SOURCES_$(1)) $(BUILD)/$(1)/$(4) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) \
	  --text "$$(LIBS_SS) $$(LAYOUT_DONT_USE) $(subst $(dquote),,$(LEVEL_$(1)))"

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@echo "== $(1) $(2)"
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@DESIGN=$(DESIGN_$(1)) INPUT=$(BUILD)/$(1)/$(4) OUTPUT=$$@ STAGE=$(2) SDC_FILE=$(SDC_$(1)) LIB_FILES="$$(LIBS_SS)" \
	MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" REPORTS=$$(@D)/reports $(LEVEL_$(1)) \
	$$(run_layout) $(3) 2>&1 | tee $$(@D)/logs/$(2).log
endef

# From the clock tree on, each stage also reads the fast corner.
define timing_stage
$(BUILD)/$(1)/$(2).sha: FORCE $(BUILD)/$(1)/$(4)
	@$$(STAMP) $$@ $(3) flow/load.tcl flow/report_stage.tcl flow/receive_band.tcl flow/scan_by_leaf.tcl flow/config.mk tools/flow.mk \
	  $(SDC_$(1)) $(SDC_SOURCES_$(1)) $(BUILD)/$(1)/$(4) \
	  $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) $(FAST_MACRO_LIBS_$(1)) \
	  --text "$$(LIBS_SS) $$(LIBS_FF) $$(LAYOUT_DONT_USE) $(subst $(dquote),,$(LEVEL_$(1)))"

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sha
	@echo "== $(1) $(2)"
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@DESIGN=$(DESIGN_$(1)) INPUT=$(BUILD)/$(1)/$(4) OUTPUT=$$@ STAGE=$(2) SDC_FILE=$(SDC_$(1)) LIB_FILES="$$(LIBS_SS)" \
	FAST_LIB_FILES="$$(LIBS_FF)" MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	FAST_MACRO_LIBS="$(FAST_MACRO_LIBS_$(1))" REPORTS=$$(@D)/reports $(LEVEL_$(1)) $(if $(filter-out 4_cts,$(2)),CLOCK_TREE_BUILT=1) \
	$$(run_layout) $(3) 2>&1 | tee $$(@D)/logs/$(2).log
endef

$(foreach level,$(LANE) $(TOP) $(TOP_CI),$(eval $(call layout_stage,$(level),2_floorplan,$(FLOORPLAN_$(level)),1_synth.v)))
$(foreach level,$(LANE) $(TOP) $(TOP_CI),$(eval $(call layout_stage,$(level),2_taps,flow/taps.tcl,2_floorplan.odb)))
$(foreach level,$(LANE) $(TOP) $(TOP_CI),$(eval $(call layout_stage,$(level),2_pdn,$(PDN_$(level)),2_taps.odb)))
$(foreach level,$(LANE) $(TOP) $(TOP_CI),$(eval $(call layout_stage,$(level),2_scan,flow/scan_swap.tcl,2_pdn.odb)))
$(foreach level,$(LANE) $(TOP) $(TOP_CI),$(eval $(call layout_stage,$(level),3_gpl,flow/global_place.tcl,2_scan.odb)))
$(foreach level,$(LANE) $(TOP) $(TOP_CI),$(eval $(call layout_stage,$(level),3_stitch,flow/scan_stitch.tcl,3_gpl.odb)))
$(foreach level,$(LANE) $(TOP) $(TOP_CI),$(eval $(call layout_stage,$(level),3_repair,flow/repair.tcl,3_stitch.odb)))
$(foreach level,$(LANE) $(TOP) $(TOP_CI),$(eval $(call layout_stage,$(level),3_place,flow/detail_place.tcl,3_repair.odb)))
$(foreach level,$(LANE) $(TOP),$(eval $(call timing_stage,$(level),4_cts,flow/cts.tcl,3_place.odb)))
$(foreach level,$(LANE) $(TOP),$(eval $(call timing_stage,$(level),5_grt,flow/global_route.tcl,4_cts.odb)))
$(foreach level,$(LANE) $(TOP),$(eval $(call timing_stage,$(level),5_route,flow/detail_route.tcl,5_grt.odb)))
$(foreach level,$(LANE) $(TOP),$(eval $(call timing_stage,$(level),5_eco,flow/eco.tcl,5_route.odb)))
$(foreach level,$(LANE) $(TOP),$(eval $(call timing_stage,$(level),6_final,flow/finish.tcl,5_eco.odb)))

$(BUILD)/%/reports/3_place_timing.sha: FORCE $(BUILD)/%/3_place.odb
	@$(STAMP) $@ flow/report_place.tcl flow/load.tcl flow/config.mk $(SDC_$*) $(SDC_SOURCES_$*) $(BUILD)/$*/3_place.odb

$(BUILD)/%/reports/3_place_timing.rpt: $(BUILD)/%/reports/3_place_timing.sha
	@echo "== $* placed timing"
	@DESIGN=$(DESIGN_$*) INPUT=$(BUILD)/$*/3_place.odb SDC_FILE=$(SDC_$*) LIB_FILES="$(LIBS_SS)" MACRO_LEFS="$(MACRO_LEFS_$*)" \
	MACRO_LIBS="$(MACRO_LIBS_$*)" REPORTS=$(@D) $(LEVEL_$*) \
	$(run_layout) flow/report_place.tcl 2>&1 | tee $(BUILD)/$*/logs/3_place_timing.log

# LANE VIEWS
# Each corner is written in a session of its own, and the constraints leave
# out the input drivers under TIMING_VIEWS, so that no arc carries a driver.
$(VIEWS)/views.sha: FORCE $(BUILD)/$(LANE)/3_place.odb
	@$(STAMP) $@ flow/write_abstract.tcl flow/write_timing_model.tcl flow/load.tcl flow/config.mk $(SDC_$(LANE)) $(SDC_SOURCES_$(LANE)) \
	  $(BUILD)/$(LANE)/3_place.odb --text "$(LIBS_SS) $(LIBS_TT) $(LIBS_FF)"

$(VIEWS)/$(LANE).lef: $(VIEWS)/views.sha
	@echo "== $(LANE) abstract"
	@DESIGN=$(LANE) INPUT=$(BUILD)/$(LANE)/3_place.odb OUTPUT=$@ $(run_layout) flow/write_abstract.tcl \
	  2>&1 | tee $(VIEWS)/abstract.log

$(VIEWS)/$(LANE)_%.lib: $(VIEWS)/views.sha
	@echo "== $(LANE) timing model $*"
	@DESIGN=$(LANE) INPUT=$(BUILD)/$(LANE)/3_place.odb OUTPUT=$@ CORNER=$* TIMING_VIEWS=1 SDC_FILE=$(SDC_$(LANE)) \
	LIB_FILES="$(LIBS_$*)" MACRO_LEFS= MACRO_LIBS= $(LEVEL_$(LANE)) $(run_layout) flow/write_timing_model.tcl \
	  2>&1 | tee $(VIEWS)/model_$*.log

$(BUILD)/$(TOP_CI)/1_synth.sha $(BUILD)/$(TOP_CI)/2_floorplan.sha: $(LANE_VIEWS)

# The routed lane's views are read from its final database with extracted
# wires and the propagated tree.
$(FINAL_VIEWS)/views.sha: FORCE $(BUILD)/$(LANE)/6_final.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/write_abstract.tcl flow/write_final_model.tcl flow/load.tcl flow/config.mk $(SDC_$(LANE)) $(SDC_SOURCES_$(LANE)) \
	  $(BUILD)/$(LANE)/6_final.odb --text "$(LIBS_SS) $(LIBS_TT) $(LIBS_FF)"

$(FINAL_VIEWS)/$(LANE).lef: $(FINAL_VIEWS)/views.sha
	@echo "== $(LANE) final abstract"
	@DESIGN=$(LANE) INPUT=$(BUILD)/$(LANE)/6_final.odb OUTPUT=$@ $(run_layout) flow/write_abstract.tcl \
	  2>&1 | tee $(FINAL_VIEWS)/abstract.log

$(FINAL_VIEWS)/$(LANE)_%.lib: $(FINAL_VIEWS)/views.sha
	@echo "== $(LANE) final timing model $*"
	@DESIGN=$(LANE) INPUT=$(BUILD)/$(LANE)/6_final.odb OUTPUT=$@ CORNER=$* TIMING_VIEWS=1 CLOCK_TREE_BUILT=1 \
	SDC_FILE=$(SDC_$(LANE)) LIB_FILES="$(LIBS_$*)" MACRO_LEFS= MACRO_LIBS= $(LEVEL_$(LANE)) \
	$(run_layout) flow/write_final_model.tcl \
	  2>&1 | tee $(FINAL_VIEWS)/model_$*.log

$(BUILD)/$(TOP)/1_synth.sha $(BUILD)/$(TOP)/2_floorplan.sha: $(LANE_FINAL_VIEWS)

# GDS
# The top is streamed with empty lane and SRAM cells, and the lane's own GDS
# is merged into it. The SRAM has no layout in the kit and stays a black box.
GDS_ALLOW_EMPTY_$(LANE) = ^$$$$
GDS_ALLOW_EMPTY_$(TOP) = ^($(LANE)|$(SRAM_MASTER))$$$$
GDS_OWN_$(LANE) = 6_final.gds
GDS_OWN_$(TOP) = 6_final_own.gds

define gds_stream
$(BUILD)/$(1)/6_gds.sha: FORCE $(BUILD)/$(1)/6_final.odb
	@$$(STAMP) $$@ tools/write_gds.tcl $(BUILD)/$(1)/6_final.odb --text "$$(CELL_GDS) $$(KLAYOUT_TECH) $(GDS_ALLOW_EMPTY_$(1))"

$(BUILD)/$(1)/$(GDS_OWN_$(1)): $(BUILD)/$(1)/6_gds.sha
	@echo "== $(1) GDS"
	@INPUT=$(BUILD)/$(1)/6_final.odb OUTPUT=$$@ GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY_$(1))' $$(write_gds) 2>&1 | tee $(BUILD)/$(1)/logs/6_gds.log
endef
$(foreach level,$(LANE) $(TOP),$(eval $(call gds_stream,$(level))))

$(BUILD)/$(TOP)/6_final.gds: $(BUILD)/$(TOP)/6_final_own.gds $(BUILD)/$(LANE)/6_final.gds scripts/merge_gds.py
	@echo "== $(TOP) GDS merge"
	$(PYTHON_EXE) scripts/merge_gds.py $(BUILD)/$(TOP)/6_final_own.gds $@ $(BUILD)/$(LANE)/6_final.gds

# TOP VIEWS
# The top's abstract is a plain one, since it has no parent to leave tracks
# for. Its models take the lane's model of the same corner and the SRAM's only
# view, which is typical, at every corner.
$(TOP_VIEWS)/views.sha: FORCE $(BUILD)/$(TOP)/6_final.odb $(filter %.lib,$(LANE_FINAL_VIEWS))
	@mkdir -p $(@D)
	@$(STAMP) $@ flow/write_top_abstract.tcl flow/write_final_model.tcl flow/load.tcl flow/config.mk $(SDC_$(TOP)) \
	  $(BUILD)/$(TOP)/6_final.odb $(filter %.lib,$(LANE_FINAL_VIEWS)) $(SRAM_LIB) \
	  --text "$(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(subst $(dquote),,$(LEVEL_$(TOP)))"

$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/views.sha
	@echo "== $(TOP) final abstract"
	@INPUT=$(BUILD)/$(TOP)/6_final.odb OUTPUT=$@ $(run_layout) flow/write_top_abstract.tcl \
	  2>&1 | tee $(TOP_VIEWS)/abstract.log

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_VIEWS)/views.sha
	@echo "== $(TOP) final timing model $*"
	@DESIGN=$(TOP) INPUT=$(BUILD)/$(TOP)/6_final.odb OUTPUT=$@ CORNER=$* TIMING_VIEWS=1 CLOCK_TREE_BUILT=1 \
	SDC_FILE=$(SDC_$(TOP)) LIB_FILES="$(LIBS_$*)" MACRO_LEFS= MACRO_LIBS="$(FINAL_VIEWS)/$(LANE)_$*.lib $(SRAM_LIB)" \
	$(LEVEL_$(TOP)) $(run_layout) flow/write_final_model.tcl \
	  2>&1 | tee $(TOP_VIEWS)/model_$*.log

# HAND-OFF VIEWS
# Each level's folder holds only what is delivered, and the stamps and logs
# stay in the work folder beside them. make handoff delivers release 1.2 at
# the grade of GRADE, and make handoff-base the 1.0 base.
HANDOFF = $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_BASE = $(BUILD)/handoff_base
CORNERS = SS TT FF
MODES = func shift
# handoff_files LEVEL, FOLDER
handoff_files = $(addprefix $(2)/$(1)/$(1),.gds .lef .v .spef _pins.csv \
  $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach mode,$(MODES),_$(mode).sdc))
handoff-base: $(foreach level,$(LANE) $(TOP),$(call handoff_files,$(level),$(HANDOFF_BASE)))

copy = @mkdir -p $(@D) && cp $< $@
VIEWS_OF_$(LANE) = $(FINAL_VIEWS)
VIEWS_OF_$(TOP) = $(TOP_VIEWS)
PIN_GROUPS_$(LANE) =
PIN_GROUPS_$(TOP) = --lanes 4

# Each mode's constraints are written from the routed database with the
# built trees and the delivered wires, at SS and with the input drivers. The
# delivered SPEF is extracted from the final DEF by the open extraction that
# sign-off's timing reads (tools/README.rst), the lane's LEF standing in for
# each lane of the top.
# handoff_level LEVEL, FOLDER, RESULTS, VIEWS, MACRO LIBS, PERIOD, MACRO LEFS
run_open_layout = openroad -threads $(THREADS) -no_init -no_splash -exit
define handoff_level
$(2)/$(1)/$(1).gds: $(3)/6_final.gds ; $$(copy)
$(2)/$(1)/$(1).v: $(3)/6_final.v ; $$(copy)
$(2)/$(1)/$(1).lef: $(4)/$(1).lef ; $$(copy)
$(2)/$(1)/$(1)_%.lib: $(4)/$(1)_%.lib ; $$(copy)

$(2)/work/$(1)_spef.sha: FORCE $(3)/6_final.def $(7)
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ flow/write_spef.tcl flow/config.mk $(3)/6_final.def $(7)

$(2)/$(1)/$(1).spef: $(2)/work/$(1)_spef.sha
	@echo "== $(1) delivered parasitics"
	@mkdir -p $$(@D)
	@INPUT=$(3)/6_final.def OUTPUT=$$@ MACRO_LEFS="$(7)" $$(run_open_layout) flow/write_spef.tcl \
	  > $(2)/work/$(1)_spef.log 2>&1 || { tail -20 $(2)/work/$(1)_spef.log; rm -f $$@; exit 1; }

$(2)/work/$(1)_sdc.sha: FORCE $(3)/6_final.odb $(2)/$(1)/$(1).spef $(5)
	@$$(STAMP) $$@ flow/write_mode_sdc.tcl flow/load.tcl flow/config.mk $(SDC_$(1)) $(SDC_SOURCES_$(1)) $(3)/6_final.odb \
	  $(2)/$(1)/$(1).spef $(5) --text "$$(LIBS_SS) $$(LAYOUT_DONT_USE) $(subst $(dquote),,$(LEVEL_$(1))) CLOCK_PERIOD=$(6)"

$(2)/$(1)/$(1)_%.sdc: $(2)/work/$(1)_sdc.sha
	@echo "== $(1) $$* constraints at $(6) ps"
	@mkdir -p $$(@D)
	@DESIGN=$(1) INPUT=$(3)/6_final.odb LOAD_SPEF=$(2)/$(1)/$(1).spef OUTPUT=$$@ SIGNOFF_MODE=$$* CLOCK_PERIOD=$(6) \
	CLOCK_TREE_BUILT=1 SDC_FILE=$(SDC_$(1)) \
	LIB_FILES="$$(LIBS_SS)" MACRO_LEFS= MACRO_LIBS="$(5)" $(LEVEL_$(1)) \
	$$(run_layout) flow/write_mode_sdc.tcl 2>&1 | tee $(2)/work/$(1)_$$*_sdc.log

$(2)/work/$(1)_pins.sha: FORCE $(3)/6_final.def
	@$$(STAMP) $$@ scripts/pin_order.py doc/integration.rst $(3)/6_final.def --text "$(PIN_GROUPS_$(1))"

$(2)/$(1)/$(1)_pins.csv: $(2)/work/$(1)_pins.sha
	@echo "== $(1) pin order"
	@mkdir -p $$(@D)
	python3 scripts/pin_order.py --receive-order doc/integration.rst $(PIN_GROUPS_$(1)) $(3)/6_final.def $$@
endef
$(foreach level,$(LANE) $(TOP),$(eval $(call handoff_level,$(level),$(HANDOFF_BASE),$(BUILD)/$(level),$(VIEWS_OF_$(level)),$(MACRO_LIBS_$(level)),$(GRADE_PERIOD_1g0),$(MACRO_LEFS_$(level)))))

# Release 1.2 at the grade of GRADE. Only the constraints differ between the
# grades, but each folder holds every view, so that each grade is delivered
# whole and read back from its own folder. The lane's constraints per mode
# come from its own SDC alone, since the 1.1 ECO's hold guard is for the flow
# only.
handoff: $(foreach level,$(LANE) $(TOP),$(call handoff_files,$(level),$(HANDOFF)))

$(eval $(call handoff_level,$(LANE),$(HANDOFF),$(RELEASE_RESULTS)/$(LANE),$(RELEASE_LANE_VIEWS),,$(GRADE_PERIOD),))
$(eval $(call handoff_level,$(TOP),$(HANDOFF),$(RELEASE_RESULTS)/$(TOP),$(RELEASE_TOP_VIEWS),$(RELEASE_LANE_VIEWS)/$(LANE)_SS.lib $(SRAM_LIB),$(GRADE_PERIOD),$(RELEASE_LANE_VIEWS)/$(LANE).lef $(SRAM_LEF)))

# The pin order must fail on a routed lane whose first two receive pins trade
# places, and on that failure alone.
pins-fault: $(ECO)/$(LANE)/6_final.odb
	@mkdir -p $(HANDOFF)/work
	@INPUT=$< OUTPUT=$(HANDOFF)/work/swapped.def $(run_layout) scripts/swap_receive_pins.tcl > /dev/null
	@python3 scripts/pin_order.py --receive-order doc/integration.rst $(HANDOFF)/work/swapped.def \
	  $(HANDOFF)/work/swapped_pins.csv > $(HANDOFF)/work/pins_fault.log 2>&1 || true
	@cat $(HANDOFF)/work/pins_fault.log
	@grep -q '^FAIL receive_pin_order lane: position 0 holds rx_data\[1\]' $(HANDOFF)/work/pins_fault.log
	@test ! -e $(HANDOFF)/work/swapped_pins.csv
	@echo "pins-fault: the swapped receive pins were found"

# CHECKS
# The floorplan targets are read before placement adds cells, the placed
# design for pins, keep-outs and chains.
check: check-$(LANE) check-$(TOP_CI)

check-%: $(BUILD)/%/2_scan.odb $(BUILD)/%/3_place.odb
	@CHECK_STAGE=floorplan INPUT=$(BUILD)/$*/2_scan.odb $(LEVEL_$*) $(run_layout) scripts/check_floorplan.tcl \
	  2>&1 | grep -v '^read ' | tee $(BUILD)/$*/logs/check_floorplan.log
	@CHECK_STAGE=placed INPUT=$(BUILD)/$*/3_place.odb $(LEVEL_$*) $(run_layout) scripts/check_floorplan.tcl \
	  2>&1 | grep -v '^read ' | tee $(BUILD)/$*/logs/check_placed.log

# The check must fail on a lane whose first two receive pins trade places.
check-fault: $(BUILD)/$(LANE)/3_place.odb
	@INPUT=$< OUTPUT=$(BUILD)/$(LANE)/check_fault.odb $(run_layout) scripts/swap_receive_pins.tcl > /dev/null
	@CHECK_STAGE=placed INPUT=$(BUILD)/$(LANE)/check_fault.odb $(LEVEL_$(LANE)) $(run_layout) scripts/check_floorplan.tcl \
	  > $(BUILD)/$(LANE)/logs/check_fault.log 2>&1 || true
	@grep -q '^FAIL receive_pin_order' $(BUILD)/$(LANE)/logs/check_fault.log
	@echo "check-fault: the swapped receive pins were found"

# The check must fail on a lane whose chain 1 gives its first quarter to
# chain 2, with every flop still on a chain.
check-scan-balance-fault: $(BUILD)/$(LANE)/3_place.odb
	@INPUT=$< OUTPUT=$(BUILD)/$(LANE)/scan_balance_fault.odb $(LEVEL_$(LANE)) $(run_layout) scripts/unbalance_scan_chain.tcl \
	  > $(BUILD)/$(LANE)/logs/scan_balance_fault_input.log 2>&1
	@CHECK_STAGE=placed INPUT=$(BUILD)/$(LANE)/scan_balance_fault.odb $(LEVEL_$(LANE)) $(run_layout) scripts/check_floorplan.tcl \
	  > $(BUILD)/$(LANE)/logs/scan_balance_fault.log 2>&1 || true
	@grep -E '^(PASS|FAIL) +scan_(coverage|chain_lengths)' $(BUILD)/$(LANE)/logs/scan_balance_fault.log
	@grep -q '^PASS scan_coverage' $(BUILD)/$(LANE)/logs/scan_balance_fault.log
	@grep -q '^FAIL scan_chain_lengths' $(BUILD)/$(LANE)/logs/scan_balance_fault.log
	@echo "check-scan-balance-fault: the unbalanced chains were found"

# The project's own checks, on the routed databases unless CHECKED_STAGE says
# otherwise. CI runs none of them, since it builds no routed level.
include scripts/checks.mk

# Cells of each unit on its own against the flat synthesis of its level.
include scripts/sizes.mk

# Release 1.1, an ECO on the routed 1.0 databases.
include eco/eco.mk

# The closing repair at 909 ps and the finish to GDS and views, first written
# for release 1.2.
include speed/speed.mk

# RELEASE 1.3
# The ports of both levels against those of release 1.2 in every cycle of the
# bench.
include scripts/checks/gating_trace.mk
# The netlists of 1.3 against the RTL of 1.2, with the clock gates read as
# load enables. make signoff leaves it out, since what the checker leaves
# undecided depends on its time budget (runs/rtl_equivalence_1_2.rst).
include scripts/checks/rtl_1_2.mk

# RELEASE 1.4
# The ports of both levels against those of release 1.3 in every cycle of
# every bench case.
include scripts/checks/release_trace.mk
include scripts/checks/matcher_compare.mk
# The 1.4 lane netlist against the 1.3 lane RTL, left out of make signoff for
# the same reason as the comparison with 1.2 (runs/rtl_equivalence_1_3.rst).
include scripts/checks/rtl_1_3.mk
RELEASE_CHECKS = check-gating-trace check-release-trace check-matcher-compare
RELEASE_FAULTS = check-gating-trace-fault check-gate-open-fault check-release-trace-fault check-matcher-compare-fault

# CI FLOW
# The lane through global placement and scan stitching, held to its
# constraints, macros and supplies, then proved against the RTL.
CI = $(BUILD)/$(LANE)/ci
ci-flow: $(CI)/equivalence.done

$(CI)/checks.sha: FORCE $(BUILD)/$(LANE)/3_stitch.odb
	@$(STAMP) $@ flow/ci_checks.tcl flow/config.mk $(SDC_$(LANE)) $(SDC_SOURCES_$(LANE)) $(BUILD)/$(LANE)/3_stitch.odb

$(CI)/checks.done: $(CI)/checks.sha
	@echo "== $(LANE) ci checks"
	@INPUT=$(BUILD)/$(LANE)/3_stitch.odb SDC_FILE=$(SDC_$(LANE)) LIB_FILES="$(LIBS_SS)" MACRO_LIBS= NETLIST=$(CI)/3_stitch.v \
	$(run_layout) flow/ci_checks.tcl 2>&1 | grep -v '^read ' | tee $(CI)/checks.log
	@touch $@

$(CI)/equivalence.sha: FORCE $(CI)/checks.done
	@$(STAMP) $@ $(CI)/3_stitch.v $(RTL_FILES) scripts/remove_ports.py tools/flow.mk

$(CI)/equivalence.done: $(CI)/equivalence.sha
	@echo "== $(LANE) equivalence"
	$(call equivalence_check,$(CI)/3_stitch.v,$(LANE),$(CI)/equivalence,core_clk rx_clk ring_clk scan_clk)
	@touch $@

# BUMP FEED POINTS
# The top's drop analysis takes its feed points from the M9 straps under each
# bump. The committed file must equal what the routed top gives, so sign-off
# checks it first; make bump-sources writes it anew after a grid change.
BUMPS = signoff/$(TOP).bumps.toml
BUMP_DEF ?= $(RELEASE_RESULTS)/$(TOP)/6_final.def
.PHONY: bump-sources check-bump-sources check-bump-sources-fault
bump-sources: $(BUMP_DEF)
	python3 scripts/bump_sources.py $< $(BUMPS)

# bump_check DEF, FOLDER
bump_check = mkdir -p $(2) && python3 scripts/bump_sources.py $(1) $(2)/bumps.toml > /dev/null \
  && { cmp -s $(2)/bumps.toml $(BUMPS) || { echo "FAIL bump_sources: $(BUMPS) differs from the straps of $(1)"; false; }; } \
  && echo "PASS bump_sources: $(BUMPS) matches the straps of $(1)"

check-bump-sources: $(BUMP_DEF)
	@$(call bump_check,$<,$(BUILD)/checks/bumps)

# The bad input is the top with its M9 straps moved by 1.8 um.
check-bump-sources-fault: $(BUMP_DEF)
	@mkdir -p $(BUILD)/checks/bumps_fault
	@perl -pe 's/(M9 \d+ \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)/$$1.($$2 + 1800).$$3.($$4 + 1800)/e' $< \
	  > $(BUILD)/checks/bumps_fault/$(TOP).def
	@! cmp -s $< $(BUILD)/checks/bumps_fault/$(TOP).def
	@! ( $(call bump_check,$(BUILD)/checks/bumps_fault/$(TOP).def,$(BUILD)/checks/bumps_fault) ) > $(BUILD)/checks/bumps_fault/check.log
	@grep '^FAIL bump_sources' $(BUILD)/checks/bumps_fault/check.log
	@echo "check-bump-sources-fault: the moved straps were found"

# DROP AGAINST THE BUMP POSITION
# The drop analysis of the routed top with the bump grid moved by half a pitch
# in x, in y and in both. Neither CI nor make signoff runs it. Each position
# runs even when one before it fails, and the target fails if any run fails or
# any rail is over its limit. IR_POSITIONS="base x y xy" adds the unmoved grid.
IR_SHIFTS = $(BUILD)/ir_shifts$(GRADE_SUFFIX)
IR_POSITIONS = x y xy
IR_GRID_base = --shift 0 0
IR_GRID_x = --shift 25 0
IR_GRID_y = --shift 0 25
IR_GRID_xy = --shift 25 25
IR_GRID_sparse = --pitch 100
IR_JOBS = 4
.PHONY: ir-bump-shifts ir-bump-shifts-fault

# ir_position NAME
ir_position = rm -rf $(IR_SHIFTS)/$(1) && mkdir -p $(IR_SHIFTS)/$(1) && echo "== drop with the bumps at $(1)" \
  && python3 scripts/bump_sources.py $(IR_GRID_$(1)) $(BUMP_DEF) $(IR_SHIFTS)/$(1)/bumps.toml \
  && signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml --only power,ir $(SIGNOFF_DEFINES) \
     -D bumps=$(IR_SHIFTS)/$(1)/bumps.toml --out $(IR_SHIFTS)/$(1)/signoff -j $(IR_JOBS) > $(IR_SHIFTS)/$(1)/signoff.log 2>&1

ir-bump-shifts: $(BUMP_DEF)
	@status=0; \
	$(foreach position,$(IR_POSITIONS),{ $(call ir_position,$(position)); } || status=1;) \
	python3 scripts/ir_positions.py $(foreach position,$(IR_POSITIONS),$(position)=$(IR_SHIFTS)/$(position)/signoff/report.json) \
	  | tee $(IR_SHIFTS)/positions_$(subst $(eval) ,_,$(IR_POSITIONS)).txt || status=1; \
	exit $$status

# The bad input is a grid of twice the pitch, which must be over the limit.
ir-bump-shifts-fault: $(BUMP_DEF)
	@mkdir -p $(IR_SHIFTS)
	@! $(MAKE) --no-print-directory ir-bump-shifts IR_POSITIONS=sparse > $(IR_SHIFTS)/fault.log 2>&1
	@grep -E '^FAIL ir_position sparse: (VDD|VSS) [0-9.]+ % \(at most' $(IR_SHIFTS)/fault.log
	@echo "ir-bump-shifts-fault: the sparse bump grid was found over the limit"

# SIGN-OFF
# Both levels run to GDS from the RTL, take the spare cells and the closing
# repair, and the hand-off views are written at both grades. Each grade gets
# the whole sign-off of the lane
# and then of the top, whose run reads the lane's report for its macro, and
# the two grades run side by side. The project's own checks and the drop at
# the shifted bumps follow at both grades side by side, and the ECO's checks
# and every fault target once. Once the ECO is
# built, each step runs even when one before it fails, and the target fails
# if any does. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FULL = $(BUILD)/signoff_full$(GRADE_SUFFIX)
SIGNOFF_JOBS = 4
SIGNOFF_FLAGS =
SIGNOFF_DEFINES = -D build=$(BUILD) -D results=$(RELEASE_RESULTS)
SIGNOFF_FAULTS = check-faults pins-fault check-fault check-scan-balance-fault \
  check-bump-sources-fault ir-bump-shifts-fault
# HOLD CELLS BY PATH
# A report, not a check: the top's hold cells counted by the kind of path
# that their worst end lies on, at the routed database.
HOLD_REPORT = $(BUILD)/$(TOP)/reports/hold_cells.txt
.PHONY: hold-report
hold-report: $(HOLD_REPORT)
$(HOLD_REPORT): $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(TOP)/6_final.spef scripts/reports/hold_cells.tcl
	@echo "== $(TOP) hold cells by path"
	@DESIGN=$(TOP) INPUT=$< OUTPUT=$@ SPEF=$(BUILD)/$(TOP)/6_final.spef SDC_FILE=$(SDC_$(TOP)) CLOCK_TREE_BUILT=1 \
	LIB_FILES="$(LIBS_SS)" FAST_LIB_FILES="$(LIBS_FF)" MACRO_LEFS="$(MACRO_LEFS_$(TOP))" MACRO_LIBS="$(MACRO_LIBS_$(TOP))" \
	FAST_MACRO_LIBS="$(FAST_MACRO_LIBS_$(TOP))" LANE_MASTER=$(LANE) $(LEVEL_$(TOP)) \
	$(run_layout) scripts/reports/hold_cells.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); rm -f $@; exit 1; }
	@cat $@ | sed -n '1,/^total/p'

# The whole sign-off of both levels at the grade of GRADE.
.PHONY: signoff-levels
signoff-levels:
	@status=0; \
	signoff run signoff/$(LANE)$(GRADE_SUFFIX).toml $(SIGNOFF_DEFINES) --out $(SIGNOFF_FULL)/$(LANE) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP)$(GRADE_SUFFIX).toml $(SIGNOFF_DEFINES) --out $(SIGNOFF_FULL)/$(TOP) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Each grade's runs write their output to a log of their own, whose verdicts
# are shown when both have ended.
signoff_log = $(BUILD)/signoff_full$(call grade_suffix,$(1))/runs.log

signoff:
	@$(MAKE) --no-print-directory gds
	@$(MAKE) --no-print-directory eco-src eco speed
	@$(foreach grade,$(GRADES),$(MAKE) --no-print-directory handoff GRADE=$(grade) &&) true
	@$(MAKE) --no-print-directory check-bump-sources
	@status=0; runs=; \
	$(foreach grade,$(GRADES),mkdir -p $(dir $(call signoff_log,$(grade))); echo "== whole sign-off at $(grade)"; \
	  $(MAKE) --no-print-directory signoff-levels GRADE=$(grade) > $(call signoff_log,$(grade)) 2>&1 & runs="$$runs $$!";) \
	for run in $$runs; do wait $$run || status=1; done; \
	grep -h '^SIGNOFF ' $(foreach grade,$(GRADES),$(call signoff_log,$(grade))) || status=1; \
	$(MAKE) --no-print-directory -k checks ir-bump-shifts GRADE=1g1 > $(BUILD)/checks_1g1.log 2>&1 & late=$$!; \
	$(MAKE) --no-print-directory -k checks ir-bump-shifts GRADE=1g0 $(SIGNOFF_FAULTS) $(ECO_CHECKS) $(ECO_FAULTS) \
	  $(SPEED_CHECKS) $(RELEASE_CHECKS) $(RELEASE_FAULTS) || status=1; \
	wait $$late || status=1; \
	echo "== checks at 1g1"; cat $(BUILD)/checks_1g1.log; \
	exit $$status

clean-lane:
	rm -rf $(BUILD)/$(LANE)
clean-top:
	rm -rf $(BUILD)/$(TOP) $(BUILD)/$(TOP_CI)

FORCE:

# The placed and final DEFs are written by their stages.
$(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb
	@test -f $@
$(BUILD)/%/6_final.def: $(BUILD)/%/6_final.odb
	@test -f $@
$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb
	@test -f $@
$(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb
	@test -f $@

# PICTURES
PYTHON_EXE ?= /opt/eda/bin/python3
images: runs/img/trg_lane_placed.png runs/img/trg_top_placed.png
images-routed: runs/img/trg_lane_routed.png runs/img/trg_top_routed.png

# The routed pictures are those of release 1.2.
runs/img/$(LANE)_routed.png: $(RELEASE_RESULTS)/$(LANE)/6_final.def
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_image.py $< $@ 360 860

runs/img/$(TOP)_routed.png: $(RELEASE_RESULTS)/$(TOP)/6_final.def $(RELEASE_LANE_VIEWS)/$(LANE).lef
	@mkdir -p $(@D)
	MACRO_LEFS="$(SRAM_LEF) $(abspath $(RELEASE_LANE_VIEWS)/$(LANE).lef)" $(PYTHON_EXE) scripts/layout_image.py $< $@ 900 680

# The lane with its clock gates in white and the registers behind each kind
# of gate in a colour of its own.
GATE_GROUPS = '^u_preamble\.s[1-9]_=E04040' '^u_mask_tester\..*\.(edge_pos|copy_samples|offset_q|count_[qt]|in_time|samples_[qt]|level)=40A0FF' \
  '^u_crossing\.s[12]_(x|hi|lo|mid|a_|b|h_end|rise|fall)=40E040' '^data_delay=E0C000' '^u_fifo\.rd_data=E040E0' '^u_align\.delay_data=40E0E0'
images-gates: runs/img/$(LANE)_clock_gates.png
runs/img/$(LANE)_clock_gates.png: $(RELEASE_RESULTS)/$(LANE)/6_final.def scripts/clock_gates_image.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/clock_gates_image.py $< $@ $(addprefix --group ,$(GATE_GROUPS))

runs/img/$(LANE)_placed.png: $(BUILD)/$(LANE)/3_place.def
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_image.py $< $@ 360 860

runs/img/$(TOP)_placed.png: $(BUILD)/$(TOP_CI)/3_place.def
	@mkdir -p $(@D)
	MACRO_LEFS="$(SRAM_LEF) $(abspath $(VIEWS)/$(LANE).lef)" $(PYTHON_EXE) scripts/layout_image.py $< $@ 900 680

# CONTINUOUS INTEGRATION
# The model's self-test, the generated runs against their generator, the
# bench and coverage of the 1.1 sources at both levels with mutants at the top,
# the 1.0 lane through global placement with its equivalence proof (the lane's
# RTL is the same in 1.1), both 1.0 levels placed and held to the floorplan
# and scan targets, the chain length check on an unbalanced lane, and the early
# sign-off checks of both placed levels.
SIGNOFF_CI = $(BUILD)/ci
.PHONY: ci ci-model ci-bench ci-early images images-routed images-gates
ci: ci-model ci-bench ci-flow check check-fault check-scan-balance-fault ci-early

ci-model:
	python3 -m pytest -q model
	python3 model/gen_cases.py > $(BUILD)/gen_cases.log
	git diff --exit-code --stat -- tests/cases

ci-bench: eco-src
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -D lane_views=$(VIEWS) --out $(SIGNOFF_CI)/$(TOP)
	signoff run signoff/$(LANE).toml --only lock,design,bench,coverage --out $(SIGNOFF_CI)/$(LANE)

ci-early: $(BUILD)/$(LANE)/3_place.def $(BUILD)/$(TOP_CI)/3_place.def eco-src
	signoff run signoff/$(LANE).toml --early $(BUILD)/$(LANE)/3_place.def --out $(SIGNOFF_CI)/$(LANE).early
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP_CI)/3_place.def -D lane_views=$(VIEWS) --out $(SIGNOFF_CI)/$(TOP).early
