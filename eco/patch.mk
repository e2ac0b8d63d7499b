include tools/equivalence_verdict.mk

# TOP PATCH
# The 1.1 top is synthesized as the 1.0 one was, from the patched sources, and
# its changed registers are copied into the routed 1.0 top.
ECO_PATCH := $(ECO)/$(TOP)
ECO_SYNTH := $(ECO_PATCH)/synth

.PHONY: eco-synth-top eco-patch-top

eco-synth-top: $(ECO_PATCH)/1_synth.v

$(ECO_PATCH)/1_synth.sha: FORCE $(ECO_RTL_FILES) $(MACRO_LIBS_$(TOP))
	@$(STAMP) $@ tools/synth.tcl tools/flow.mk flow/config.mk $(ECO_RTL_FILES) $(SDC_$(TOP)) $(MACRO_LIBS_$(TOP)) \
	  --text "$(LIBS_SS) $(SYNTH_DONT_USE)"

$(ECO_PATCH)/1_synth.v: $(ECO_PATCH)/1_synth.sha
	@echo "== $(TOP) 1.1 synthesis"
	@mkdir -p $(@D)/logs $(ECO_SYNTH)
	@DESIGN=$(DESIGN_$(TOP)) SYNTH_DIR=$(ECO_SYNTH) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(SDC_$(TOP)) \
	SYNTH_LIBS="$(LIBS_SS)" MACRO_LIBS="$(MACRO_LIBS_$(TOP))" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	BLACKBOXES="$(BLACKBOXES_$(TOP))" \
	$(run_synthesis) 2>&1 | tee $(@D)/logs/1_synth.log
	cp $(ECO_SYNTH)/1_synth.v $@

# CHANGED CONES
# The 1.0 netlist is the one the routed top was built from.
$(ECO_PATCH)/cones.sha: FORCE $(BUILD)/$(TOP)/1_synth.v $(ECO_PATCH)/1_synth.v
	@$(STAMP) $@ scripts/eco/cone_patch.py scripts/checks/netlist.py $(BUILD)/$(TOP)/1_synth.v $(ECO_PATCH)/1_synth.v \
	  $(MACRO_LEFS_$(TOP)) --text "$(LIBS_SS) $(CELL_LEFS)"

$(ECO_PATCH)/cones.tcl: $(ECO_PATCH)/cones.sha
	@echo "== $(TOP) changed cones"
	@mkdir -p $(ECO_PATCH)/logs
	@python3 scripts/eco/cone_patch.py --top $(TOP) --old $(BUILD)/$(TOP)/1_synth.v --new $(ECO_PATCH)/1_synth.v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS_$(TOP)) --lib $(LIBS_SS) --output $@ --summary $(ECO_PATCH)/cones.json \
	  | tee $(ECO_PATCH)/logs/cones.log

# PATCH
# The routed top takes the new cones. The new cells are placed and legalized
# but not routed.
eco-patch-top: $(ECO_PATCHED_$(TOP))

$(ECO_PATCH)/e1_patch.sha: FORCE $(ECO_BASE_$(TOP)) $(ECO_PATCH)/cones.tcl
	@$(STAMP) $@ flow/eco_patch.tcl flow/load.tcl flow/config.mk tools/flow.mk $(SDC_$(TOP)) $(ECO_BASE_$(TOP)) \
	  $(ECO_PATCH)/cones.tcl $(MACRO_LEFS_$(TOP)) $(MACRO_LIBS_$(TOP)) $(FAST_MACRO_LIBS_$(TOP)) \
	  --text "$(LIBS_SS) $(LIBS_FF) $(LAYOUT_DONT_USE) $(subst $(dquote),,$(LEVEL_$(TOP)))"

$(ECO_PATCHED_$(TOP)): $(ECO_PATCH)/e1_patch.sha
	@echo "== $(TOP) e1_patch"
	@mkdir -p $(@D)/logs $(@D)/reports
	@DESIGN=$(DESIGN_$(TOP)) INPUT=$(ECO_BASE_$(TOP)) OUTPUT=$@ PATCH=$(ECO_PATCH)/cones.tcl PATCH_REPORT=$(@D)/e1_patch.rpt \
	SDC_FILE=$(SDC_$(TOP)) LIB_FILES="$(LIBS_SS)" FAST_LIB_FILES="$(LIBS_FF)" MACRO_LEFS="$(MACRO_LEFS_$(TOP))" \
	MACRO_LIBS="$(MACRO_LIBS_$(TOP))" FAST_MACRO_LIBS="$(FAST_MACRO_LIBS_$(TOP))" REPORTS=$(@D)/reports \
	$(LEVEL_$(TOP)) CLOCK_TREE_BUILT=1 $(run_layout) flow/eco_patch.tcl 2>&1 | tee $(@D)/logs/e1_patch.log

$(ECO_PATCH)/e1_patch.v $(ECO_PATCH)/e1_patch.def $(ECO_PATCH)/e1_patch.rpt: $(ECO_PATCHED_$(TOP))
	@test -f $@

# EQUIVALENCE
# The patched netlist is proved against the 1.1 RTL, with the hints of the 1.1
# synthesis. The lane and SRAM views join the libraries, so that both sides
# compare the macros at their pins as synthesis saw them. The checker runs in
# its own folder, so the lane view is given by its real path. equivalence_check
# takes its hints from BUILD/TOP/synth, hence the ECO folder as BUILD.
ECO_CLOCKS = core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk scan_clk
ECO_EQUIVALENCE := $(ECO_PATCH)/equivalence
ECO_EQUIVALENCE_RTL := $(ECO_RTL_FILES)
ECO_EQUIVALENCE_BUILD := $(ECO)
ECO_EQUIVALENCE_LIBS := $(LIBS_SS) $(foreach lib,$(MACRO_LIBS_$(TOP)),$(or $(realpath $(lib)),$(lib)))

.PHONY: eco-equivalence-top eco-equivalence-top-fault

eco-equivalence-top: $(ECO_EQUIVALENCE)/done

$(ECO_EQUIVALENCE)/inputs.sha: FORCE $(ECO_PATCH)/e1_patch.v $(ECO_PATCH)/1_synth.v
	@$(STAMP) $@ $(ECO_PATCH)/e1_patch.v $(ECO_PATCH)/1_synth.v $(ECO_RTL_FILES) $(MACRO_LIBS_$(TOP)) \
	  scripts/remove_ports.py tools/flow.mk --text "$(LIBS_SS) $(ECO_CLOCKS)"

$(ECO_EQUIVALENCE)/done: private RTL_FILES = $(ECO_EQUIVALENCE_RTL)
$(ECO_EQUIVALENCE)/done: private BUILD = $(ECO_EQUIVALENCE_BUILD)
$(ECO_EQUIVALENCE)/done: private LIBS_SS = $(ECO_EQUIVALENCE_LIBS)
$(ECO_EQUIVALENCE)/done: $(ECO_EQUIVALENCE)/inputs.sha
	@echo "== $(TOP) e1_patch equivalence with the 1.1 RTL"
	$(call equivalence_check,$(ECO_PATCH)/e1_patch.v,$(TOP),$(ECO_EQUIVALENCE)/run,$(ECO_CLOCKS))
	@cp $(ECO_EQUIVALENCE)/run/report.json $(ECO_EQUIVALENCE)/report.json
	@touch $@

# The check must fail on the patch with two inputs of one new gate swapped,
# and on a difference, not on its set-up.
ECO_FAULT_PINS = eco_cell_16 A1 C1
ECO_FAULT := $(ECO_EQUIVALENCE)/fault

eco-equivalence-top-fault: $(ECO_PATCH)/e1_patch.v $(ECO_PATCH)/1_synth.v $(ECO_RTL_FILES)
	@mkdir -p $(ECO_FAULT)
	@python3 scripts/eco/swap_pins.py $(ECO_PATCH)/e1_patch.v $(ECO_FAULT)/e1_patch.v $(ECO_FAULT_PINS)
	@! $(MAKE) --no-print-directory eco-equivalence-top-fault-run > $(ECO_FAULT)/check.log 2>&1
	@$(call equivalence_differs,$(ECO_FAULT)/run)
	@echo "eco-equivalence-top-fault: the swapped inputs were found"

.PHONY: eco-equivalence-top-fault-run
eco-equivalence-top-fault-run: private RTL_FILES = $(ECO_EQUIVALENCE_RTL)
eco-equivalence-top-fault-run: private BUILD = $(ECO_EQUIVALENCE_BUILD)
eco-equivalence-top-fault-run: private LIBS_SS = $(ECO_EQUIVALENCE_LIBS)
eco-equivalence-top-fault-run:
	$(call equivalence_check,$(ECO_FAULT)/e1_patch.v,$(TOP),$(ECO_FAULT)/run,$(ECO_CLOCKS))

# SCAN
# The lane's own netlist carries the top's chains through the lanes.
.PHONY: eco-check-scan-top
eco-check-scan-top: $(ECO_PATCH)/e1_patch.v $(LANE_NETLIST) $(CELL_MODELS)
	@$(call scan_check,$(ECO_PATCH)/checks/scan,$(TOP),$(ECO_PATCH)/e1_patch.v $(LANE_NETLIST))

# The cone search must stop where a change reaches further than register
# inputs, here with the inputs of the core clock mux swapped.
ECO_CONES_FAULT := $(ECO_PATCH)/cones_fault

.PHONY: eco-cones-fault
eco-cones-fault: $(BUILD)/$(TOP)/1_synth.v $(ECO_PATCH)/1_synth.v
	@mkdir -p $(ECO_CONES_FAULT)
	@python3 scripts/eco/swap_pins.py $(ECO_PATCH)/1_synth.v $(ECO_CONES_FAULT)/1_synth.v u_core_clock_mux.u_select A1 B1
	@! python3 scripts/eco/cone_patch.py --top $(TOP) --old $(BUILD)/$(TOP)/1_synth.v --new $(ECO_CONES_FAULT)/1_synth.v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS_$(TOP)) --lib $(LIBS_SS) --output $(ECO_CONES_FAULT)/cones.tcl \
	  --summary $(ECO_CONES_FAULT)/cones.json > $(ECO_CONES_FAULT)/cones.log 2>&1
	@grep '^FAIL patch: ' $(ECO_CONES_FAULT)/cones.log
	@echo "eco-cones-fault: the change beyond the register inputs was refused"
