# TOOLS
SYNTHESIS = gatesyn
ROUTER = laypnr
EQUIVALENCE = eqcheck
SIMULATOR = poppy
TOOL_VERSIONS := $(shell for tool in $(SYNTHESIS) $(ROUTER) $(EQUIVALENCE); do $$tool --version 2>&1 | head -1; done)

# Threads are pinned so that runs repeat.
THREADS ?= 4

# SYNTHESIS
run_synthesis = $(SYNTHESIS) tools/synth.tcl
run_reference = $(SYNTHESIS) ref --threads $(THREADS)

# LAYOUT
run_layout = $(ROUTER) -threads $(THREADS) -no_init -no_splash -exit

# EQUIVALENCE
run_equivalence = $(EQUIVALENCE)
EQUIVALENCE_WALL_S = 1500

# equivalence_check NETLIST, TOP, FOLDER, CLOCKS
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. Scan is held off
# and the scan outputs leave both sides. Where the reference findings name an
# x (a read past the end of an array, say), an x of the RTL may take any value.
define equivalence_check
	@rm -rf $(3) && mkdir -p $(3)/in
	@$(SYNTHESIS) ref --top $(2) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port scan_out \
	  --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(RTL_FILES)
	@python3 scripts/remove_ports.py $(1) $(3)/in/net.v scan_out
	@cp -r $(BUILD)/$(2)/synth/stages $(3)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $$(grep -q -E '^(x|undriven|full_case|parallel_case) ' $(3)/in/findings.txt && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(eval) ,$(comma) ,$(4))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_WALL_S)" \
	  "report_json: 'report.json'" > $(3)/job.yaml
	@cd $$(realpath $(3)) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee equivalence.log
endef
comma := ,

# HOLD REPAIR
# The router's hold repair also pads ends that meet the margin narrowly,
# unless told to take only the ends that miss it.
HOLD_ENDS_MISSED_ONLY = -hold_missed_only

# ROUTED REPAIR AND GDS
export ROUTED_REPAIR = tools/routed_repair.tcl
export SPEED_REPAIR = tools/speed_repair.tcl
write_gds = $(ROUTER) -threads $(THREADS) -no_init -no_splash -exit tools/write_gds.tcl
