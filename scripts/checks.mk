# PROJECT CHECKS
include tools/simulation.mk

CHECKS = $(BUILD)/checks
CHECK_TIMEOUT_S = 900

# Flat timing, the capture table and the hand-off read-back read the
# constraints, so they run at the grade of GRADE, with results of their own.
# The other checks do not depend on the grade and run at 1g0 alone.
GRADE_CHECKS = $(BUILD)/checks$(GRADE_SUFFIX)

# The checks judge the release, the results of the timing ECO with the 1.1
# sources, unless CHECKED_STAGE names a stage of the 1.0 flow (3_place, say),
# whose results stand in the build folder itself.
CHECKED_STAGE ?= 6_final
CHECKED_RESULTS ?= $(if $(filter 6_final,$(CHECKED_STAGE)),$(RELEASE_RESULTS),$(BUILD))
LANE_NETLIST ?= $(CHECKED_RESULTS)/$(LANE)/$(CHECKED_STAGE).v
TOP_NETLIST ?= $(CHECKED_RESULTS)/$(TOP)/$(CHECKED_STAGE).v
LANE_DEF ?= $(CHECKED_RESULTS)/$(LANE)/$(CHECKED_STAGE).def
TOP_DEF ?= $(CHECKED_RESULTS)/$(TOP)/$(CHECKED_STAGE).def
LANE_DB ?= $(CHECKED_RESULTS)/$(LANE)/$(CHECKED_STAGE).odb
TOP_DB ?= $(CHECKED_RESULTS)/$(TOP)/$(CHECKED_STAGE).odb
CHECKED_SOURCES ?= $(ECO)/src

# Placement writes its netlist beside the DEF, and the final stage its netlist
# and SPEF.
$(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb
	@test -f $@
$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.odb
	@test -f $@
$(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb
	@test -f $@

.PHONY: checks check-scan check-scan-lane check-scan-top check-four-state check-slvt check-utilization \
  check-flat-timing check-faults check-scan-fault check-scan-sync-fault check-scan-lockup-fault check-four-state-fault \
  check-slvt-fault check-utilization-fault check-flat-timing-fault check-flat-timing-setup-fault check-abutted \
  check-abutted-fault check-capture-table check-capture-table-fault check-capture-table-lane-fault check-handoff \
  check-handoff-fault check-handoff-missing-fault check-handoff-swap-fault check-handoff-budget-fault check-pending-fault check-mutant-proof check-mutant-proof-fault \
  check-band-fault check-random-start check-random-start-fault check-four-state-synth check-four-state-routed \
  check-four-state-synth-fault
CHECKS_AT_GRADE = check-capture-table check-handoff
CHECKS_ONCE = check-scan check-four-state check-four-state-synth check-four-state-routed check-slvt check-utilization \
  check-abutted check-mutant-proof check-random-start
checks: $(if $(filter 1g0,$(GRADE)),$(CHECKS_ONCE)) $(CHECKS_AT_GRADE)

# Each check is one shell command, so that a fault target can expect it to
# fail. A check passes only when its tool ran to the end and printed its
# summary line.
# finished LOG, SUMMARY
finished = grep -E '^(PASS|FAIL|NOTE) ' $(1) || true; grep -q '$(2)' $(1) || { echo "FAIL $(1) has no line '$(2)'"; false; }

# CELL MODELS
# The platform ships simulation models of the RVT cells only. The LVT and SLVT
# cells share their functions, so renamed copies are made in the build folder.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS = $(foreach flavour,L SL R,$(CHECKS)/cells/asap7_$(flavour).v)

$(CHECKS)/cells/asap7_%.v: $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# SCAN SHIFT
# The shift run goes ahead after a chain end or coverage fault, as long as the
# trace wrote the testbench's includes, and the check fails on either.
# scan_check FOLDER, TOP, NETLISTS
scan_check = rm -rf $(1) && mkdir -p $(1) && echo "== scan shift of $(2) on $(3)" \
  && { python3 scripts/checks/scan_chains.py --top $(2) --output $(1) $(3) > $(1)/chains.log 2>&1 || true; } \
  && cat $(1)/chains.log \
  && { test -f $(1)/scan_dut.svh && $(call simulate,$(1),scan_shift_tb,$(CELL_MODELS) $(3) tb/models/fakeram_256x64.sv \
  scripts/checks/scan_shift_tb.sv,$(1)/simulation.log) || true; } \
  && { $(call finished,$(1)/simulation.log,^scan shift: .* 0 failed); } \
  && { grep -q '^scan chains: .* 0 failed' $(1)/chains.log || { echo "FAIL $(1)/chains.log has no line 'scan chains: ... 0 failed'"; false; }; }

check-scan: check-scan-lane check-scan-top

check-scan-lane: $(LANE_NETLIST) $(CELL_MODELS)
	@$(call scan_check,$(CHECKS)/scan_$(LANE),$(LANE),$(LANE_NETLIST))

# The lanes take their own netlist, so the top's chains run through them.
check-scan-top: $(TOP_NETLIST) $(LANE_NETLIST) $(CELL_MODELS)
	@$(call scan_check,$(CHECKS)/scan_$(TOP),$(TOP),$(TOP_NETLIST) $(LANE_NETLIST))

SCAN_FAULT = $(CHECKS)/scan_fault
check-scan-fault: $(LANE_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_FAULT)
	@python3 scripts/checks/cut_scan_enable.py $(LANE_NETLIST) $(SCAN_FAULT)/$(LANE).v
	@! ( $(call scan_check,$(SCAN_FAULT)/run,$(LANE),$(SCAN_FAULT)/$(LANE).v) ) > $(SCAN_FAULT)/check.log 2>&1
	@grep '^FAIL scan_chain_' $(SCAN_FAULT)/check.log
	@echo "check-scan-fault: the chain with a flop out of shift was found"

# The bad input is the lane with a synchronizer's first stage named as the last
# flop of its chain.
SYNC_FAULT = $(CHECKS)/scan_sync_fault
check-scan-sync-fault: $(LANE_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SYNC_FAULT)
	@python3 scripts/checks/end_chain_on_sync.py $(LANE_NETLIST) $(SYNC_FAULT)/$(LANE).v $(LANE)
	@! ( $(call scan_check,$(SYNC_FAULT)/run,$(LANE),$(SYNC_FAULT)/$(LANE).v) ) > $(SYNC_FAULT)/check.log 2>&1
	@grep '^FAIL scan_chain_ends' $(SYNC_FAULT)/check.log
	@echo "check-scan-sync-fault: the chain that ends on a synchronizer was found"

# The bad input is the lane with its first lockup latch made a buffer. The
# chain still shifts in simulation, which has no clock skew, so only the trace
# can find it.
LOCKUP_FAULT = $(CHECKS)/scan_lockup_fault
check-scan-lockup-fault: $(LANE_NETLIST) $(CELL_MODELS)
	@mkdir -p $(LOCKUP_FAULT)
	@python3 scripts/checks/bypass_lockup.py $(LANE_NETLIST) $(LOCKUP_FAULT)/$(LANE).v
	@! ( $(call scan_check,$(LOCKUP_FAULT)/run,$(LANE),$(LOCKUP_FAULT)/$(LANE).v) ) > $(LOCKUP_FAULT)/check.log 2>&1
	@grep '^FAIL scan_lockups' $(LOCKUP_FAULT)/check.log
	@echo "check-scan-lockup-fault: the chain that changes tree without a lockup latch was found"

# FOUR-STATE RUN
# The same run takes the RTL, the synthesized netlists and the routed ones.
# Every lane instance takes the lane's netlist, and every flop of a netlist
# starts unknown.
FOUR_STATE_RTL = $(patsubst rtl/%,$(CHECKED_SOURCES)/rtl/%,$(RTL_FILES))
FOUR_STATE_SRAM = $(CHECKED_SOURCES)/tb/models/fakeram_256x64.sv
SYNTH_LANE_NETLIST ?= $(BUILD)/$(LANE)/1_synth.v
SYNTH_TOP_NETLIST ?= $(BUILD)/$(TOP)/1_synth.v

# four_state_check FOLDER, DESIGN, FILES
four_state_check = rm -rf $(1) && mkdir -p $(1) && echo "== four-state run of $(TOP), $(2)" \
  && { $(call simulate,$(1),four_state_tb,$(3) $(FOUR_STATE_SRAM) scripts/checks/four_state_tb.sv,$(1)/simulation.log) \
  || true; } && $(call finished,$(1)/simulation.log,^four-state run: .* 0 items failed)

check-four-state: $(FOUR_STATE_RTL) $(FOUR_STATE_SRAM) $(CHECKS)/cells/asap7_L.v
	@$(call four_state_check,$(CHECKS)/four_state,RTL,$(CHECKS)/cells/asap7_L.v $(FOUR_STATE_RTL))

check-four-state-synth: $(SYNTH_LANE_NETLIST) $(SYNTH_TOP_NETLIST) $(FOUR_STATE_SRAM) $(CELL_MODELS)
	@$(call four_state_check,$(CHECKS)/four_state_synth,synthesized netlists,$(CELL_MODELS) $(SYNTH_LANE_NETLIST) \
	  $(SYNTH_TOP_NETLIST))

check-four-state-routed: $(LANE_NETLIST) $(TOP_NETLIST) $(FOUR_STATE_SRAM) $(CELL_MODELS)
	@$(call four_state_check,$(CHECKS)/four_state_routed,$(CHECKED_STAGE) netlists,$(CELL_MODELS) $(LANE_NETLIST) $(TOP_NETLIST))

# The bad input is the RTL with the reset of trig_lane taken out.
FOUR_STATE_FAULT = $(CHECKS)/four_state_fault
check-four-state-fault: $(FOUR_STATE_RTL) $(FOUR_STATE_SRAM) $(CHECKS)/cells/asap7_L.v
	@rm -rf $(FOUR_STATE_FAULT) && mkdir -p $(FOUR_STATE_FAULT)/rtl
	@cp $(FOUR_STATE_RTL) $(FOUR_STATE_FAULT)/rtl/
	@sed -i "/if (rst) begin/,/end else begin/{/trig_lane <= 2'd0;/d}" $(FOUR_STATE_FAULT)/rtl/trg_trigger_qualifier.sv
	@! cmp -s $(CHECKED_SOURCES)/rtl/trg_trigger_qualifier.sv $(FOUR_STATE_FAULT)/rtl/trg_trigger_qualifier.sv
	@! ( $(call four_state_check,$(FOUR_STATE_FAULT)/run,RTL without the trig_lane reset,$(CHECKS)/cells/asap7_L.v \
	  $(patsubst $(CHECKED_SOURCES)/rtl/%,$(FOUR_STATE_FAULT)/rtl/%,$(FOUR_STATE_RTL))) ) > $(FOUR_STATE_FAULT)/check.log 2>&1
	@grep '^FAIL four_state trig_lane' $(FOUR_STATE_FAULT)/check.log
	@echo "check-four-state-fault: the trig_lane without reset was found"

# The bad input is the synthesized top in which both trig_lane flops hold
# their value in reset, as the RTL fault does.
FOUR_STATE_SYNTH_FAULT = $(CHECKS)/four_state_synth_fault
check-four-state-synth-fault: $(SYNTH_LANE_NETLIST) $(SYNTH_TOP_NETLIST) $(FOUR_STATE_SRAM) $(CELL_MODELS)
	@rm -rf $(FOUR_STATE_SYNTH_FAULT) && mkdir -p $(FOUR_STATE_SYNTH_FAULT)
	@python3 scripts/checks/cut_flop_reset.py $(SYNTH_TOP_NETLIST) $(FOUR_STATE_SYNTH_FAULT)/$(TOP).v $(TOP) \
	  'u_qualifier.trig_lane[' u_core_reset_sync.stage2
	@! ( $(call four_state_check,$(FOUR_STATE_SYNTH_FAULT)/run,synthesized netlists without the trig_lane reset,\
	  $(CELL_MODELS) $(SYNTH_LANE_NETLIST) $(FOUR_STATE_SYNTH_FAULT)/$(TOP).v) ) > $(FOUR_STATE_SYNTH_FAULT)/check.log 2>&1
	@grep '^FAIL four_state trig_lane' $(FOUR_STATE_SYNTH_FAULT)/check.log
	@echo "check-four-state-synth-fault: the trig_lane flops without reset were found"

# RANDOM START
# resets_min raises each reset after its own minimum at power-on and reads
# every register that a write can change before the first write. Here it runs
# from random start states of the whole top, one seed a run.
RANDOM_START_SEEDS ?= 48
RANDOM_START_CASE = +case=resets_min +period_ns=1
RANDOM_START_TB = $(CHECKS)/cells/asap7_L.v $(CHECKED_SOURCES)/tb/models/fakeram_256x64.sv $(CHECKED_SOURCES)/tb/trg_tb.sv

# random_start_check FOLDER, RTL, SEEDS
random_start_check = rm -rf $(1) && mkdir -p $(1) && echo "== random start of $(TOP), $(3) seeds" \
  && { seq 1 $(3) | xargs -P $(THREADS) -I SEED sh -c '$(call simulate_random_start,trg_tb,$(2) $(RANDOM_START_TB),\
  $(RANDOM_START_CASE),$(TOP),SEED,$(1)/seed_SEED.log)' || true; } \
  && python3 scripts/checks/random_start.py $(1) $(3)

check-random-start: $(FOUR_STATE_RTL) $(RANDOM_START_TB)
	@$(call random_start_check,$(CHECKS)/random_start,$(FOUR_STATE_RTL),$(RANDOM_START_SEEDS))

# The bad input is the RTL with the reset value of THR_MID changed, which the
# read of lane 0 THR_MID (command a1000000) finds from every start.
RANDOM_START_FAULT = $(CHECKS)/random_start_fault
check-random-start-fault: $(FOUR_STATE_RTL) $(RANDOM_START_TB)
	@rm -rf $(RANDOM_START_FAULT) && mkdir -p $(RANDOM_START_FAULT)/rtl
	@cp $(FOUR_STATE_RTL) $(RANDOM_START_FAULT)/rtl/
	@sed -i "s/mid_s <= 8'h80;/mid_s <= 8'h81;/" $(RANDOM_START_FAULT)/rtl/trg_lane_regs.sv
	@! cmp -s $(CHECKED_SOURCES)/rtl/trg_lane_regs.sv $(RANDOM_START_FAULT)/rtl/trg_lane_regs.sv
	@! ( $(call random_start_check,$(RANDOM_START_FAULT)/run,$(patsubst $(CHECKED_SOURCES)/rtl/%,$(RANDOM_START_FAULT)/rtl/%,\
	  $(FOUR_STATE_RTL)),2) ) > $(RANDOM_START_FAULT)/check.log 2>&1
	@grep -E '^FAIL random_start seed [12]: .*\(a1000000\)' $(RANDOM_START_FAULT)/check.log
	@test "$$(grep -c '^FAIL random_start seed' $(RANDOM_START_FAULT)/check.log)" -eq 2
	@echo "check-random-start-fault: the changed THR_MID reset value was found"

# SLVT SHARE
SLVT_LIMIT_PCT = 35

check-slvt: $(LANE_DEF) $(TOP_DEF)
	@echo "== SLVT share"
	@python3 scripts/checks/vt_share.py --limit $(SLVT_LIMIT_PCT) $(LANE)=$(LANE_DEF) $(TOP)=$(TOP_DEF)

# The bad input is the lane with every LVT cell made SLVT.
SLVT_FAULT = $(CHECKS)/slvt_fault
check-slvt-fault: $(LANE_DEF)
	@mkdir -p $(SLVT_FAULT)
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(LANE_DEF) > $(SLVT_FAULT)/$(LANE).def
	@! python3 scripts/checks/vt_share.py --limit $(SLVT_LIMIT_PCT) $(LANE)=$(SLVT_FAULT)/$(LANE).def > $(SLVT_FAULT)/check.log
	@grep '^FAIL slvt_share' $(SLVT_FAULT)/check.log
	@echo "check-slvt-fault: the all-SLVT lane was found"

# UTILIZATION
# The floorplan check already measures utilization by the specification's
# definition, with taps and fill cells left out, so the figure is taken from a
# run of that script on the checked database.
UTILIZATION_STAGE = $(if $(filter 3_place,$(CHECKED_STAGE)),placed,routed)

# utilization_check DATABASE, LEVEL, LOG
utilization_check = mkdir -p $(dir $(3)) && { CHECK_STAGE=$(UTILIZATION_STAGE) INPUT=$(1) SIGNAL_LAYERS=$($(2)_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$($(2)_CLOCK_LAYERS) SCAN_CHAINS="$($(2)_SCAN_CHAINS)" timeout $(CHECK_TIMEOUT_S) $(run_layout) scripts/check_floorplan.tcl \
  > $(3) 2>&1 || true; } && grep -E '^(PASS|FAIL) +$(UTILIZATION_STAGE)_utilization' $(3) \
  | sed 's/^\(PASS\|FAIL\) *$(UTILIZATION_STAGE)_utilization */\1 utilization $($(2)) /' > $(3).result; \
  cat $(3).result; test "$$(wc -l < $(3).result)" -eq 1 || { echo "FAIL utilization $($(2)): no figure in $(3)"; false; } \
  && ! grep -q '^FAIL' $(3).result

check-utilization: $(LANE_DB) $(TOP_DB)
	@echo "== utilization"
	@$(call utilization_check,$(LANE_DB),LANE,$(CHECKS)/utilization/$(LANE).log)
	@$(call utilization_check,$(TOP_DB),TOP,$(CHECKS)/utilization/$(TOP).log)

UTILIZATION_FAULT = $(CHECKS)/utilization_fault
check-utilization-fault: $(LANE_DB)
	@mkdir -p $(UTILIZATION_FAULT)
	@INPUT=$(LANE_DB) OUTPUT=$(UTILIZATION_FAULT)/$(LANE).odb $(run_layout) scripts/checks/add_cells.tcl \
	  > $(UTILIZATION_FAULT)/add_cells.log 2>&1
	@! ( $(call utilization_check,$(UTILIZATION_FAULT)/$(LANE).odb,LANE,$(UTILIZATION_FAULT)/$(LANE).log) ) \
	  > $(UTILIZATION_FAULT)/check.log 2>&1
	@grep '^FAIL utilization $(LANE)' $(UTILIZATION_FAULT)/check.log
	@echo "check-utilization-fault: the overfilled lane was found"

# FLAT TIMING
# The whole hierarchy is timed in one session a mode and corner, with each
# lane instance on the lane's own netlist and parasitics. The routed stage has
# one extraction of each level, which serves SS and FF alike, and the placed
# stage has estimates from each level's placement.
LANE_INSTANCES = u_lane0 u_lane1 u_lane2 u_lane3
ifeq ($(CHECKED_STAGE),3_place)
LANE_SPEF_SS ?= $(CHECKS)/parasitics/$(LANE)_placed.spef
TOP_SPEF_SS ?= $(CHECKS)/parasitics/$(TOP)_placed.spef
else
LANE_SPEF_SS ?= $(CHECKED_RESULTS)/$(LANE)/$(CHECKED_STAGE).spef
TOP_SPEF_SS ?= $(CHECKED_RESULTS)/$(TOP)/$(CHECKED_STAGE).spef
endif
LANE_SPEF_FF ?= $(LANE_SPEF_SS)
TOP_SPEF_FF ?= $(TOP_SPEF_SS)
SPEF_SHARED = $(if $(and $(filter $(LANE_SPEF_SS),$(LANE_SPEF_FF)),$(filter $(TOP_SPEF_SS),$(TOP_SPEF_FF))),1,0)

$(CHECKS)/parasitics/$(LANE)_placed.spef: $(BUILD)/$(LANE)/3_place.odb scripts/checks/estimate_parasitics.tcl
	@mkdir -p $(@D)
	@echo "== $(LANE) parasitics estimated from placement"
	@INPUT=$< OUTPUT=$@ SDC_FILE=constraints/$(LANE).sdc LIB_FILES="$(LIBS_SS)" MACRO_LIBS= \
	  SIGNAL_LAYERS=$(LANE_SIGNAL_LAYERS) CLOCK_LAYERS=$(LANE_CLOCK_LAYERS) \
	  $(run_layout) scripts/checks/estimate_parasitics.tcl > $(@:.spef=.log) 2>&1

$(CHECKS)/parasitics/$(TOP)_placed.spef: $(BUILD)/$(TOP)/3_place.odb $(BUILD)/$(LANE)/views/$(LANE)_SS.lib \
  scripts/checks/estimate_parasitics.tcl
	@mkdir -p $(@D)
	@echo "== $(TOP) parasitics estimated from placement"
	@INPUT=$< OUTPUT=$@ SDC_FILE=constraints/$(TOP).sdc LIB_FILES="$(LIBS_SS)" \
	  MACRO_LIBS="$(BUILD)/$(LANE)/views/$(LANE)_SS.lib $(SRAM_LIB)" \
	  SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  $(run_layout) scripts/checks/estimate_parasitics.tcl > $(@:.spef=.log) 2>&1

# flat_timing MODE, CORNER, FOLDER, LANE NETLIST
flat_timing = mkdir -p $(3) && echo "== flat timing $(1) $(2) at $(GRADE_PERIOD) ps" && { SIGNOFF_MODE=$(1) CORNER=$(2) \
  CLOCK_PERIOD=$(GRADE_PERIOD) LIB_FILES="$(LIBS_$(2)) $(SRAM_LIB)" SDC_FILE=$(FLAT_SDC_$(1)) \
  TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(4) TOP_SPEF=$(TOP_SPEF_$(2)) LANE_SPEF=$(LANE_SPEF_$(2)) \
  SPEF_SHARED=$(SPEF_SHARED) LANE_INSTANCES="$(LANE_INSTANCES)" \
  DETAILS=$(3)/$(1)_$(2).csv timeout $(CHECK_TIMEOUT_S) $(run_layout) scripts/checks/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1 || true; } \
  && $(call finished,$(3)/$(1)_$(2).log,^flat timing $(1) $(2): 0 failed)

# The top's constraints are those it is delivered with, written per mode from
# its routed database, so that each port budget keeps the reference pin that
# the top's own timing chose. Read afresh in the flat design, the budgets would
# take the mean arrival over the lanes' registers as well.
FLAT_SDC_func = $(HANDOFF)/$(TOP)/$(TOP)_func.sdc
FLAT_SDC_shift = $(HANDOFF)/$(TOP)/$(TOP)_shift.sdc
FLAT_INPUTS = $(TOP_NETLIST) $(LANE_NETLIST) $(sort $(TOP_SPEF_SS) $(TOP_SPEF_FF) $(LANE_SPEF_SS) $(LANE_SPEF_FF)) \
  $(FLAT_SDC_func) $(FLAT_SDC_shift)
check-flat-timing: $(FLAT_INPUTS)
	@status=0; $(foreach mode,func shift,$(foreach corner,SS FF,\
	  ( $(call flat_timing,$(mode),$(corner),$(GRADE_CHECKS)/flat,$(LANE_NETLIST)) ) || status=1;)) exit $$status

# The bad inputs are a lane whose rx_data[5] capture flop is clocked late,
# which breaks skew and hold, and one whose rx_data[5] arrives late, which
# breaks setup.
FLAT_FAULT = $(GRADE_CHECKS)/flat_fault
check-flat-timing-fault: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_FAULT)
	@python3 scripts/checks/delay_capture_pin.py $(LANE_NETLIST) $(FLAT_FAULT)/$(LANE).v CLK 3
	@! ( $(call flat_timing,func,SS,$(FLAT_FAULT),$(FLAT_FAULT)/$(LANE).v) ) > $(FLAT_FAULT)/check.log 2>&1
	@grep -E '^FAIL .* (rx_clk_skew|hierarchy hold_slack)' $(FLAT_FAULT)/check.log
	@grep -q '^FAIL .* rx_clk_skew' $(FLAT_FAULT)/check.log && grep -q '^FAIL .* hierarchy hold_slack' $(FLAT_FAULT)/check.log
	@echo "check-flat-timing-fault: the late capture clock was found"

FLAT_SETUP_FAULT = $(GRADE_CHECKS)/flat_setup_fault
check-flat-timing-setup-fault: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_SETUP_FAULT)
	@python3 scripts/checks/delay_capture_pin.py $(LANE_NETLIST) $(FLAT_SETUP_FAULT)/$(LANE).v D 12
	@! ( $(call flat_timing,func,SS,$(FLAT_SETUP_FAULT),$(FLAT_SETUP_FAULT)/$(LANE).v) ) > $(FLAT_SETUP_FAULT)/check.log 2>&1
	@grep '^FAIL .* hierarchy setup_slack' $(FLAT_SETUP_FAULT)/check.log
	@echo "check-flat-timing-setup-fault: the late receive data were found"

# ABUTTED RECEIVE PORTS
# The top's receive pins lie on the lane pins below them with no wire, and the
# buffer of each stands inside the lane. The sign-off command reads such nets
# as unrouted and such ports as unbuffered, and this check stands in: each top
# pin lies on its lane pin, on the same layer, with no other load, and each
# receive input of the lane but rx_clk meets one buffer or delay cell. It also
# reads the top's whole sign-off run at each grade and fails unless the items
# that the two pending rows cover are exactly the 524 receive nets without
# parasitics and the 520 receive inputs without a buffer, each set found again
# from sign-off's own netlist and SPEF.
LANE_LEF ?= $(CHECKED_RESULTS)/$(LANE)/final_views/$(LANE).lef
PENDING_RUNS ?= $(foreach grade,$(GRADES),$(BUILD)/signoff_full$(call grade_suffix,$(grade))/$(TOP))
check-abutted: $(TOP_DEF) $(LANE_LEF) $(LANE_NETLIST)
	@echo "== abutted receive ports"
	@python3 scripts/checks/abutted_ports.py $(TOP_DEF) $(LANE_LEF) $(LANE_NETLIST)
	@echo "== open items of the top's sign-off"
	@python3 scripts/checks/pending_items.py $(PENDING_RUNS)

# The bad inputs are two copies of the first sign-off run, one whose SS
# extraction lost the wire of hist_data[3], and one whose port_buffers item
# also names trig_pulse.
PENDING_FAULT = $(CHECKS)/pending_fault
check-pending-fault:
	@rm -rf $(PENDING_FAULT) && mkdir -p $(PENDING_FAULT)/wire/parasitics $(PENDING_FAULT)/buffer/parasitics
	@for run in wire buffer; do \
	  mkdir -p $(PENDING_FAULT)/$$run/layout && ln -s $$(realpath $(firstword $(PENDING_RUNS))/layout/final.v) \
	    $(PENDING_FAULT)/$$run/layout/final.v; \
	  for corner in SS TT FF; do ln -sf $$(realpath $(firstword $(PENDING_RUNS))/parasitics/$$corner.spef) \
	    $(PENDING_FAULT)/$$run/parasitics/$$corner.spef; done; done
	@cp $(firstword $(PENDING_RUNS))/report.json $(PENDING_FAULT)/wire/report.json
	@rm $(PENDING_FAULT)/wire/parasitics/SS.spef
	@awk '/^\*D_NET / { skip = ($$2 == "hist_data[3]" || $$2 == map) } /^\*[0-9]+ hist_data\[3\]$$/ { map = $$1 } \
	  !skip { print } /^\*END/ { skip = 0 }' $(firstword $(PENDING_RUNS))/parasitics/SS.spef \
	  > $(PENDING_FAULT)/wire/parasitics/SS.spef
	@! cmp -s $(firstword $(PENDING_RUNS))/parasitics/SS.spef $(PENDING_FAULT)/wire/parasitics/SS.spef
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  item = [entry for entry in report["checks"]["electrical"]["items"] if entry["name"] == "port_buffers"][0]; \
	  item["text"] = item["text"].replace("520 ports", "521 ports").replace("between: ", "between: trig_pulse, "); \
	  json.dump(report, open(sys.argv[2], "w"))' $(firstword $(PENDING_RUNS))/report.json $(PENDING_FAULT)/buffer/report.json
	@! python3 scripts/checks/pending_items.py $(PENDING_FAULT)/wire $(PENDING_FAULT)/buffer > $(PENDING_FAULT)/check.log 2>&1
	@grep -E '^FAIL pending_items .*/wire: parasitics SS: 525 loaded nets' $(PENDING_FAULT)/check.log
	@grep -E '^FAIL pending_items .*/buffer: port_buffers: 521 ports' $(PENDING_FAULT)/check.log
	@echo "check-pending-fault: the lost wire and the unbuffered trig_pulse were found"

# The bad input is the top with lane 1 lifted 1 um off the die edge.
ABUTTED_FAULT = $(CHECKS)/abutted_fault
check-abutted-fault: $(TOP_DEF) $(LANE_LEF) $(LANE_NETLIST)
	@mkdir -p $(ABUTTED_FAULT)
	@sed -E 's/^( *- u_lane1 $(LANE) \+ FIXED \( [0-9]+ )0 \)/\11000 )/' $(TOP_DEF) > $(ABUTTED_FAULT)/$(TOP).def
	@! cmp -s $(TOP_DEF) $(ABUTTED_FAULT)/$(TOP).def
	@! python3 scripts/checks/abutted_ports.py $(ABUTTED_FAULT)/$(TOP).def $(LANE_LEF) $(LANE_NETLIST) \
	  > $(ABUTTED_FAULT)/check.log 2>&1
	@grep '^FAIL abutted_ports: 393 of 524' $(ABUTTED_FAULT)/check.log
	@echo "check-abutted-fault: the lifted lane was found"

# CAPTURE TABLE
# The per-lane table of the hand-off is written into the documents from the
# flat timing run, so every run of the checks renews it. The target runs flat
# timing itself, so that the table is written, with its figures over budget
# marked, even when flat timing fails.
CAPTURE_TABLE = doc/capture_table$(GRADE_SUFFIX).rst

# capture_table FOLDER, OUTPUT
capture_table = python3 scripts/checks/capture_table.py --results $(1) --output $(2) \
  --target "check-capture-table$(if $(GRADE_SUFFIX), GRADE=$(GRADE))" --build $(BUILD)

check-capture-table: $(FLAT_INPUTS)
	@status=0; $(foreach mode,func shift,$(foreach corner,SS FF,\
	  ( $(call flat_timing,$(mode),$(corner),$(GRADE_CHECKS)/flat,$(LANE_NETLIST)) ) || status=1;)) \
	echo "== capture table"; $(call capture_table,$(GRADE_CHECKS)/flat,$(CAPTURE_TABLE)) || status=1; exit $$status

# The bad inputs are the flat timing results with rx_data2[0] 50 ps later at
# its flop in func at SS, which takes lane 2's spread over 40 ps, and with
# lane 3 left out of shift at FF.
CAPTURE_FAULT = $(GRADE_CHECKS)/capture_fault
check-capture-table-fault:
	@rm -rf $(CAPTURE_FAULT) && mkdir -p $(CAPTURE_FAULT)/flat
	@cp $(foreach run,func_SS func_FF shift_SS shift_FF,$(GRADE_CHECKS)/flat/$(run).csv $(GRADE_CHECKS)/flat/$(run).log) \
	  $(CAPTURE_FAULT)/flat/
	@awk -F, -v OFS=, '$$4 == "rx_data2[0]" { $$8 = sprintf("%.1f", $$8 + 50) } 1' $(GRADE_CHECKS)/flat/func_SS.csv \
	  > $(CAPTURE_FAULT)/flat/func_SS.csv
	@! cmp -s $(GRADE_CHECKS)/flat/func_SS.csv $(CAPTURE_FAULT)/flat/func_SS.csv
	@! $(call capture_table,$(CAPTURE_FAULT)/flat,$(CAPTURE_FAULT)/capture_table.rst) > $(CAPTURE_FAULT)/check.log 2>&1
	@grep '^FAIL func SS u_lane2 rx_data_spread' $(CAPTURE_FAULT)/check.log
	@echo "check-capture-table-fault: the late rx_data2[0] was found"

CAPTURE_LANE_FAULT = $(GRADE_CHECKS)/capture_lane_fault
check-capture-table-lane-fault:
	@rm -rf $(CAPTURE_LANE_FAULT) && mkdir -p $(CAPTURE_LANE_FAULT)/flat
	@cp $(foreach run,func_SS func_FF shift_SS shift_FF,$(GRADE_CHECKS)/flat/$(run).csv $(GRADE_CHECKS)/flat/$(run).log) \
	  $(CAPTURE_LANE_FAULT)/flat/
	@grep -v ',u_lane3,' $(GRADE_CHECKS)/flat/shift_FF.csv > $(CAPTURE_LANE_FAULT)/flat/shift_FF.csv
	@! $(call capture_table,$(CAPTURE_LANE_FAULT)/flat,$(CAPTURE_LANE_FAULT)/capture_table.rst) \
	  > $(CAPTURE_LANE_FAULT)/check.log 2>&1
	@grep '^FAIL capture_table: shift FF u_lane3 is absent' $(CAPTURE_LANE_FAULT)/check.log
	@test ! -e $(CAPTURE_LANE_FAULT)/capture_table.rst
	@echo "check-capture-table-lane-fault: the missing lane was found"

# HAND-OFF READ-BACK
# The top is timed from its delivered views alone, in a fresh session for each
# mode and corner, and compared with the slacks of its whole sign-off run. Each
# session runs three times: on the delivered SPEF; on sign-off's own
# extraction of the same layout; and on that extraction with a copy of the
# delivered constraints whose port budgets count from the reference pins that
# sign-off's session of that mode and corner chose. Sign-off chooses a pin at
# each corner on its own extraction, and the delivered file holds one pin for
# all corners, chosen on the delivered SPEF. The second and third runs must
# each give sign-off's slack within 1 ps, and the third tells a moved budget
# from a moved reference pin.
# The router's timer reads an output budget against the early arrival at its
# reference pin, where sign-off takes the late one, so these sessions run in
# OpenROAD as sign-off's do.
HANDOFF_CHECKED ?= $(HANDOFF)
SIGNOFF_CHECKED ?= $(SIGNOFF_FULL)/$(TOP)
# On sign-off's own extraction the delivered constraints must give sign-off's
# slack within 1 ps, with the delivered reference pins as with sign-off's, so
# that a port budget that moves by more fails. Only the delivered SPEF may
# differ by 2% of the period, because it is the layout's own extraction.
READBACK_SPEF_TOLERANCE_PS = $(shell awk 'BEGIN { print $(GRADE_PERIOD) * 0.02 }')
READBACK_SAME_EXTRACTION_PS = 1
run_timing = openroad -threads $(THREADS) -no_init -no_splash -exit

# handoff_timing MODE, CORNER, LOG, VIEWS, SPEF, SDC
handoff_timing = echo "== read-back timing $(1) $(2) on $(5) with $(6)" && { SIGNOFF_MODE=$(1) CORNER=$(2) \
  CLOCK_PERIOD=$(GRADE_PERIOD) LANE_LEF=$(4)/$(LANE)/$(LANE).lef LIB_FILES="$(LIBS_$(2)) $(SRAM_LIB) $(4)/$(LANE)/$(LANE)_$(2).lib" \
  TOP_NETLIST=$(4)/$(TOP)/$(TOP).v TOP_SPEF=$(5) SDC_FILE=$(6) DETAILS=$(basename $(3)) \
  timeout $(CHECK_TIMEOUT_S) $(run_timing) scripts/checks/handoff_timing.tcl > $(3) 2>&1 || true; }

# A copy that cannot be written leaves its session without constraints, so
# that the read-back fails on its log.
# handoff_runs FOLDER, VIEWS, SIGN-OFF RUN, MODE, CORNER
handoff_runs = $(call handoff_timing,$(4),$(5),$(1)/delivered/$(4)_$(5).log,$(2),$(2)/$(TOP)/$(TOP).spef,$(2)/$(TOP)/$(TOP)_$(4).sdc) && \
  $(call handoff_timing,$(4),$(5),$(1)/extracted/$(4)_$(5).log,$(2),$(3)/parasitics/$(5).spef,$(2)/$(TOP)/$(TOP)_$(4).sdc) && \
  { python3 scripts/checks/swap_reference_pins.py $(2)/$(TOP)/$(TOP)_$(4).sdc $(3)/timing/$(4)/$(5)/effective.sdc \
    $(1)/swapped/$(4)_$(5).sdc || true; } && \
  $(call handoff_timing,$(4),$(5),$(1)/swapped/$(4)_$(5).log,$(2),$(3)/parasitics/$(5).spef,$(1)/swapped/$(4)_$(5).sdc)

# handoff_check FOLDER, VIEWS, SIGN-OFF RUN
handoff_check = rm -rf $(1) && mkdir -p $(1)/delivered $(1)/extracted $(1)/swapped && \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(call handoff_runs,$(1),$(2),$(3),$(mode),$(corner)) &&)) \
  python3 scripts/checks/handoff_readback.py --handoff $(2) --report $(3)/report.json --delivered $(1)/delivered \
  --extracted $(1)/extracted --swapped $(1)/swapped --spef-tolerance $(READBACK_SPEF_TOLERANCE_PS) \
  --same-extraction-tolerance $(READBACK_SAME_EXTRACTION_PS)

check-handoff:
	@$(call handoff_check,$(GRADE_CHECKS)/handoff,$(HANDOFF_CHECKED),$(SIGNOFF_CHECKED))

# The bad inputs are hand-off folders of links to the checked views, one with
# the lane's SS model in place of its FF one, and one without the top's shift
# constraints.
# handoff_links FOLDER
handoff_links = rm -rf $(1) && mkdir -p $(1)/$(LANE) $(1)/$(TOP) && for file in $(HANDOFF_CHECKED)/$(LANE)/* \
  $(HANDOFF_CHECKED)/$(TOP)/*; do ln -s $$(realpath $$file) $(1)/$${file\#$(HANDOFF_CHECKED)/}; done

HANDOFF_FAULT = $(GRADE_CHECKS)/handoff_fault
check-handoff-fault:
	@$(call handoff_links,$(HANDOFF_FAULT)/views)
	@ln -sf $$(realpath $(HANDOFF_CHECKED)/$(LANE)/$(LANE)_SS.lib) $(HANDOFF_FAULT)/views/$(LANE)/$(LANE)_FF.lib
	@! ( $(call handoff_check,$(HANDOFF_FAULT)/run,$(HANDOFF_FAULT)/views,$(SIGNOFF_CHECKED)) ) > $(HANDOFF_FAULT)/check.log 2>&1
	@grep -E '^FAIL (func|shift) FF setup' $(HANDOFF_FAULT)/check.log
	@grep '^FAIL handoff_readback: trg_lane/trg_lane_FF.lib is not' $(HANDOFF_FAULT)/check.log
	@echo "check-handoff-fault: the lane's SS model delivered as its FF one was found"

# The third bad input is the delivered func constraints with every late port
# budget 3 ps larger, which the old 2% tolerance let through.
HANDOFF_BUDGET_FAULT = $(GRADE_CHECKS)/handoff_budget_fault
check-handoff-budget-fault:
	@$(call handoff_links,$(HANDOFF_BUDGET_FAULT)/views)
	@rm $(HANDOFF_BUDGET_FAULT)/views/$(TOP)/$(TOP)_func.sdc
	@awk '/^set_(input|output)_delay / && / -max / { $$2 = sprintf("%.4f", $$2 + 3) } 1' \
	  $(HANDOFF_CHECKED)/$(TOP)/$(TOP)_func.sdc > $(HANDOFF_BUDGET_FAULT)/views/$(TOP)/$(TOP)_func.sdc
	@! cmp -s $(HANDOFF_CHECKED)/$(TOP)/$(TOP)_func.sdc $(HANDOFF_BUDGET_FAULT)/views/$(TOP)/$(TOP)_func.sdc
	@! ( $(call handoff_check,$(HANDOFF_BUDGET_FAULT)/run,$(HANDOFF_BUDGET_FAULT)/views,$(SIGNOFF_CHECKED)) ) \
	  > $(HANDOFF_BUDGET_FAULT)/check.log 2>&1
	@grep -E '^FAIL func SS setup +sign-off SPEF' $(HANDOFF_BUDGET_FAULT)/check.log
	@echo "check-handoff-budget-fault: the port budgets 3 ps late were found"

# The copy with sign-off's reference pins must not be written when sign-off's
# constraints give core_clk no reference pin.
HANDOFF_SWAP_FAULT = $(GRADE_CHECKS)/handoff_swap_fault
check-handoff-swap-fault:
	@rm -rf $(HANDOFF_SWAP_FAULT) && mkdir -p $(HANDOFF_SWAP_FAULT)
	@grep -v -- '-clock \[get_clocks {core_clk}\].*-reference_pin' $(SIGNOFF_CHECKED)/timing/func/SS/effective.sdc \
	  > $(HANDOFF_SWAP_FAULT)/signoff.sdc
	@! python3 scripts/checks/swap_reference_pins.py $(HANDOFF_CHECKED)/$(TOP)/$(TOP)_func.sdc \
	  $(HANDOFF_SWAP_FAULT)/signoff.sdc $(HANDOFF_SWAP_FAULT)/swapped.sdc > $(HANDOFF_SWAP_FAULT)/check.log 2>&1
	@grep '^FAIL swap_reference_pins: core_clk has no reference pin' $(HANDOFF_SWAP_FAULT)/check.log
	@test ! -e $(HANDOFF_SWAP_FAULT)/swapped.sdc
	@echo "check-handoff-swap-fault: sign-off's constraints without a core_clk reference pin were refused"

HANDOFF_MISSING_FAULT = $(GRADE_CHECKS)/handoff_missing_fault
check-handoff-missing-fault:
	@$(call handoff_links,$(HANDOFF_MISSING_FAULT)/views)
	@rm $(HANDOFF_MISSING_FAULT)/views/$(TOP)/$(TOP)_shift.sdc
	@! ( $(call handoff_check,$(HANDOFF_MISSING_FAULT)/run,$(HANDOFF_MISSING_FAULT)/views,$(SIGNOFF_CHECKED)) ) \
	  > $(HANDOFF_MISSING_FAULT)/check.log 2>&1
	@grep '^FAIL handoff_readback: view trg_top/trg_top_shift.sdc is missing' $(HANDOFF_MISSING_FAULT)/check.log
	@echo "check-handoff-missing-fault: the missing shift constraints were found"

# EQUIVALENT MUTANTS
# A survivor that the bench cannot catch is proved equal to the RTL. The
# fault is the same count with bit 0 inverted instead, which is not equal.
include tools/mutant_proof.mk

check-mutant-proof: tests/cases/mutants/fill_count_bit6.patch rtl/trg_trigger_qualifier.sv
	@$(call mutant_proof,$(CHECKS)/mutant_fill_count_bit6,trg_trigger_qualifier,$<)
	@grep -q '^PASS ' $(CHECKS)/mutant_fill_count_bit6/summary.log

check-mutant-proof-fault: tests/cases/mutants/fill_count_bit0.patch rtl/trg_trigger_qualifier.sv
	@$(call mutant_proof,$(CHECKS)/mutant_fill_count_bit0,trg_trigger_qualifier,$<)
	@grep -q '^FAIL .* unequal' $(CHECKS)/mutant_fill_count_bit0/summary.log
	@echo "check-mutant-proof-fault: fill_count with bit 0 inverted was found unequal"
# CAPTURE BAND
# The layout stages check the band themselves and stop when it is broken. The
# bad input is the placed lane with one capture flop moved off its pin and
# another of the wrong size.
BAND_FAULT = $(CHECKS)/band_fault
check-band-fault: $(BUILD)/$(LANE)/3_place.odb
	@mkdir -p $(BAND_FAULT)
	@! INPUT=$< SDC_FILE=constraints/$(LANE).sdc LIB_FILES="$(LIBS_SS)" MACRO_LIBS= $(LEVEL_$(LANE)) \
	  timeout $(CHECK_TIMEOUT_S) $(run_layout) scripts/checks/move_capture_flop.tcl > $(BAND_FAULT)/check.log 2>&1
	@grep '^receive band fault' $(BAND_FAULT)/check.log
	@grep -q '^receive band fault: rx_data\[5\] .* stands 10\.' $(BAND_FAULT)/check.log
	@grep -q '^receive band fault: rx_data\[12\] capture flop is SDFHx2' $(BAND_FAULT)/check.log
	@echo "check-band-fault: the moved and the resized capture flop were found"

# FAULTS
# Each check must fail on a bad input of its own.
check-faults: check-scan-fault check-scan-sync-fault check-scan-lockup-fault check-four-state-fault \
  check-four-state-synth-fault check-slvt-fault \
  check-utilization-fault check-flat-timing-fault check-flat-timing-setup-fault check-abutted-fault \
  check-capture-table-fault check-capture-table-lane-fault check-handoff-fault check-handoff-missing-fault \
  check-handoff-swap-fault check-handoff-budget-fault check-pending-fault check-mutant-proof-fault check-band-fault check-random-start-fault
