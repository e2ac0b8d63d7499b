include = "$bumps"
design = "design.json"

# Release 1.4 is the top laid out anew around the smaller lanes, with its
# spare cells and closing repair, and both grades judge the same layout. A
# trial layout is judged with -D results=FOLDER, one in another build folder
# with -D build=FOLDER as well, and a moved bump grid with -D bumps=FILE (make
# ir-bump-shifts).
[vars]
build = "build"
results = "$build/speed"
lane_views = "$results/trg_lane/final_views"
bumps = "signoff/trg_top.bumps.toml"

[files]
synth = "$build/trg_top/1_synth.v"
def = "$results/trg_top/6_final.def"
gds = "$results/trg_top/6_final.gds"

# PIN ORDER OF 1.3
# The reference holds the pins of the routed 1.2 top, which release 1.3 kept,
# and the floorplan takes the order of the north pins from it.
[frozen]
start = "signoff/frozen/trg_top_1_2.def"
keep = ["pin_order"]
reason = "Release 1.4 lays the top out anew around the smaller lanes, so its outline, pins and macros move with the lanes, and only the order of its pins on each edge must stay that of 1.3 (and of 1.2)."

# OUTLINE OF 1.4
# The floorplan derives the die from the lane outline, the channels and the
# top's cells at 52% of its rows (287.280 x 208.440 um), Thimbleberry-TRG
# specification, section Top outline.
[[goal]]
figure = "die_area_um2"
max = 59880.7

# PORT BUDGETS

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["trig_*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["hist_data*", "hist_valid"]
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["hist_ready"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["shift"]
input_ns = [0.12, 0.45]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# In func a scan output is timed against the domain of the last flop of its
# chain. Chains 4L+3 of each lane and the top's chain 19 end in ring_clk, and
# the rest in rx_clkL or core_clk, whose budget is absolute and the same at
# either grade.
[[timing.port]]
name = ["scan_out[3]", "scan_out[7]", "scan_out[11]", "scan_out[15]", "scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "trg_lane"
lef = "$lane_views/trg_lane.lef"
gds = "$results/trg_lane/6_final.gds"
lib = { slow = "$lane_views/trg_lane_SS.lib", typical = "$lane_views/trg_lane_TT.lib", fast = "$lane_views/trg_lane_FF.lib" }
report = "$lane_report"
model = [
    "rtl/trg_pkg.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_clock_mux.sv",
    "rtl/trg_crossing_finder.sv",
    "rtl/trg_dfe.sv",
    "rtl/trg_lane.sv",
    "rtl/trg_lane_align.sv",
    "rtl/trg_lane_regs.sv",
    "rtl/trg_mask_slice.sv",
    "rtl/trg_mask_tester.sv",
    "rtl/trg_preamble_matcher.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_ring_node.sv",
    "rtl/trg_rx_capture.sv",
    "rtl/trg_rx_fifo.sv",
    "rtl/trg_strobe_timer.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_ui_sampler.sv",
]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_node.request", "u_ring_master.apply_request"]
reason = "Ring side requests of the four-phase handshakes for node 0 accesses and for the apply."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_node.acknowledge", "u_ring_master.apply_acknowledge"]
reason = "Core side acknowledges of the same handshakes."

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_node.held_write", "u_ring_master.u_node.held_addr", "u_ring_master.u_node.held_data"]
reason = "The ring command is held from before the request rises until the acknowledge returns, and the core side takes it on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_node.read_data"]
reason = "Read data is held from before the acknowledge rises until the next access, and the ring side takes it on the synchronized acknowledge."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n*"]
to = ["u_lane*.core_rst_n", "u_lane*.ring_rst_n", "u_lane*.rx_rst_n"]
reason = "Each lane takes its resets raw and clears each of its domains through its own two-stage reset synchronizer, which the lane's own sign-off run checks under its reset crossings."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "Resets are asynchronous at the pins and each reaches only the two-stage reset synchronizers of the domains it clears."

# EXTRA BENCH

# The bench of design.json holds at most twelve runs, so the directed runs for
# the mutants, for invalid words and for the rules of release 1.1 run from
# here, with the same testbench.
[[extra_bench]]
top = "trg_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/trg_tb.sv"]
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

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's own chains are stitched during layout and the lanes bring theirs from their own layout, so the RTL ties the top's scan_out bits low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Chain 19 passes from core_clk into the ring_clk tree through one DLLx1 lockup latch, clocked by the core_clk flop before it and open while that clock is low. Its output reaches only a scan input, which scan_en holds off in func."

# POWER

# The bump feed points of the drop analysis are in trg_top.bumps.toml,
# written by scripts/bump_sources.py (make bump-sources). The SRAM power
# follows the grade.
[power]
mode = "func"
