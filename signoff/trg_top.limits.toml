kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "hist_data*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "hist_valid"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "hist_ready"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.000]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.000]

[[goal]]
figure = "bench_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_uis_per_cycle"
min = 8

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 26

[[goal]]
figure = "die_area_um2"
max = 68649
