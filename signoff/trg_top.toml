include = "signoff/trg_top.limits.toml"
design = "design.json"

[vars]
lane_views = "build/trg_lane/final_views"

[files]
synth = "build/trg_top/1_synth.v"
def = "build/trg_top/6_final.def"
gds = "build/trg_top/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/trg_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top.sdc"]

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
gds = "build/trg_lane/6_final.gds"
lib = { slow = "$lane_views/trg_lane_SS.lib", typical = "$lane_views/trg_lane_TT.lib", fast = "$lane_views/trg_lane_FF.lib" }
report = "build/signoff_full/trg_lane/report.json"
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

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's own chains are stitched during layout and the lanes bring theirs from their own layout, so the RTL ties the top's scan_out bits low."

# POWER

# The chip's bumps stand on a 50 um grid for each rail, VSS offset by half a
# pitch both ways. Each bump feeds the M9 straps of its rail under its 16 um
# pad, or the nearest one, at three points along each.
[power]
mode = "func"
macro_mw.fakeram_256x64 = 4.0
sources.VDD = [
    ["M9", 18.0, 19.0], ["M9", 18.0, 25.0], ["M9", 18.0, 31.0], ["M9", 18.0, 69.0], ["M9", 18.0, 75.0], ["M9", 18.0, 81.0],
    ["M9", 18.0, 119.0], ["M9", 18.0, 125.0], ["M9", 18.0, 131.0], ["M9", 18.0, 169.0], ["M9", 18.0, 175.0], ["M9", 18.0, 181.0],
    ["M9", 28.8, 19.0], ["M9", 28.8, 25.0], ["M9", 28.8, 31.0], ["M9", 28.8, 69.0], ["M9", 28.8, 75.0], ["M9", 28.8, 81.0],
    ["M9", 28.8, 119.0], ["M9", 28.8, 125.0], ["M9", 28.8, 131.0], ["M9", 28.8, 169.0], ["M9", 28.8, 175.0], ["M9", 28.8, 181.0],
    ["M9", 72.0, 19.0], ["M9", 72.0, 25.0], ["M9", 72.0, 31.0], ["M9", 72.0, 69.0], ["M9", 72.0, 75.0], ["M9", 72.0, 81.0],
    ["M9", 72.0, 119.0], ["M9", 72.0, 125.0], ["M9", 72.0, 131.0], ["M9", 72.0, 169.0], ["M9", 72.0, 175.0], ["M9", 72.0, 181.0],
    ["M9", 82.8, 19.0], ["M9", 82.8, 25.0], ["M9", 82.8, 31.0], ["M9", 82.8, 69.0], ["M9", 82.8, 75.0], ["M9", 82.8, 81.0],
    ["M9", 82.8, 119.0], ["M9", 82.8, 125.0], ["M9", 82.8, 131.0], ["M9", 82.8, 169.0], ["M9", 82.8, 175.0], ["M9", 82.8, 181.0],
    ["M9", 126.0, 19.0], ["M9", 126.0, 25.0], ["M9", 126.0, 31.0], ["M9", 126.0, 69.0], ["M9", 126.0, 75.0], ["M9", 126.0, 81.0],
    ["M9", 126.0, 119.0], ["M9", 126.0, 125.0], ["M9", 126.0, 131.0], ["M9", 126.0, 169.0], ["M9", 126.0, 175.0], ["M9", 126.0, 181.0],
    ["M9", 169.2, 19.0], ["M9", 169.2, 25.0], ["M9", 169.2, 31.0], ["M9", 169.2, 69.0], ["M9", 169.2, 75.0], ["M9", 169.2, 81.0],
    ["M9", 169.2, 119.0], ["M9", 169.2, 125.0], ["M9", 169.2, 131.0], ["M9", 169.2, 169.0], ["M9", 169.2, 175.0], ["M9", 169.2, 181.0],
    ["M9", 180.0, 19.0], ["M9", 180.0, 25.0], ["M9", 180.0, 31.0], ["M9", 180.0, 69.0], ["M9", 180.0, 75.0], ["M9", 180.0, 81.0],
    ["M9", 180.0, 119.0], ["M9", 180.0, 125.0], ["M9", 180.0, 131.0], ["M9", 180.0, 169.0], ["M9", 180.0, 175.0], ["M9", 180.0, 181.0],
    ["M9", 223.2, 19.0], ["M9", 223.2, 25.0], ["M9", 223.2, 31.0], ["M9", 223.2, 69.0], ["M9", 223.2, 75.0], ["M9", 223.2, 81.0],
    ["M9", 223.2, 119.0], ["M9", 223.2, 125.0], ["M9", 223.2, 131.0], ["M9", 223.2, 169.0], ["M9", 223.2, 175.0], ["M9", 223.2, 181.0],
    ["M9", 277.2, 19.0], ["M9", 277.2, 25.0], ["M9", 277.2, 31.0], ["M9", 277.2, 69.0], ["M9", 277.2, 75.0], ["M9", 277.2, 81.0],
    ["M9", 277.2, 119.0], ["M9", 277.2, 125.0], ["M9", 277.2, 131.0], ["M9", 277.2, 169.0], ["M9", 277.2, 175.0], ["M9", 277.2, 181.0],
]
sources.VSS = [
    ["M9", 47.2, 44.0], ["M9", 47.2, 50.0], ["M9", 47.2, 56.0], ["M9", 47.2, 94.0], ["M9", 47.2, 100.0], ["M9", 47.2, 106.0],
    ["M9", 47.2, 144.0], ["M9", 47.2, 150.0], ["M9", 47.2, 156.0], ["M9", 47.2, 194.0], ["M9", 47.2, 200.0], ["M9", 47.2, 206.0],
    ["M9", 58.0, 44.0], ["M9", 58.0, 50.0], ["M9", 58.0, 56.0], ["M9", 58.0, 94.0], ["M9", 58.0, 100.0], ["M9", 58.0, 106.0],
    ["M9", 58.0, 144.0], ["M9", 58.0, 150.0], ["M9", 58.0, 156.0], ["M9", 58.0, 194.0], ["M9", 58.0, 200.0], ["M9", 58.0, 206.0],
    ["M9", 101.2, 44.0], ["M9", 101.2, 50.0], ["M9", 101.2, 56.0], ["M9", 101.2, 94.0], ["M9", 101.2, 100.0], ["M9", 101.2, 106.0],
    ["M9", 101.2, 144.0], ["M9", 101.2, 150.0], ["M9", 101.2, 156.0], ["M9", 101.2, 194.0], ["M9", 101.2, 200.0], ["M9", 101.2, 206.0],
    ["M9", 144.4, 44.0], ["M9", 144.4, 50.0], ["M9", 144.4, 56.0], ["M9", 144.4, 94.0], ["M9", 144.4, 100.0], ["M9", 144.4, 106.0],
    ["M9", 144.4, 144.0], ["M9", 144.4, 150.0], ["M9", 144.4, 156.0], ["M9", 144.4, 194.0], ["M9", 144.4, 200.0], ["M9", 144.4, 206.0],
    ["M9", 155.2, 44.0], ["M9", 155.2, 50.0], ["M9", 155.2, 56.0], ["M9", 155.2, 94.0], ["M9", 155.2, 100.0], ["M9", 155.2, 106.0],
    ["M9", 155.2, 144.0], ["M9", 155.2, 150.0], ["M9", 155.2, 156.0], ["M9", 155.2, 194.0], ["M9", 155.2, 200.0], ["M9", 155.2, 206.0],
    ["M9", 198.4, 44.0], ["M9", 198.4, 50.0], ["M9", 198.4, 56.0], ["M9", 198.4, 94.0], ["M9", 198.4, 100.0], ["M9", 198.4, 106.0],
    ["M9", 198.4, 144.0], ["M9", 198.4, 150.0], ["M9", 198.4, 156.0], ["M9", 198.4, 194.0], ["M9", 198.4, 200.0], ["M9", 198.4, 206.0],
    ["M9", 252.4, 44.0], ["M9", 252.4, 50.0], ["M9", 252.4, 56.0], ["M9", 252.4, 94.0], ["M9", 252.4, 100.0], ["M9", 252.4, 106.0],
    ["M9", 252.4, 144.0], ["M9", 252.4, 150.0], ["M9", 252.4, 156.0], ["M9", 252.4, 194.0], ["M9", 252.4, 200.0], ["M9", 252.4, 206.0],
    ["M9", 295.6, 44.0], ["M9", 295.6, 50.0], ["M9", 295.6, 56.0], ["M9", 295.6, 94.0], ["M9", 295.6, 100.0], ["M9", 295.6, 106.0],
    ["M9", 295.6, 144.0], ["M9", 295.6, 150.0], ["M9", 295.6, 156.0], ["M9", 295.6, 194.0], ["M9", 295.6, 200.0], ["M9", 295.6, 206.0],
    ["M9", 306.4, 44.0], ["M9", 306.4, 50.0], ["M9", 306.4, 56.0], ["M9", 306.4, 94.0], ["M9", 306.4, 100.0], ["M9", 306.4, 106.0],
    ["M9", 306.4, 144.0], ["M9", 306.4, 150.0], ["M9", 306.4, 156.0], ["M9", 306.4, 194.0], ["M9", 306.4, 200.0], ["M9", 306.4, 206.0],
]
