Receive capture band held by the flow
=====================================

Flat timing of the routed build of the flow of commit a9003a7 gave a
pin-to-flop spread of 39.7 to 39.8 ps at SS in the four lanes, against the
specification's 40 ps. We traced every receive bit in the routed lane from
its pin to its capture flop. All 129 HB4xp67 delay cells stood in the bottom
row over their pins, so the cells fit there (0.378 um cells at a pin pitch
of 0.480 or 0.528 um). The 109 bits that ran pin, delay cell, flop took 103.7
to 106.9 ps at SS. The other 20 bits (rx_data[0] to [8], [11] to [15], [17],
[18], [20], [21], [24] and [28], at the west end) had a BUFx2 hold buffer
behind the delay cell and took 139.1 to 143.4 ps::

    rx_data[3]   2.316  142.8   97.8  156.8  HB4xp67_R@2.11,0.54 > BUFx2_R@1.35,1.08 > SDFHx1_L@1.62,1.08
    rx_data[93] 49.932  103.7   68.0  140.4  HB4xp67_R@49.68,0.54 > SDFHx2_L@49.03,0.81

(pin, pin x in um, late and early delay in ps, clock arrival in ps, cells
with their lower left corners). The buffers came from hold repair on the
global routes, which put in 524 buffers for 13 failing endpoints
(tools/log_excerpts.rst, Receive band hold buffers). At those flops the
leaf buffer, shared with the FIFO, was 16 ps later than at the east end, and
without its buffer the hold slack of rx_data[3] in the lane is still about
45 ps at FF. Wire length was not the cause. Nothing in the flow kept repair
off these nets, so any rebuild could move the spread past 40 ps.

The flow now places the band itself, before global placement:

* Each delay cell is fixed (FIRM) in the bottom row over its pin, and each
  capture flop over its pin in one of the four rows above, in turn. Every
  flop is SDFHx1, where repair had made 40 of them SDFHx2.
* The pin nets and the nets from delay cell to flop are kept from buffering.
  The flops are kept from resizing from the repair stage on, because a kept
  cell cannot be joined to its scan chain.
* The capture flops get five rx_clk leaf buffers of their own on a feed
  buffer beside the root. The tree stage releases the kept cells of rx_clk
  while it joins their clock pins.
* Every stage from placement on checks the band and prints its spread, and
  stops when a bit has another cell, moves more than 2 um or the spread
  passes 32 ps. ``make check-band-fault`` moves one flop 10 um and resizes
  another in the placed lane, and the check names both.

The routed lane's own log::

    receive band slow late: 129 bits, pin to flop 102.8 to 106.2 ps, spread 3.4 ps
    receive band fast late: 129 bits, pin to flop 46.4 to 47.7 ps, spread 1.4 ps
    receive band: spread 3.4 ps (limit 32), cells up to 0.54 um from their pins, 0 faults

Flat timing of the hierarchy (``make check-flat-timing``), every lane alike::

    PASS func SS u_lane0 rx_data_spread            3.4 ps, at most 40 ps
    PASS func SS u_lane0 rx_clk_skew               3.2 ps, at most 80 ps
    PASS func SS u_lane0 rx_clk_insertion        151.9 ps, at most 350 ps

Two trials on the way decided the clock side. With the capture leaves
straight on the rx_clk trunk, the band took rx_clk 46 ps before the mean of
its domain at SS, because placement had spread the FIFO 75 um north. The
sign-off clocks check passed that port skew with 46.3 ps of its 50 ps. The
feed buffer brings the band to 19 ps from the mean at SS and 29 ps at FF,
by our own measure on the routed lane. The
top's global route on the final lane then left six spine edges one track
over, two more than its entry limit. A trial with the limit at six routed
with no router marker, and the limit is now six.

========================================== ================ ================
Figure (flat timing unless named)           Flow of a9003a7  Commit 4db3929
========================================== ================ ================
rx data spread, SS and FF                  39.8, 17.2 ps    3.4, 1.4 ps
rx_clk skew at the band, SS and FF         17.1, 18.3 ps    3.2, 3.7 ps
rx_clk insertion, SS and FF                157.1, 100.3 ps  151.9, 89.4 ps
rx hold slack, SS and FF                   31.1, 45.9 ps    36.9, 57.5 ps
rx setup slack, SS                         468.2 ps         520.0 ps
hierarchy setup at SS, func                +32.1 ps         +68.2 ps
hierarchy hold at FF, func and shift       +6.9, +6.9 ps    +7.3, +6.9 ps
core_clk skew in a lane, SS and FF         12.6, 9.6 ps     12.8, 11.5 ps
core_clk insertion in a lane, SS           322.3 ps         284.9 ps
core_clk skew and insertion, hierarchy     82.4, 516.0 ps   47.8, 459.1 ps
buffers between delay cell and flop        20               0
lane flow report, setup SS and hold FF     +22.0, +6.9 ps   +60.7, +5.6 ps
top flow report, setup SS and hold FF      +19.3, +11.3 ps  +94.7, +5.7 ps
top utilization of the tapped rows         73.1%            72.2%
lane sign-off setup SS and hold FF         +37.4, +6.8 ps   +60.7, +7.5 ps
top sign-off setup SS and hold FF          +62.4, +11.6 ps  +106.8, +7.3 ps
lane sign-off rx_clk port skew, SS and FF  17.7, 19.2 ps    19.0, 28.7 ps
lane sign-off clock skew figure            29.8 ps          46.2 ps
========================================== ================ ================

The sign-off rows come from the whole runs of the flow of a9003a7 and of
commit 4db3929.

The build of commit 4db3929 also has the new test clock mux
(runs/rx_clock_mux.rst), which moved the core_clk figures.

These figures got worse, and we kept the change for the spread:

* The lane's core_clk skew rose by 0.2 ps at SS and 1.9 ps at FF.
* The top's hold at FF fell from +11.6 to +7.3 ps in sign-off, near the
  repair's 5 ps margin.
* The rx_clk port skew at FF rose from 19.2 to 28.7 ps of the sign-off's
  50 ps, and the lane's clock skew figure from 29.8 to 46.2 ps. Both come
  from the FIFO, which this placement spreads 75 um north of the band.
* The top now enters detailed routing with six edges over, where two were
  allowed.

The whole sign-off of the lane on this build passed 26 checks, DRC, LVS and
the drop analysis among them (0.24% against 0.27% before), and failed only
record, because setup at SS (+60.7 ps) now lies more than 20 ps above the
+37.4 ps in runs/signoff.csv::

    fail setup_slack_ns: 0.06069, recorded as 0.037379 (within 0.02)

The whole sign-off of the top, run against that lane report, passed 25
checks, DRC, LVS and the drop analysis (1.49%, limit 1.6%) among them. It
left parasitics and electrical open on their two listed rows as before, and
failed record the same way (setup +106.8 ps against +62.4 ps recorded) and
levels, because the lane's report says FAIL. runs/signoff.csv is renewed by
a whole run of both levels with ``SIGNOFF_FLAGS=--record``, which we did not
run, and both failures should then clear. The project's checks (scan shift of every chain, four-state
run, SLVT share, utilization, abutted receive ports, flat timing) and
``check-band-fault`` passed on this build.
