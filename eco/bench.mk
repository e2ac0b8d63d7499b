# RELEASE 1.1 BENCH
# The directed runs of the alignment start and of the apply cut by a ring
# reset, on the 1.1 sources. Each run passes only on its BENCH PASS line, so a
# run that crashes, times out or writes no log fails.
include tools/bench.mk

ECO_BENCH = $(ECO)/bench
ECO_BENCH_CASES = late_lanes apply_cut
ECO_BENCH_ALL = workload rx_phases strobe_drift lane_violations slow_edges role_change rearm_stalls \
  reset_defaults resets_alone resets_min rate_4800 ring_order window_edges late_ready rise_in_reset invalid_words \
  $(ECO_BENCH_CASES)
ECO_BENCH_FILES = $(CHECKS)/cells/asap7_L.v $(ECO_SRC)/tb/models/fakeram_256x64.sv $(ECO_RTL_FILES) $(ECO_TB)
BENCH_FILES_1_0 = $(CHECKS)/cells/asap7_L.v tb/models/fakeram_256x64.sv $(RTL_FILES) tb/trg_tb.sv

$(ECO_SRC)/tb/models/fakeram_256x64.sv: $(ECO_SRC)/source.done
	@test -f $@

# bench_runs FOLDER, FILES, CASES
bench_runs = rm -rf $(1) && mkdir -p $(1) \
  && { echo $(3) | tr ' ' '\n' | xargs -P $(THREADS) -I NAME sh -c \
  '$(call simulate_case,trg_tb,$(2),+case=NAME +period_ns=1,$(1)/NAME.log)' || true; } \
  && failed=0 && for name in $(3); do \
    if grep -qx 'BENCH PASS' $(1)/$$name.log 2>/dev/null; then echo "PASS $$name"; \
    else echo "FAIL $$name: $$(grep -m1 -s '^ERROR' $(1)/$$name.log || echo no verdict)"; failed=1; fi; \
  done && test $$failed = 0

.PHONY: eco-bench eco-bench-all eco-bench-fault
eco-bench: $(ECO_BENCH_FILES)
	@echo "== release 1.1 bench: $(ECO_BENCH_CASES)"
	@$(call bench_runs,$(ECO_BENCH)/new,$(ECO_BENCH_FILES),$(ECO_BENCH_CASES))

eco-bench-all: $(ECO_BENCH_FILES)
	@echo "== release 1.1 bench: every case"
	@$(call bench_runs,$(ECO_BENCH)/all,$(ECO_BENCH_FILES),$(ECO_BENCH_ALL))

# The 1.0 align control starts on the last enabled lane alone, so lane 3,
# not enabled and one rx phase late, fails to align in the first restart of
# late_lanes, and the first STATE read shows lanes 0 to 2 alone in the run.
ECO_BENCH_FAULT = $(ECO_BENCH)/fault
ECO_BENCH_FAULT_LINE = ring command 15 (a0100000) came back as c0100072, expected c01000f0 under mask fffffffc
eco-bench-fault: $(BENCH_FILES_1_0)
	@rm -rf $(ECO_BENCH_FAULT) && mkdir -p $(ECO_BENCH_FAULT)
	@-$(call simulate_case,trg_tb,$(BENCH_FILES_1_0),+case=late_lanes +period_ns=1,$(ECO_BENCH_FAULT)/late_lanes.log)
	@grep -qx 'BENCH FAIL' $(ECO_BENCH_FAULT)/late_lanes.log
	@grep -m1 '^ERROR' $(ECO_BENCH_FAULT)/late_lanes.log | grep -qF '$(ECO_BENCH_FAULT_LINE)'
	@echo "eco-bench-fault: late_lanes fails on the 1.0 RTL with: $(ECO_BENCH_FAULT_LINE)"
