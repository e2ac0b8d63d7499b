include = "signoff/trg_lane.limits.toml"
design = "designs/trg_lane.json"

# Release 1.1 is the ECO of the routed 1.0 lane, which keeps its 1.0
# synthesis. A trial layout in another build folder is judged with
# -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/trg_lane/1_synth.v"
def = "$build/eco/trg_lane/6_final.def"
gds = "$build/eco/trg_lane/6_final.gds"

# ECO

# The ECO starts from the rebuilt 1.0 lane, which must equal the release
# build of 1.0 (make check-base). The spare flops are new registers, so they
# are listed. The hold cells and resized cells of the routed repair need no
# entry, since the logic comparison takes them as buffers and sizes, and an
# entry that matches no change fails.
[frozen]
start = "$build/trg_lane/6_final.def"
keep = ["logic", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "Release 1.1 leaves the lane's function and abutment as they were. Spare gates and flops with tied inputs are added for later metal-only fixes."

# Hold at FF was +0.8 ps in 1.0 (ring_in[7] in shift), and the ECO's hold
# repair must raise it to +5 ps in both modes. Setup may lose at most 5 ps
# against the 1.0 figure of +80.1 ps.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.0751

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/trg_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_lane.sdc"]

# PORT BUDGETS

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["strobe_in*", "config_apply", "align_start"]
modes = ["func", "shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["sample_out*", "cross_out*", "align_ready", "burst_window*", "mask_hit*", "status_run"]
modes = ["func", "shift"]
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
# chain. Chain 3 ends in ring_clk, chain 0 in rx_clk and chains 1 and 2 in
# core_clk, which share the 1 GHz budget.
[[timing.port]]
name = ["scan_out[3]"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.7]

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
    "build/eco/src/rtl/trg_sram_256x64.sv",
    "build/eco/src/rtl/trg_ring_master.sv",
    "build/eco/src/rtl/trg_top_regs.sv",
    "build/eco/src/rtl/trg_strobe_broadcast.sv",
    "build/eco/src/rtl/trg_align_control.sv",
    "build/eco/src/rtl/trg_trigger_qualifier.sv",
    "build/eco/src/rtl/trg_timestamp.sv",
    "build/eco/src/rtl/trg_history_writer.sv",
    "build/eco/src/rtl/trg_readout.sv",
    "build/eco/src/rtl/trg_top.sv",
    "build/eco/src/tb/models/fakeram_256x64.sv",
    "build/eco/src/tb/trg_tb.sv",
]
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
reason = "Scan flops are swapped in and stitched into chains during layout, so the RTL ties scan_out low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Chains 0 and 3 each pass from core_clk into another domain's tree through one DLLx1 lockup latch, clocked by the core_clk flop before it and open while that clock is low. Its output reaches only a scan input, which scan_en holds off in func."

# POWER

# The lane is fed over its M6 block pins, which the top joins from M7, so no sources are given.
[power]
mode = "func"
