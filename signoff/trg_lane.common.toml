design = "designs/trg_lane.json"

# Release 1.4 is the lane laid out anew in a smaller outline from the RTL of 1.4, with its
# spare cells and closing repair, and both grades judge the same layout. A
# trial layout is judged with -D results=FOLDER, and one in another build
# folder with -D build=FOLDER as well.
[vars]
build = "build"
results = "$build/speed"

[files]
synth = "$build/trg_lane/1_synth.v"
def = "$results/trg_lane/6_final.def"
gds = "$results/trg_lane/6_final.gds"

# PIN ORDER OF 1.3
# The reference holds the pins of the routed 1.2 lane, which release 1.3 kept,
# and the floorplan takes the order of the north pins from it.
[frozen]
start = "signoff/frozen/trg_lane_1_2.def"
keep = ["pin_order"]
reason = "Release 1.4 is a new layout of the lane in a smaller outline from new RTL, so its pins move with the outline, and only the order of its pins on each edge must stay that of 1.3 (and of 1.2)."

# OUTLINE OF 1.4
# The floorplan derives the outline from the synthesized cells at 54% and an
# aspect of about 2.5 (62.640 x 154.980 um), Thimbleberry-TRG specification,
# section Lane outline.
[[goal]]
figure = "die_area_um2"
max = 9708.0

# Hold at FF must stay at +5 ps or more in both modes at either grade, as in
# release 1.2.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

# PORT BUDGETS
# The budgets on core_clk follow the grade and stand in each grade's own
# file, after these.

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["strobe_in*", "config_apply", "align_start"]
modes = ["shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["sample_out*", "cross_out*", "align_ready", "burst_window*", "mask_hit*", "status_run"]
modes = ["shift"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["ring_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["shift"]
input_ns = [0.12, 0.45]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 6.0]

# In func a scan output is timed against the domain of the last flop of its
# chain. Chain 3 ends in ring_clk. Chain 0 ends in rx_clk and chains 1 and 2
# in core_clk, which share the core_clk budget of the grade.
[[timing.port]]
name = ["scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 6.0]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray"]
reason = "The FIFO write pointer crosses into core_clk in Gray code, one bit changing per rx_clk cycle."

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry"]
reason = "A FIFO word is read only once the synchronized write pointer shows it, and it holds for at least two core cycles after that."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
reason = "Ring side request of the four-phase register handshake."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge"]
reason = "Core side acknowledge of the four-phase register handshake."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_data"]
reason = "The ring command is held from before the request rises until the acknowledge returns, and the core side takes it on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data"]
reason = "Read data is held from before the acknowledge rises until the next access, and the ring side takes it on the synchronized acknowledge."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
reason = "Resets are asynchronous at the pins and each reaches only the two-stage reset synchronizers of the domains it clears."

# EXTRA BENCH

# The bench of design.json holds at most twelve runs, so the directed runs for
# the mutants, for invalid words and for the rules of release 1.1 run from
# here, with the same testbench.
[[extra_bench]]
top = "trg_tb"
files = [
    "rtl/trg_sram_256x64.sv",
    "rtl/trg_ring_master.sv",
    "rtl/trg_top_regs.sv",
    "rtl/trg_strobe_broadcast.sv",
    "rtl/trg_align_control.sv",
    "rtl/trg_trigger_qualifier.sv",
    "rtl/trg_timestamp.sv",
    "rtl/trg_history_writer.sv",
    "rtl/trg_readout.sv",
    "rtl/trg_top.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/trg_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
    "+case=window_edges",
    "+case=late_ready",
    "+case=rise_in_reset",
    "+case=invalid_words",
    "+case=late_lanes",
    "+case=apply_cut",
    "+case=window_edges_dqs2",
    "+case=window_probes_dqs2",
    "+case=mask_rect3_time_edge",
    "+case=carried_distance",
    "+case=gap_threshold_dqs",
    "+case=preamble_edge_sample5",
    "+case=gap_sample4_dqs3",
    "+case=bring_up",
    "+case=dead_lane",
    "+case=overflow_reset",
    "+case=gap_idle_words",
]

# scan_en on idle lane
[[extra_bench]]
top = "trg_lane_scan_en_tb"
files = [
    "tests/benches/lane_scan_en_tb.sv",
]
timescale = "1ns/1ps"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched into chains during layout, so the RTL ties scan_out low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Chains 0 and 3 each pass from core_clk into another domain's tree through one DLLx1 lockup latch, clocked by the core_clk flop before it and open while that clock is low. Its output reaches only a scan input, which scan_en holds off in func."

# POWER

# The lane is fed over its M6 block pins, which the top joins from M7, so no sources are given.
[power]
mode = "func"
