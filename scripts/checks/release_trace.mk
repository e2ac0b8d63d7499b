# PORT TRACES OF RELEASE 1.3 AGAINST THE RTL OF 1.4
# Every case of the bench and of the extra benches of both levels runs on the
# RTL of release 1.3 (commit 3e3cf24) and on rtl/, with the recorder of the
# gating traces bound to the top and to each lane. The comparison rules are
# those of check-gating-trace. The gate checker is bound to rtl/ alone, since
# it names the clock gates of 1.4. The 1.3 copy takes the alignment start of
# 1.5 (ALIGN_START_PATCH, written by git diff ecc2077 of the two files it
# holds), so that the traces compare the area changes of 1.4 alone.
RELEASE_TRACE ?= $(BUILD)/release_trace
RELEASE_TRACE_BASE = 3e3cf24
RELEASE_TRACE_JOBS ?= $(GATING_JOBS)
RELEASE_TRACE_CASES := $(shell python3 scripts/checks/bench_cases.py design.json signoff/$(TOP).common.toml signoff/$(LANE).common.toml)
RELEASE_TRACE_CASE_FILES := $(wildcard $(addprefix tests/cases/,$(addsuffix /*,$(RELEASE_TRACE_CASES))))
RELEASE_TRACE_VARIANTS = base current late_window
RELEASE_TRACE_EXTRA_current = tests/gating/gate_check.sv
RELEASE_TRACE_EXTRA_late_window = tests/gating/gate_check.sv

.PHONY: check-release-trace check-release-trace-fault

# RTL OF EACH BUILD
$(RELEASE_TRACE)/base/src.sha: FORCE
	@$(STAMP) --text $(RELEASE_TRACE_BASE) $@ scripts/checks/release_trace.mk $(ALIGN_START_PATCH)

$(RELEASE_TRACE)/base/rtl/.copied: $(RELEASE_TRACE)/base/src.sha
	@rm -rf $(RELEASE_TRACE)/base/rtl && mkdir -p $(RELEASE_TRACE)/base
	git archive $(RELEASE_TRACE_BASE) rtl | tar -x -C $(RELEASE_TRACE)/base
	patch -p1 -s -d $(RELEASE_TRACE)/base < $(ALIGN_START_PATCH)
	@touch $@

$(RELEASE_TRACE)/current/src.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES)

$(RELEASE_TRACE)/current/rtl/.copied: $(RELEASE_TRACE)/current/src.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(RTL_FILES) $(@D)/
	@touch $@

# The bad input opens the burst window one cycle early, with one register
# fewer behind the matcher's window state.
$(RELEASE_TRACE)/late_window/rtl/.copied: $(RELEASE_TRACE)/current/rtl/.copied scripts/checks/release_trace.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(RELEASE_TRACE)/current/rtl/*.sv $(@D)/
	sed -i 's/^      burst_window <= window_delay\[1\];/      burst_window <= window_delay[0];/' $(@D)/trg_preamble_matcher.sv
	@grep -q '^      burst_window <= window_delay\[0\];' $(@D)/trg_preamble_matcher.sv
	@touch $@

# BUILD AND RUNS
# release_trace_build VARIANT
define release_trace_build
$(RELEASE_TRACE)/$(1)/obj/bench: $(RELEASE_TRACE)/$(1)/rtl/.copied $(GATING_SOURCES) $(RELEASE_TRACE_EXTRA_$(1))
	@echo "== release trace build of $(1)"
	@rm -rf $(RELEASE_TRACE)/$(1)/obj
	@rtl=$(RELEASE_TRACE)/$(1)/rtl; \
	$(GATING_VERILATOR) --Mdir $(RELEASE_TRACE)/$(1)/obj $$$$rtl/trg_pkg.sv \
	  $$$$(ls $$$$rtl/*.sv | grep -v '/trg_pkg\.sv$$$$') $(GATING_SOURCES) $(RELEASE_TRACE_EXTRA_$(1)) > $(RELEASE_TRACE)/$(1)/verilate.log 2>&1 \
	  || { tail -20 $(RELEASE_TRACE)/$(1)/verilate.log; exit 1; }
	@$(MAKE) -s -C $(RELEASE_TRACE)/$(1)/obj -f Vbench.mk -j $(RELEASE_TRACE_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(RELEASE_TRACE)/$(1)/compile.log 2>&1 || { tail -20 $(RELEASE_TRACE)/$(1)/compile.log; exit 1; }

$(RELEASE_TRACE)/$(1)/traces/.done: $(RELEASE_TRACE)/$(1)/obj/bench $(RELEASE_TRACE_CASE_FILES)
	@echo "== release traces of $(1): $(words $(RELEASE_TRACE_CASES)) cases"
	@rm -rf $(RELEASE_TRACE)/$(1)/traces && mkdir -p $(RELEASE_TRACE)/$(1)/traces
	@printf '%s\n' $(RELEASE_TRACE_CASES) | xargs -P $(RELEASE_TRACE_JOBS) -I CASE sh -c \
	  'mkdir -p $(RELEASE_TRACE)/$(1)/traces/CASE && $(RELEASE_TRACE)/$(1)/obj/bench $(GATING_RUN_FLAGS) +case=CASE \
	   +gating_trace=$(RELEASE_TRACE)/$(1)/traces/CASE > $(RELEASE_TRACE)/$(1)/traces/CASE/bench.log 2>&1 || true'
	@for case in $(RELEASE_TRACE_CASES); do \
	  echo "$$$$case: $$$$(grep -h -m1 '^BENCH ' $(RELEASE_TRACE)/$(1)/traces/$$$$case/bench.log || echo 'no bench verdict')"; \
	done > $(RELEASE_TRACE)/$(1)/traces/bench.txt
	@touch $$@
endef
$(foreach variant,$(RELEASE_TRACE_VARIANTS),$(eval $(call release_trace_build,$(variant))))

# CHECKS
check-release-trace: $(RELEASE_TRACE)/base/traces/.done $(RELEASE_TRACE)/current/traces/.done
	@! grep -v 'BENCH PASS$$' $(RELEASE_TRACE)/base/traces/bench.txt
	@! grep -v 'BENCH PASS$$' $(RELEASE_TRACE)/current/traces/bench.txt
	@! grep -h 'gate check' $(RELEASE_TRACE)/current/traces/*/bench.log
	@echo "PASS gate_check: no gate of any lane passed an edge that its registers did not need"
	python3 scripts/checks/gating_trace.py $(RELEASE_TRACE)/base/traces $(RELEASE_TRACE)/current/traces $(RELEASE_TRACE_CASES) \
	  | tee $(RELEASE_TRACE)/current/compare.log

check-release-trace-fault: $(RELEASE_TRACE)/base/traces/.done $(RELEASE_TRACE)/late_window/traces/.done
	@! python3 scripts/checks/gating_trace.py $(RELEASE_TRACE)/base/traces $(RELEASE_TRACE)/late_window/traces \
	  $(RELEASE_TRACE_CASES) > $(RELEASE_TRACE)/late_window/compare.log
	@grep '^FAIL gating_trace' $(RELEASE_TRACE)/late_window/compare.log
	@echo "check-release-trace-fault: the burst window one cycle early was found"
