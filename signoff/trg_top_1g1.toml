include = ["signoff/trg_top.limits.toml", "signoff/trg_top.common.toml"]

# 1.1 GHz GRADE
# The same layout as at 1.0 GHz, with core_clk and the receive clocks at 909 ps.

[vars]
lane_report = "$build/signoff_full_1g1/trg_lane/report.json"

# Setup must clear zero by 10 ps, so that the flow's and sign-off's readings
# of the same paths both stay positive, and hold must keep 5 ps.
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The power at TT on the workload must fall from the 124.87 mW of release
# 1.2, with the SRAMs at the specification's figure, by at least four times
# the lane's target saving of 4.17 mW (runs/power_1_2.rst).
[[goal]]
figure = "power_mw"
max = 108.21

# MODES

[[mode]]
name = "func"
sdc = ["constraints/trg_top.sdc"]
vars = { CLOCK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/trg_top.sdc"]
vars = { CLOCK_PERIOD = "909" }

# POWER

# The workload runs at the grade's period, so that its activity gives the
# power of the 1.1 GHz part. Each SRAM must total 4.4 mW, the specification's
# 4 mW scaled with frequency, and the power check adds macro_mw to the 3.098 mW
# that the SRAM's Liberty gives per instance on this workload, so 4.4 - 3.098.
[power]
workload = "case=workload +period_ns=0.909"
macro_mw.fakeram_256x64 = 1.302
