# PORT TRACES OF RELEASE 1.2 AGAINST THE CLOCK-GATED RTL
# Every bench case runs on the RTL of release 1.2 (the 1.0 RTL of commit
# 0e4c5ce with the align patch, and the alignment start of 1.5) and on rtl/, with a recorder bound to the top
# and to each lane that writes all of their ports at every core_clk edge. The
# check fails on any output that differs once all resets are released, on any
# input that differs at all, and on a trace that is missing, short or unreadable.
GATING_TRACE ?= $(BUILD)/gating_trace
GATING_BASE = 0e4c5ce
GATING_JOBS ?= 4
# The alignment start of release 1.5, for the copies of earlier releases.
ALIGN_START_PATCH = tests/cases/align_start/run_gate.patch
GATING_CASES := $(shell python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
GATING_CASE_FILES := $(wildcard $(addprefix tests/cases/,$(addsuffix /*,$(GATING_CASES))))
GATING_SOURCES = tests/gating/cells.sv tb/models/fakeram_256x64.sv tb/trg_tb.sv tests/gating/port_probe.sv
GATING_VARIANTS = 1_2 1_3 busy_short gate_open
# The clock-gated builds also carry a checker bound to each lane, which fails
# a run where a gate passes an edge that its registers do not need.
GATING_EXTRA_1_3 = tests/gating/gate_check.sv
GATING_EXTRA_busy_short = tests/gating/gate_check.sv
GATING_EXTRA_gate_open = tests/gating/gate_check.sv

# The simulator options are those of the sign-off bench.
GATING_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --prefix Vbench --top-module trg_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000
GATING_RUN_FLAGS = +verilator+seed+1 +period_ns=1

.PHONY: check-gating-trace check-gating-trace-fault

# RTL OF EACH BUILD
$(GATING_TRACE)/1_2/src.sha: FORCE
	@$(STAMP) --text $(GATING_BASE) $@ scripts/checks/gating_trace.mk $(ALIGN_START_PATCH)

$(GATING_TRACE)/1_2/rtl/.copied: $(GATING_TRACE)/1_2/src.sha
	@rm -rf $(GATING_TRACE)/1_2/rtl $(GATING_TRACE)/1_2/eco && mkdir -p $(GATING_TRACE)/1_2
	git archive $(GATING_BASE) rtl eco/align_start.patch | tar -x -C $(GATING_TRACE)/1_2
	cd $(GATING_TRACE)/1_2 && patch -p1 < eco/align_start.patch
	patch -p1 -s -d $(GATING_TRACE)/1_2 < $(ALIGN_START_PATCH)
	@touch $@

$(GATING_TRACE)/1_3/src.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES)

$(GATING_TRACE)/1_3/rtl/.copied: $(GATING_TRACE)/1_3/src.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	@touch $@

# The bad input leaves the valid_delay window out of the lane's gate enable,
# so the pipeline stops before the last words have left it.
$(GATING_TRACE)/busy_short/rtl/.copied: $(GATING_TRACE)/1_3/rtl/.copied scripts/checks/gating_trace.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(GATING_TRACE)/1_3/rtl/*.sv $(@D)/
	sed -i 's/^\(  assign datapath_busy = rst | word_valid\) | (|valid_delay);/\1;/' $(@D)/trg_lane.sv
	@grep -q '^  assign datapath_busy = rst | word_valid;' $(@D)/trg_lane.sv
	@touch $@

# The second bad input holds the lane's datapath gates open, as 1.2 clocked
# those registers. Its ports equal those of 1.2, and only the gate checker and
# the RTL's own gate assertions find it.
$(GATING_TRACE)/gate_open/rtl/.copied: $(GATING_TRACE)/1_3/rtl/.copied scripts/checks/gating_trace.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(GATING_TRACE)/1_3/rtl/*.sv $(@D)/
	sed -i 's/^  assign datapath_busy = rst | word_valid | (|valid_delay);/  assign datapath_busy = 1'"'"'b1;/' $(@D)/trg_lane.sv
	@grep -q "^  assign datapath_busy = 1'b1;" $(@D)/trg_lane.sv
	@touch $@

# BUILD AND RUNS
# gating_build VARIANT
define gating_build
$(GATING_TRACE)/$(1)/obj/bench: $(GATING_TRACE)/$(1)/rtl/.copied $(GATING_SOURCES) $(GATING_EXTRA_$(1))
	@echo "== port trace build of $(1)"
	@rm -rf $(GATING_TRACE)/$(1)/obj
	@rtl=$(GATING_TRACE)/$(1)/rtl; \
	$(GATING_VERILATOR) --Mdir $(GATING_TRACE)/$(1)/obj $$$$rtl/trg_pkg.sv \
	  $$$$(ls $$$$rtl/*.sv | grep -v '/trg_pkg\.sv$$$$') $(GATING_SOURCES) $(GATING_EXTRA_$(1)) > $(GATING_TRACE)/$(1)/verilate.log 2>&1 \
	  || { tail -20 $(GATING_TRACE)/$(1)/verilate.log; exit 1; }
	@$(MAKE) -s -C $(GATING_TRACE)/$(1)/obj -f Vbench.mk -j $(GATING_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(GATING_TRACE)/$(1)/compile.log 2>&1 || { tail -20 $(GATING_TRACE)/$(1)/compile.log; exit 1; }

# Each case writes its traces and bench log into a folder of its own. A bench
# that fails still leaves its traces, which the comparison then judges.
$(GATING_TRACE)/$(1)/traces/.done: $(GATING_TRACE)/$(1)/obj/bench $(GATING_CASE_FILES)
	@echo "== port traces of $(1): $(words $(GATING_CASES)) cases"
	@rm -rf $(GATING_TRACE)/$(1)/traces && mkdir -p $(GATING_TRACE)/$(1)/traces
	@printf '%s\n' $(GATING_CASES) | xargs -P $(GATING_JOBS) -I CASE sh -c \
	  'mkdir -p $(GATING_TRACE)/$(1)/traces/CASE && $(GATING_TRACE)/$(1)/obj/bench $(GATING_RUN_FLAGS) +case=CASE \
	   +gating_trace=$(GATING_TRACE)/$(1)/traces/CASE > $(GATING_TRACE)/$(1)/traces/CASE/bench.log 2>&1 || true'
	@for case in $(GATING_CASES); do \
	  echo "$$$$case: $$$$(grep -h -m1 '^BENCH ' $(GATING_TRACE)/$(1)/traces/$$$$case/bench.log || echo 'no bench verdict')"; \
	done > $(GATING_TRACE)/$(1)/traces/bench.txt
	@touch $$@
endef
$(foreach variant,$(GATING_VARIANTS),$(eval $(call gating_build,$(variant))))

# CHECKS
# The reference runs must all pass the bench, so that the comparison starts
# from a known good release.
check-gating-trace: $(GATING_TRACE)/1_2/traces/.done $(GATING_TRACE)/1_3/traces/.done
	@! grep -v 'BENCH PASS$$' $(GATING_TRACE)/1_2/traces/bench.txt
	@! grep -v 'BENCH PASS$$' $(GATING_TRACE)/1_3/traces/bench.txt
	@! grep -h 'gate check' $(GATING_TRACE)/1_3/traces/*/bench.log
	@echo "PASS gate_check: no gate of any lane passed an edge that its registers did not need"
	python3 scripts/checks/gating_trace.py $(GATING_TRACE)/1_2/traces $(GATING_TRACE)/1_3/traces $(GATING_CASES) \
	  | tee $(GATING_TRACE)/1_3/compare.log

check-gating-trace-fault: $(GATING_TRACE)/1_2/traces/.done $(GATING_TRACE)/busy_short/traces/.done
	@! python3 scripts/checks/gating_trace.py $(GATING_TRACE)/1_2/traces $(GATING_TRACE)/busy_short/traces \
	  $(GATING_CASES) > $(GATING_TRACE)/busy_short/compare.log
	@grep '^FAIL gating_trace' $(GATING_TRACE)/busy_short/compare.log
	@echo "check-gating-trace-fault: the gate enable without the valid_delay window was found"

check-gate-open-fault: $(GATING_TRACE)/gate_open/traces/.done
	@grep -h -m1 -E 'gate check: .* clocked in an idle cycle|datapath clock gate open on an idle lane' \
	  $(GATING_TRACE)/gate_open/traces/*/bench.log | head -1
	@echo "check-gate-open-fault: the datapath gates held open were found"
