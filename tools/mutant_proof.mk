# MUTANT PROOF
MUTANT_PROOF_WALL_S = 300

# mutant_proof FOLDER, MODULE, PATCH
# The patch is applied to a copy of the module's RTL. Synthesis writes the
# reference of the original and a netlist of the copy, and the equivalence
# check compares them from a reset with the registers free, so that a
# register that holds another encoding still counts as equal. The check
# refuses links and inputs in its own folder, as in equivalence_check. The
# verdict goes into FOLDER/summary.log as one line that starts with PASS or
# FAIL.
define mutant_proof
	rm -rf $(1) && mkdir -p $(1)/in \
	&& patch -s -o - rtl/$(2).sv $(3) > $(1)/in/mutant.sv \
	&& $(SYNTHESIS) ref --top $(2) $(foreach lib,$(LIBS_SS),--lib $(lib)) -o $(1)/in/ref.v rtl/$(2).sv > $(1)/ref.log 2>&1 \
	&& $(SYNTHESIS) --top $(2) $(foreach lib,$(LIBS_SS),--lib $(lib)) --threads $(THREADS) --same-polarity \
	  --dont-use 'ICG*' -o $(1)/in/mutant.v $(1)/in/mutant.sv > $(1)/synthesis.log 2>&1 \
	&& printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/mutant.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))]" \
	  "mode: reset" \
	  "registers: free" \
	  "coarse_cells: true" \
	  "reset: {rst: 1}" \
	  "reset_cycles: 1" \
	  "clock: [clk]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(MUTANT_PROOF_WALL_S)" \
	  "report_json: 'report.json'" > $(1)/job.yaml \
	&& ( cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 ) || true; \
	if grep -q 'Verdict: EQUIVALENT' $(1)/equivalence.log 2>/dev/null; then echo "PASS $(2): the mutant is equal"; \
	elif grep -q 'Verdict: NOT-EQUIVALENT' $(1)/equivalence.log 2>/dev/null; then echo "FAIL $(2): the mutant is unequal"; \
	else echo "FAIL $(2): no answer, see $(1)"; fi > $(1)/summary.log; cat $(1)/summary.log
endef
