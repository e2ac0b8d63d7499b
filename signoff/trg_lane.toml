include = ["signoff/trg_lane.limits.toml", "signoff/trg_lane.common.toml"]

# 1.0 GHz GRADE

# Setup keeps the grades' aim of +10 ps. The power at TT on the workload must
# be at least 25% under the 15.265 mW of release 1.2 (runs/power_1_2.rst).
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 11.45

# MODES

[[mode]]
name = "func"
sdc = ["constraints/trg_lane.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/trg_lane.sdc"]
vars = { CLOCK_PERIOD = "1000" }

# PORT BUDGETS ON CORE_CLK
# The lane keeps 300 ps of each and leaves the rest of the period to the top.

[[timing.port]]
name = ["strobe_in*", "config_apply", "align_start"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["sample_out*", "cross_out*", "align_ready", "burst_window*", "mask_hit*", "status_run"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.7]
