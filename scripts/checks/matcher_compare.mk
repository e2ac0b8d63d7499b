# MATCHER AGAINST RELEASE 1.3
# The matcher of rtl/ and that of release 1.3 (commit 3e3cf24) take one random
# stream of crossing words, with run gaps, core resets and applies that
# change PREAMBLE, BURST and UI_TIME in mid-traffic, and burst_window must be
# equal in every cycle. The bench cases change no setting while the DQS lane
# streams, so this is the check of the cycles in which each stage reads its
# settings. The bad input is the matcher of commit 0c123f6, which read them
# up to three cycles early.
MATCHER_COMPARE ?= $(BUILD)/matcher_compare
MATCHER_REFERENCE = 3e3cf24
MATCHER_EARLY = 0c123f6
MATCHER_SEEDS = 1 2 3
MATCHER_MODES = 0 1 2
MATCHER_CHANGES = 0 1 2 3 4
MATCHER_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style

.PHONY: check-matcher-compare check-matcher-compare-fault

# matcher_source COMMIT, FILE: the matcher of a commit as reference_matcher
matcher_source = mkdir -p $(dir $(2)) && git show $(1):rtl/trg_preamble_matcher.sv \
  | sed 's/^module trg_preamble_matcher (/module reference_matcher (/' > $(2) && grep -q '^module reference_matcher (' $(2)

# matcher_build FOLDER, CANDIDATE, TOP
matcher_build = $(MATCHER_VERILATOR) --top-module $(3) -o $(3) --Mdir $(1)/$(3) tests/matcher/$(3).sv \
  $(1)/reference.sv $(2) tests/matcher/clock_gate.sv > $(1)/$(3).log 2>&1 || { tail -20 $(1)/$(3).log; exit 1; }

# matcher_runs FOLDER: every run, one line each
matcher_runs = for change in $(MATCHER_CHANGES); do $(1)/settings_tb/settings_tb +change=$$change | grep '^change='; done \
  > $(1)/results.txt && for seed in $(MATCHER_SEEDS); do for mode in $(MATCHER_MODES); do \
  $(1)/runs_tb/runs_tb +seed=$$seed +mode=$$mode | grep '^seed '; done; done >> $(1)/results.txt

check-matcher-compare: rtl/trg_preamble_matcher.sv tests/matcher/settings_tb.sv tests/matcher/runs_tb.sv tests/matcher/clock_gate.sv
	@rm -rf $(MATCHER_COMPARE)/current && mkdir -p $(MATCHER_COMPARE)/current
	@$(call matcher_source,$(MATCHER_REFERENCE),$(MATCHER_COMPARE)/current/reference.sv)
	@$(call matcher_build,$(MATCHER_COMPARE)/current,rtl/trg_preamble_matcher.sv,settings_tb)
	@$(call matcher_build,$(MATCHER_COMPARE)/current,rtl/trg_preamble_matcher.sv,runs_tb)
	@$(call matcher_runs,$(MATCHER_COMPARE)/current)
	@cat $(MATCHER_COMPARE)/current/results.txt
	@test $$(grep -c '^change=' $(MATCHER_COMPARE)/current/results.txt) -eq $(words $(MATCHER_CHANGES))
	@test $$(grep -c '^seed ' $(MATCHER_COMPARE)/current/results.txt) -eq $$(( $(words $(MATCHER_SEEDS)) * $(words $(MATCHER_MODES)) ))
	@! grep -v -e ' mismatching cycles=0 ' -e 'raw differences 0, masked differences 0$$' $(MATCHER_COMPARE)/current/results.txt
	@echo "PASS matcher_compare: burst_window equal to 1.3 in every cycle of $$(wc -l < $(MATCHER_COMPARE)/current/results.txt) runs"

check-matcher-compare-fault: tests/matcher/settings_tb.sv tests/matcher/runs_tb.sv tests/matcher/clock_gate.sv
	@rm -rf $(MATCHER_COMPARE)/early && mkdir -p $(MATCHER_COMPARE)/early
	@$(call matcher_source,$(MATCHER_REFERENCE),$(MATCHER_COMPARE)/early/reference.sv)
	@git show $(MATCHER_EARLY):rtl/trg_preamble_matcher.sv > $(MATCHER_COMPARE)/early/early.sv
	@$(call matcher_build,$(MATCHER_COMPARE)/early,$(MATCHER_COMPARE)/early/early.sv,settings_tb)
	@$(call matcher_build,$(MATCHER_COMPARE)/early,$(MATCHER_COMPARE)/early/early.sv,runs_tb)
	@$(call matcher_runs,$(MATCHER_COMPARE)/early)
	@grep ' mismatching cycles=[1-9]' $(MATCHER_COMPARE)/early/results.txt | head -1
	@echo "check-matcher-compare-fault: the matcher that reads its settings early was found"
