# RTL COMPARE
# A netlist of one release is compared with the RTL of an earlier one. Clock
# gates are read as the load enables of their flops, and the comparison starts
# after every reset has been held low for the interface's minimum of 8 cycles.
# test_mode is held at 0, because it bypasses the reset synchronizers and the
# reset would otherwise reach no register.
RTL_COMPARE_WALL_S = 600
RTL_COMPARE_RESET_CYCLES = 8
RTL_COMPARE_ROUNDS = 8

# rtl_compare_job TOP, FOLDER, CLOCKS, RESETS
define rtl_compare_job
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))]" \
  "mode: reset" \
  "reset: {$(subst :0,: 0,$(subst $(eval) ,$(comma) ,$(foreach reset,$(strip $(4)),$(reset):0)))}" \
  "reset_cycles: $(RTL_COMPARE_RESET_CYCLES)" \
  "golden_x: $$(grep -q -E '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt && echo dont_care || echo free)" \
  "coarse_cells: true" \
  "clock: [$(subst $(eval) ,$(comma) ,$(strip $(3)))]" \
  "control_rule: off" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "clock_gates: as_enables" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(RTL_COMPARE_WALL_S)" \
  "report_json: 'report.json'" > $(2)/job.yaml
endef

# rtl_compare REFERENCE_RTL, NETLIST, STAGES, TOP, FOLDER, CLOCKS, RESETS, APART
# The checker stops at the first output that differs. That output's bus is
# then taken off both sides and the check runs again, until the rest is
# proved or the budget runs out. The buses named in APART are left out of
# that comparison and are then compared one at a time, each with every other
# output taken off, so that a bus which the checker cannot decide leaves the
# proof of the others standing. FOLDER/unproved.txt gets one line for each
# output bus that is not proved: "differs BUS[*]" for a bus with a
# difference, and "open BUS[*]" for each bus left when the budget ran out.
# FOLDER/rounds.log gets a line for each run. A run that is refused, or
# ends in any other way, fails the recipe.
define rtl_compare
	@rm -rf $(5) && mkdir -p $(5)
	@: > $(5)/unproved.txt; : > $(5)/rounds.log; round=0; \
	buses=$$(python3 scripts/output_buses.py $(2) | sed 's/\[\*\]$$//' | grep -v -x scan_out); \
	for start in "$(strip $(8))" $(foreach bus,$(8),"$$(echo "$$buses" | grep -v -x $(bus))"); do \
	  removed="$$start"; \
	  while [ -n "$$(echo "$$buses" | grep -v -x -F -f <(printf '%s\n' $$removed))" ]; do \
	    round=$$(( round + 1 )); \
	    if [ $$round -gt $(RTL_COMPARE_ROUNDS) ]; then \
	      echo "rtl_compare: still unequal after $(RTL_COMPARE_ROUNDS) rounds"; exit 1; \
	    fi; \
	    run=$(5)/round$$round; mkdir -p $$run/in; \
	    $(SYNTHESIS) ref --top $(4) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port scan_out \
	      $$(for port in $$removed; do printf -- '--remove-port %s ' $$port; done) \
	      --findings $$run/in/findings.txt -o $$run/in/ref.v $(1) > $$run/reference.log 2>&1; \
	    python3 scripts/remove_ports.py $(2) $$run/in/net.v scan_out $$removed; \
	    cp -r $(3) $$run/in/stages; \
	    $(call rtl_compare_job,$(4),$$run,$(6),$(7)); \
	    begin=$$(date +%s); \
	    ( cd $$(realpath $$run) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 ) || true; \
	    outcome=$$(python3 tools/unproved_points.py $$run/report.json) || exit 1; \
	    echo "round $$round: $$outcome, $$(( $$(date +%s) - begin )) s" | tee -a $(5)/rounds.log; \
	    case "$$outcome" in \
	      equal) break ;; \
	      open) python3 scripts/output_buses.py $$run/in/net.v | sed 's/^/open /' >> $(5)/unproved.txt; break ;; \
	    esac; \
	    port=$${outcome#differs }; bus=$${port%%[*}; removed="$$removed $$bus"; \
	    case "$$port" in *"["*) echo "differs $$bus[*]" ;; *) echo "differs $$bus" ;; esac >> $(5)/unproved.txt; \
	  done; \
	done
endef
comma := ,
