# RTL EQUIVALENCE WITH RELEASE 1.3
# The 1.4 lane netlist is compared with the lane RTL of release 1.3, rtl/ of
# its commit as it stands. The top's RTL is the same in both releases, so
# only the lane is compared. The comparison and its expectation work as for
# release 1.2 (scripts/checks/rtl_1_2.mk).
include tools/rtl_compare.mk

RTL_1_3 = $(BUILD)/rtl_1_3
RTL_1_3_COMMIT = 3e3cf24
RTL_1_3_SOURCES := $(shell git ls-tree --name-only $(RTL_1_3_COMMIT) rtl/ | grep '\.sv$$')
RTL_1_3_FILES = $(addprefix $(RTL_1_3)/src/,$(filter %/trg_pkg.sv,$(RTL_1_3_SOURCES)) \
  $(filter-out %/trg_pkg.sv,$(RTL_1_3_SOURCES)))

# Synthesis results of 1.4, BUILD by default.
RTL_1_3_SYNTH = $(BUILD)
RTL_1_3_EXPECTED_LANE = tests/cases/rtl_1_3/expected_unproved_lane.txt
RTL_1_3_CLOCKS_LANE = core_clk rx_clk ring_clk scan_clk
RTL_1_3_RESETS_LANE = core_rst_n rx_rst_n ring_rst_n
# Outputs of the changed matcher and mask tester, each compared on its own
# after the rest of the lane.
RTL_1_3_APART_LANE = burst_window mask_hit

.PHONY: rtl-equivalence-1-3 rtl-equivalence-1-3-fault

# LANE
rtl-equivalence-1-3: $(RTL_1_3)/$(LANE)/unproved.txt
	@python3 scripts/checks/compare_points.py $(RTL_1_3_EXPECTED_LANE) $<

$(RTL_1_3)/$(LANE)/unproved.txt: $(RTL_1_3_SYNTH)/$(LANE)/1_synth.v tools/rtl_compare.mk tools/unproved_points.py \
  scripts/checks/rtl_1_3.mk scripts/remove_ports.py scripts/output_buses.py
	@rm -rf $(RTL_1_3)/src && mkdir -p $(RTL_1_3)/src
	@git archive $(RTL_1_3_COMMIT) rtl | tar -x -C $(RTL_1_3)/src
	@echo "== $(LANE) 1.4 netlist against the 1.3 RTL"
	$(call rtl_compare,$(RTL_1_3_FILES),$<,$(RTL_1_3_SYNTH)/$(LANE)/synth/stages,$(LANE),$(RTL_1_3)/$(LANE),\
	  $(RTL_1_3_CLOCKS_LANE),$(RTL_1_3_RESETS_LANE),$(RTL_1_3_APART_LANE))

# The bad input is the lane synthesized with one register fewer in the
# matcher's burst_window delay, so the window leaves a cycle early. The rest
# of the lane and then burst_window are compared, the latter must be shown
# to differ, and the target must fail. The round of mask_hit is not run.
RTL_1_3_FAULT = $(RTL_1_3)/fault
# Both calls take the same build folder and sources, so the second finds
# the stamp of the first and does not synthesize again.
RTL_1_3_FAULT_LEVEL = BUILD=$(RTL_1_3_FAULT)/build \
  RTL_FILES="$(patsubst rtl/%,$(RTL_1_3_FAULT)/rtl/%,$(RTL_FILES))"

rtl-equivalence-1-3-fault: $(RTL_FILES)
	@rm -rf $(RTL_1_3_FAULT) && mkdir -p $(RTL_1_3_FAULT)/rtl
	@cp $(RTL_FILES) $(RTL_1_3_FAULT)/rtl
	@sed -i 's/burst_window <= window_delay\[1\];/burst_window <= window_delay[0];/' \
	  $(RTL_1_3_FAULT)/rtl/trg_preamble_matcher.sv
	@! cmp -s rtl/trg_preamble_matcher.sv $(RTL_1_3_FAULT)/rtl/trg_preamble_matcher.sv
	@$(MAKE) --no-print-directory synth-lane $(RTL_1_3_FAULT_LEVEL) > $(RTL_1_3_FAULT)/synthesis.log 2>&1
	@! $(MAKE) --no-print-directory rtl-equivalence-1-3 $(RTL_1_3_FAULT_LEVEL) RTL_COMPARE_ROUNDS=2 \
	  > $(RTL_1_3_FAULT)/check.log 2>&1
	@grep '^round 2: differs burst_window\[' $(RTL_1_3_FAULT)/build/rtl_1_3/$(LANE)/rounds.log
	@echo "rtl-equivalence-1-3-fault: the early burst_window was found"
