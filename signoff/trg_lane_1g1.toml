include = ["signoff/trg_lane.limits.toml", "signoff/trg_lane.common.toml"]

# 1.1 GHz GRADE
# The same layout as at 1.0 GHz, with core_clk and rx_clk at 909 ps.

# Setup must clear zero by 10 ps, so that the flow's and sign-off's readings
# of the same paths both stay positive.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# The power at TT on the workload must be at least 25% under the 16.662 mW of
# release 1.2 (runs/power_1_2.rst).
[[goal]]
figure = "power_mw"
max = 12.50

# MODES

[[mode]]
name = "func"
sdc = ["constraints/trg_lane.sdc"]
vars = { CLOCK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/trg_lane.sdc"]
vars = { CLOCK_PERIOD = "909" }

# PORT BUDGETS ON CORE_CLK
# The lane keeps 300 ps of each and leaves the rest of the period to the top.

[[timing.port]]
name = ["strobe_in*", "config_apply", "align_start"]
modes = ["func"]
input_ns = [0.0, 0.609]

[[timing.port]]
name = ["sample_out*", "cross_out*", "align_ready", "burst_window*", "mask_hit*", "status_run"]
modes = ["func"]
output_ns = [0.0, 0.609]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.609]

# POWER
# The workload runs at the grade's period, so that its activity gives the
# power of the 1.1 GHz part.
[power]
workload = "case=workload +period_ns=0.909"
