# SIMULATION OF ONE CASE
# simulate_case TOP, FILES, PLUSARGS, LOG
# Four-state run of a testbench from the repository root, where it reads its
# case files, with the plusargs that name the case.
simulate_case = timeout $(SIMULATION_TIMEOUT_S) $(SIMULATOR) sim -nospecify --threads 1 --top $(1) \
  $(abspath $(2)) $(3) > $(4) 2>&1
