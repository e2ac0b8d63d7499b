kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.120, 0.450]
against = "pin"

[[timing.port]]
name = "rx_valid*"
modes = ["func"]
input_ns = [0.120, 0.450]
against = "pin"

[[goal]]
figure = "die_area_um2"
max = 11519
