include = "$bumps"
design = "design.json"

# Release 1.2 is the timing ECO of the 1.1 top, judged against the synthesis
# of the 1.1 RTL, and both grades judge the same layout. A trial layout is
# judged with -D results=FOLDER, one in another build folder with -D
# build=FOLDER as well, and a moved bump grid with -D bumps=FILE (make
# ir-bump-shifts).
[vars]
build = "build"
results = "$build/speed"
lane_views = "$results/trg_lane/final_views"
bumps = "signoff/trg_top.bumps.toml"

[files]
synth = "$build/eco/trg_top/synth/1_synth.v"
def = "$results/trg_top/6_final.def"
gds = "$results/trg_top/6_final.gds"

# ECO

# The ECO keeps the patched netlist of 1.1. Its sizes, threshold swaps and
# buffers need no entry, since the logic comparison takes them as sizes and
# buffers, but a register that it retimes would need one under except.
[frozen]
start = "$build/eco/trg_top/6_final.def"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "Release 1.2 changes only the timing of the 1.1 top, so its function, every pin where the lanes and the chip expect it and its outline stay as they were."

# The ECO's changes are recorded.
[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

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
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "trg_lane"
lef = "$lane_views/trg_lane.lef"
gds = "$results/trg_lane/6_final.gds"
lib = { slow = "$lane_views/trg_lane_SS.lib", typical = "$lane_views/trg_lane_TT.lib", fast = "$lane_views/trg_lane_FF.lib" }
report = "$lane_report"
model = [
    "build/eco/src/rtl/trg_pkg.sv",
    "build/eco/src/rtl/trg_clock_gate.sv",
    "build/eco/src/rtl/trg_clock_mux.sv",
    "build/eco/src/rtl/trg_crossing_finder.sv",
    "build/eco/src/rtl/trg_dfe.sv",
    "build/eco/src/rtl/trg_lane.sv",
    "build/eco/src/rtl/trg_lane_align.sv",
    "build/eco/src/rtl/trg_lane_regs.sv",
    "build/eco/src/rtl/trg_mask_slice.sv",
    "build/eco/src/rtl/trg_mask_tester.sv",
    "build/eco/src/rtl/trg_preamble_matcher.sv",
    "build/eco/src/rtl/trg_reset_sync.sv",
    "build/eco/src/rtl/trg_ring_node.sv",
    "build/eco/src/rtl/trg_rx_capture.sv",
    "build/eco/src/rtl/trg_rx_fifo.sv",
    "build/eco/src/rtl/trg_strobe_timer.sv",
    "build/eco/src/rtl/trg_sync.sv",
    "build/eco/src/rtl/trg_ui_sampler.sv",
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
files = ["build/eco/src/tb/models/fakeram_256x64.sv", "build/eco/src/tb/trg_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+case=window_edges",
    "+case=late_ready",
    "+case=rise_in_reset",
    "+case=invalid_words",
    "+case=late_lanes",
    "+case=apply_cut",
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
