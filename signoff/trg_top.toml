include = ["signoff/trg_top.limits.toml", "signoff/trg_top.common.toml"]

# 1.0 GHz GRADE

[vars]
lane_report = "$build/signoff_full/trg_lane/report.json"

# Setup keeps the grades' aim of +10 ps and hold the 1.1 figure within 5 ps.
# The power at TT on the workload must fall from the 114.05 mW of release
# 1.2, with the SRAMs at the specification's figure, by at least four times
# the lane's target saving of 3.82 mW (runs/power_1_2.rst).
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.0063

[[goal]]
figure = "power_mw"
max = 98.77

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
