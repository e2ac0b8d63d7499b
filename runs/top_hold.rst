Hold repair of the top
======================

The routed top of the flow of commit a9003a7 held 3,578 HB delay cells, about
30% of its 12,023 cells, and its rows were 73.1% used against a 52% start.
We classed every hold chain of the routed database by the worst hold path
through its first cell, at the corner where that path has the least slack
(``make hold-report``, scripts/reports/hold_cells.tcl):

=============== ====== =====
Path            Chains Cells
=============== ====== =====
lane to top        932 2,597
top to top         661   935
port to top         30    41
lane to port         8    28
top to port          8    15
total            1,639 3,616
=============== ====== =====

(3,616 cells carry the hold repair's names, 3,578 of them HB cells.)

Cause
-----

Without hold repair, the top placed on that lane had 1,766 failing hold ends
from the lanes at SS (worst -93.9 ps, ``cross_out`` into ``crossing[193]``)
and 21 from its ports. On that path the lane's register saw the clock at
116.6 ps at its pin plus the lane's own tree, and the top's register at
501.4 ps::

    116.6 ^ u_lane3/core_clk (trg_lane)
    421.1 v u_lane3/cross_out[1] (trg_lane)
    ...
    118.5 ^ clkbuf_leaf_1_core_clk/Y (BUFx6f_ASAP7_75t_L)
    159.2 ^ _08084_/Y (OA222x2_ASAP7_75t_SL)
    ...
    501.4 ^ crossing[193]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
    -93.9   slack (VIOLATED)

Two things put the top's registers late:

* The top's test clock mux was an OA222 with core_clk on two pins. Its arcs
  gave 42 ps early and 78 ps late at SS, and a path from a lane takes the
  early launch against the late capture.
* The tree builder balances the lanes' clock pins against the mux input,
  and the lanes' trees are shorter than the mux and the six levels below it.

The rest of the cells came from the repair itself. The router's hold repair
also pads ends that already meet the margin. At global route it put 1,395
cells on 128 failing ends, and in one trial 3,465 cells on 325.

Fix
---

* The test clock mux is now an AO22 with each clock on one pin
  (runs/rx_clock_mux.rst). The top's tree below it is no longer late against
  the lanes: the hierarchy's core_clk skew fell from 82.4 ps to 43.8 ps.
* Hold repair at the top takes only the ends that miss its margin, and the
  margin is 12 ps instead of 5 ps, which keeps the fast-corner hold slack
  where it was.
* On the routed top, a recovery stage (``flow/eco.tcl``) takes out the hold
  cells that the extracted wires no longer need. Each chain gives up the
  cells that its worst end can spare at both corners, less the margin and a
  guard of 5 ps, and each end keeps an account of the delay taken out ahead
  of it. The joined nets are routed again before the routed repair.
* In the flow's own constraints, which name no mode, the ring and scan ports
  take their minimum delay 10 ps early. The router's timer read the budget
  reference of ``ring_in[3]`` in shift at FF 7.6 ps more kindly than sign-off
  (+16.8 ps against +9.2 ps). Ports on core_clk budgets keep theirs, since
  hold cells on ``hist_ready`` cost its setup slack.

Trials
------

Each trial ran the top from placement to GDS and sign-off's ``--only
slack,clocks,electrical``, in trial build folders. A to F used the lane of
the flow of commit a9003a7, rebuilt with the same hold settings in B and with
the AO22 mux from C on. G and H used the lane with the receive band of
runs/rx_capture_band.rst.

===== ====================================================== ===== ========= ========= =========================
Trial Change                                                 HB    Setup SS  Hold FF   Note
===== ====================================================== ===== ========= ========= =========================
A     none (flow of commit a9003a7)                          3,578 +62.4 ps  +11.6 ps
B     ends that miss only, margin 5, top mux fed at the pin  1,348 +36.6 ps  +6.3 ps   hold cells on hist_ready
C     B with the AO22 mux and the recovery                   759   +81.5 ps  +0.4 ps   ring hop in shift
D     C, only the core mux at the pin, margin 12             1,045 +68.4 ps  +9.3 ps   ring_in in shift
E     D, margin 15                                           1,787 +75.6 ps  +9.2 ps   ring_in in shift
F     D, every port minimum 10 ps early in the flow          1,096 +31.9 ps  +10.4 ps  rejected, hist_ready
G     D on the new lane, slow ports only 10 ps early         631   +115.1 ps +3.5 ps   hierarchy skew 166 ps
H     G without the mux at the pin                           1,436 +87.3 ps  +11.3 ps  kept
===== ====================================================== ===== ========= ========= =========================

Feeding the top's core mux from a buffer at the clock pin, ahead of the
tree, took the top's registers some 100 ps earlier and fixed most lane paths
with the OA222 mux. With the AO22 mux it overshot: the top's registers came
140 ps ahead of the lanes' and flat timing measured 166.4 ps of hierarchy
skew against the specification's 100 ps, so it was taken out (trial H).

Figures of trial H, flat timing of the routed hierarchy: setup +68.2 ps at
SS, hold +7.7 ps at FF, hierarchy skew 43.8 ps and insertion 454.3 ps. Its
hold cells by path:

=============== ====== =====
Path            Chains Cells
=============== ====== =====
lane to top        850 1,216
top to top         137   157
top to SRAM         65    65
top to port         25    29
port to top         16    27
port to lane         1     1
total            1,094 1,495
=============== ====== =====

The recovery found 317 hold cells that the routed top no longer needed. The
three HB3 cells on ``scan_out[9]`` of the old top are not made any more: the
top of trial H has no hold cell on a scan output.

Not done: a deeper common trunk or a per-group latency target for the lanes'
pins was not tried, and the lane-to-top class still holds 1,216 cells. The
hold slack at FF is 0.3 ps under that of commit a9003a7 in trial H; the
closing run gives the final figure.
