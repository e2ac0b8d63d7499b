# SIMULATION
SIMULATOR ?= poppy
SIMULATION_THREADS ?= $(THREADS)
SIMULATION_TIMEOUT_S = 600

# simulate FOLDER, TOP, FILES, LOG
# Four-state run of a testbench, with FOLDER on the include path. Netlists take
# the kit's cell models, whose timing blocks are switched off, so that every
# cell is a zero-delay gate.
simulate = timeout $(SIMULATION_TIMEOUT_S) $(SIMULATOR) sim -nospecify --threads $(SIMULATION_THREADS) \
  -I $(abspath $(1)) --top $(2) $(abspath $(3)) > $(4) 2>&1

# simulate_random_start TOP, FILES, PLUSARGS, MODULE, SEED, LOG
# Two-state run of a testbench from the repository root, with every register
# of MODULE starting from values drawn from SEED.
simulate_random_start = timeout $(SIMULATION_TIMEOUT_S) $(SIMULATOR) sim -nospecify --threads 1 --top $(1) \
  --two-state=random:$(5) --two-state-module $(4) $(abspath $(2)) $(3) > $(6) 2>&1
