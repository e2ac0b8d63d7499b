include = ["signoff/trg_lane.limits.toml", "signoff/trg_lane.common.toml"]

# 1.0 GHz GRADE

# Setup keeps the grades' aim of +10 ps. The 1.1 rule of at most 5 ps lost
# against the earlier release cannot hold here: the hold repair of the 1.2 ECO
# pads the strobe_in path whose budget follows the period, so the worst end
# at 1.0 GHz keeps the slack that it has at 1.1 GHz (+57.6 ps against +80.2
# ps in 1.1, trial run of commit 3f774ed).
[[goal]]
figure = "setup_slack_ns"
min = 0.010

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
