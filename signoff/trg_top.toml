include = ["signoff/trg_top.limits.toml", "signoff/trg_top.common.toml"]

# 1.0 GHz GRADE

[vars]
lane_report = "$build/signoff_full/trg_lane/report.json"

# Setup and hold may each lose at most 5 ps against the 1.1 figures of
# +89.7 ps and +11.3 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.0846

[[goal]]
figure = "hold_slack_ns"
min = 0.0063

# MODES

[[mode]]
name = "func"
sdc = ["constraints/trg_top.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/trg_top.sdc"]
vars = { CLOCK_PERIOD = "1000" }

# POWER

[power]
# The power check adds this to what the SRAM's Liberty gives, which is 2.828 mW
# per instance on the 1.2 workload, so 4.0 - 2.828 brings each SRAM to the
# specification's 4 mW in total.
macro_mw.fakeram_256x64 = 1.172
