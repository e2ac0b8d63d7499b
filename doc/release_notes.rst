Thimbleberry-TRG release notes
==============================

Release 1.5
-----------

Release 1.5 mends the alignment start of 1.4 and holds the project's own checks to their targets
again. The lane's RTL, layout and views are those of 1.4, and the top is laid out anew from its RTL
by the same flow. The figures are those of the whole ``make signoff`` run on a clean clone of commit
56f23c1 (runs/release_1_5.rst).

Changes
~~~~~~~

* The align control starts every lane in READY while no lane reports status_run, once all four
  lanes report align_ready or one has reported it for three cycles. ``TRIG_CFG.lane_en`` takes no
  part. After a core reset and the deserializers' common restart the lanes run at once, and the
  host's later apply finds them running. In 1.4 they waited in READY for an enable, and the start
  that the apply brought found each past its deskew, so every lane set align_error and no trigger
  came (runs/align_start_1_5.rst, design review RUN-7 and R8-1 to R8-5).
* Cases bring_up and dead_lane in the extra benches of both levels. Both fail on the 1.4 RTL.
* The delivered SDC must give sign-off's slack within 1 ps on sign-off's own extraction, with the
  delivered reference pins as with sign-off's. The delivered SPEF is extracted by the open
  extraction that sign-off's timing reads, from the final DEF (tools/README.rst).
* ``make check-abutted`` reads the top's sign-off report at both grades and fails unless the items
  of the two 'tool:' rows are exactly the 524 receive nets and the 520 receive inputs.
* The four-state run programs the lanes, takes a trigger and a whole readout, and runs on the RTL and
  on the synthesized and routed netlists.
* Interface and specification: the alignment start, the integration rules after a core reset and
  for a faulty deserializer, and the corrected latency range of 21 to 25 cycles.
* Release 1.4 stays buildable at commit ecc2077.

Figures
~~~~~~~

====================================== ==================== ==================== ==================== ====================
Figure                                 1.5 at 1.0 GHz       1.5 at 1.1 GHz       1.4 at 1.0 GHz       1.4 at 1.1 GHz
====================================== ==================== ==================== ==================== ====================
trg_lane verdict                       SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
trg_top verdict                        OPEN, two tool items OPEN, two tool items OPEN, two tool items OPEN, two tool items
Top cells synthesized, routed          6,139, 10,225        the same             6,154, 10,378        the same
Top's own cell area, routed            1,468.8 um2          the same             1,460.0 um2          the same
Power at TT, top (SRAMs at 4 mW)       92.66 mW             100.68 mW            92.62 mW             100.63 mW
Setup slack at SS, lane and top        +48.8, +116.1 ps     +34.4, +25.1 ps      +48.8, +106.1 ps     +34.4, +15.1 ps
Hold slack at FF, lane and top         +5.9, +11.8 ps       +5.9, +11.8 ps       +5.9, +11.6 ps       +5.9, +11.6 ps
Flat timing, setup SS and hold FF      +87.8, +7.2 ps       +25.1, +7.2 ps       +97.0, +7.2 ps       +16.7, +7.2 ps
core_clk skew, insertion, hierarchy    52.9, 458.9 ps       the same             46.5, 437.7 ps       the same
IR drop at the assumed bumps, top      0.80%                0.88%                0.80%                0.87%
IR drop, bump grid moved, worst        0.815%               0.895%               0.812%               0.891%
SLVT share, top                        7.4%                 the same cells       6.3%                 the same cells
Mutants top, all and control           93.3%, 70%           the same             93.3%, 70%           the same
Chip MTBF at SS                        1e54.3 years         1e47.3 years         1e56.6 years         1e49.5 years
====================================== ==================== ==================== ==================== ====================

The lane's figures equal those of 1.4 in every row of the 1.4 table below.

Costs and open items:

* The lane's mutants stay at 29 of 30 over all modules, with the equivalent survivor of 1.4.
* The top's control mutants are caught at 70.0%, exactly their bar.
* A deserializer that raises rx_valid more than two cycles before the others takes the run alone
  (test plan, Weaknesses found).
* Flat setup at SS at 1.0 GHz falls from +97.0 to +87.8 ps and core_clk skew rises to 52.9 ps with
  the new top layout. The chip's synchronizer MTBF at SS falls from 1e56.6 to 1e54.3 years at
  1.0 GHz and from 1e49.5 to 1e47.3 years at 1.1 GHz, because the top's core reset release has about
  30 ps less resolution time (runs/mtbf.rst, computed on the build of the release run).

Release 1.4
-----------

Release 1.4 recovers lane area on the function, ports, register map, pin order and clock gating of
1.3, lays both levels out in smaller outlines derived from their synthesized cells, and is signed off
at both grades. The figures are those of the whole ``make signoff`` run on a clean clone of commit
a850fdd, which took 84 minutes and exited 0 (runs/release_1_4.rst).

Changes
~~~~~~~

* The four mask slices share one copy of the strobe edges, word flags, carried edge distance and
  settings, held in the mask tester (666 registers fewer). The preamble matcher takes the gaps and
  UI counts in one stage, the history prefix in one and a quarter's four window steps in one, and
  reads the window state straight from the quarter tables (1,113 registers fewer). Each stage reads
  its setting in the cycle of 1.3 (review R7-1). The lane synthesizes to 32,593 cells and 6,467
  registers (1.3: 37,636 and 8,246). Where the area went and what was considered is in
  runs/area_1_3.rst.
* Every port of both levels equals 1.3 in every cycle of the 25 bench cases (``make
  check-release-trace``), and the matcher equals that of 1.3 under setting changes at applies
  (``make check-matcher-compare``). The equivalence checker proves every lane output but
  burst_window and mask_hit equal to the 1.3 RTL, and leaves those two open
  (runs/rtl_equivalence_1_3.rst).
* The floorplans derive both outlines from the synthesized cells: the lane at 54% and an aspect of
  2.5, 62.640 x 154.980 um (1.3: 68.148 x 169.020 um), and the top from the lanes, the channels and
  its own cells at 52% of its rows, 287.280 x 208.440 um (1.3: 309.312 x 221.940 um). The north pins
  of both levels keep the order of 1.3 at their scaled positions, and sign-off holds both levels to
  that order and to the new die areas. The lane's M6 straps stand only where their vias land on the
  M5 straps (review R7-2). The assumed bumps follow the smaller top.
* The clock tree stage orders each scan chain again by the leaf nets of the trees, between the
  chain's fixed points, so that neighbours in a chain mostly share a leaf (specification section
  Scan). The lane's hold cells fall from 3,226 to 1,439. The stitch no longer puts a synchronizer's
  first stage ahead of a lockup latch (specification section Lockup latches).
* The delivered SDC of each mode is written on the delivered SPEF, and the read-back of the hand-off
  views times the layout a third time, with sign-off's reference pins in a copy of the delivered
  constraints (integration notes, Read-back of the hand-off views). It passes at both grades.
* Five cases in both extra benches for the survivors of the new mutant draw, and a lane bench that
  raises scan_en on an idle lane for the shadow bank's hold branch (Thimbleberry-TRG test plan,
  Mutants of release 1.4 and Coverage of release 1.4). The top's control mutants pass their bar,
  and their pending row is gone.
* Release 1.3 stays buildable at commit 720874e (``git checkout 720874e``, then ``make signoff``).

Figures
~~~~~~~

====================================== ==================== ==================== ==================== ====================
Figure                                 1.4 at 1.0 GHz       1.4 at 1.1 GHz       1.3 at 1.0 GHz       1.3 at 1.1 GHz
====================================== ==================== ==================== ==================== ====================
trg_lane verdict                       SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
trg_top verdict                        OPEN, two tool items OPEN, two tool items OPEN, two tool items OPEN, two tool items
                                                                                 and top mutants      and top mutants
Lane cells synthesized, routed         32,593, 35,942       the same             37,636, 42,662       the same
Lane cell area, routed                 5,470.6 um2          the same             6,574.0 um2          the same
Lane and top die                       62.640 x 154.980,    the same             68.148 x 169.020,    the same
                                       287.280 x 208.440 um                      309.312 x 221.940 um
Top's own cell area, routed            1,460.0 um2          the same             1,390.7 um2          the same
Power at TT, lane                      9.89 mW              10.58 mW             11.29 mW             12.06 mW
Power at TT, top (SRAMs at 4 mW)       92.62 mW             100.63 mW            98.11 mW             106.40 mW
Leakage at TT, lane and top            0.055, 1.567 mW      0.055, 1.567 mW      0.060, 1.564 mW      0.060, 1.564 mW
Setup slack at SS, lane and top        +48.8, +106.1 ps     +34.4, +15.1 ps      +48.3, +136.4 ps     +38.6, +45.4 ps
Hold slack at FF, lane and top         +5.9, +11.6 ps       +5.9, +11.6 ps       +7.2, +9.1 ps        +7.2, +9.1 ps
Flat timing, setup SS and hold FF      +97.0, +7.2 ps       +16.7, +7.2 ps       +95.6, +7.4 ps       +30.0, +7.4 ps
core_clk skew, insertion, hierarchy    46.5, 437.7 ps       the same             80.0, 446.3 ps       the same
Receive spread and skew at SS          3.0, 3.3 ps          3.0, 3.3 ps          3.1, 4.6 ps          3.1, 4.6 ps
IR drop at the assumed bumps, lane     0.25%                0.28%                0.22%                0.25%
IR drop at the assumed bumps, top      0.80%                0.87%                0.71%                0.78%
IR drop, bump grid moved, worst        0.812%               0.891%               0.857%               0.942%
SLVT share, lane and top               1.9%, 6.3%           the same cells       1.0%, 4.3%           the same cells
Mutants lane, all and control          96.7%, 90%           the same             100%, 90%            the same
Mutants top, all and control           93.3%, 70%           the same             93.3%, 65%           the same
Coverage lane, top (lines, branches)   100/100, 99.8/99.1   the same             100/99.7, 99.8/99.1  the same
Chip MTBF at SS                        1e56.6 years         1e49.5 years         1e54 years           1e47 years
====================================== ==================== ==================== ==================== ====================

Costs and open items:

* The lane's mutants over all modules come to 29 of 30 (1.3: 30 of 30). The survivor is an
  equivalent saturation compare in the matcher. The sign-off command's proof did not decide it, and
  two runs of the equivalence checker ended inconclusive, so the rate stays under 1.3's.
* Setup at 1.1 GHz at the top falls from +45.4 to +15.1 ps and the flat figure from +30.0 to +16.7
  ps, both above the aim of +10 ps. The top's worst path from hist_ready carries a hold cell that
  the flow added against its own reference pin (runs/layout_1_4.rst). Hold at FF in the lane falls
  from +7.2 to +5.9 ps, in shift mode.
* The top's own cells grow by 5.0%, mostly repair buffers, and its drop and SLVT share rise.
* burst_window and mask_hit are not proved equal to 1.3 by the equivalence checker; the port
  traces and the matcher comparison stand for them.

Release 1.3
-----------

Release 1.3 cuts the power of the lane by clock gating its datapath registers, with the function,
registers, ports, outline, pins, pin order and SRAM placement of 1.2, as a new layout from RTL at
909 ps signed off at both grades. The figures are those of the whole ``make signoff`` run on a
clean clone of commit 3e3cf24, which took 82 minutes and exited 0 (runs/release_1_3.rst).

Changes
~~~~~~~

* Clock gates behind trg_clock_gate on the word delay line, the crossing finder, the preamble
  matcher and the mask slices (datapath_busy: a valid word or its 14-cycle tail in the pipeline, or
  reset), on the alignment delay and on the FIFO data register (a valid word), 5,295 of the lane's
  7,529 registers (Thimbleberry-TRG specification, section Clock gating). The FIFO entries keep the
  free clock, since gated they broke sign-off's port-register skew on rx_clk.
* Every port of both levels equals 1.2 in every cycle of the 12 bench cases (``make
  check-gating-trace``); a gate checker and assertions in the RTL fail a gate held open. The top's
  own logic is proved equal to 1.2 by the equivalence checker; the lane is not proved
  (runs/rtl_equivalence_1_2.rst).
* The flow lays both levels out from synthesis at 909 ps, reads the north pins of 1.2 from
  committed references of its routed DEFs, reads the lane's flow guards from the start, ends no scan
  chain behind a clock gate, then runs the spare cells of 1.1 and the closing repair of 1.2
  (runs/layout_1_3.rst). The 1.1 patch is part of rtl/. The frozen check holds outline, pins and
  pin order of both levels and the macro placement of the top to 1.2.
* The SRAM model of the power check now totals the specification's 4 mW (4.4 mW at 1.1 GHz) per
  SRAM, so 1.2's top reads 114.05 and 124.87 mW (runs/power_1_2.rst).
* Synchronizer MTBF at both grades (specification, section Synchronizer MTBF).
* The case window_probes_dqs2 (Thimbleberry-TRG test plan, Mutants of release 1.3) in the extra
  benches of both levels.
* Release 1.2 stays buildable at commit 0e4c5ce (``git checkout 0e4c5ce``, then ``make signoff``).

Figures
~~~~~~~

====================================== ==================== ==================== ==================== ====================
Figure                                 1.3 at 1.0 GHz       1.3 at 1.1 GHz       1.2 at 1.0 GHz       1.2 at 1.1 GHz
====================================== ==================== ==================== ==================== ====================
trg_lane verdict                       SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
trg_top verdict                        OPEN, two tool items OPEN, two tool items OPEN, two tool items OPEN, two tool items
                                       and top mutants      and top mutants
Power at TT, lane                      11.29 mW             12.06 mW             15.27 mW             16.66 mW
Power at TT, top (SRAMs at 4 mW)       98.11 mW             106.40 mW            114.05 mW            124.87 mW
Lane flops, clock tree                 6.94, 2.50 mW        7.42, 2.68 mW        10.06, 3.33 mW       11.02, 3.67 mW
Leakage at TT, lane and top            0.060, 1.564 mW      0.060, 1.564 mW      0.059, 1.563 mW      0.059, 1.563 mW
Setup slack at SS, lane and top        +48.3, +136.4 ps     +38.6, +45.4 ps      +57.6, +114.6 ps     +31.5, +23.6 ps
Hold slack at FF, lane and top         +7.2, +9.1 ps        +7.2, +9.1 ps        +7.3, +11.3 ps       +7.3, +11.3 ps
Flat timing, setup SS and hold FF      +95.6, +7.4 ps       +30.0, +7.4 ps       +115.8, +7.4 ps      +24.8, +7.4 ps
core_clk skew, insertion, hierarchy    80.0, 446.3 ps       the same             51.2, 417.6 ps       the same
Receive spread and skew at SS          3.1, 4.6 ps          3.1, 4.6 ps          3.4, 4.0 ps          3.4, 4.0 ps
IR drop at the assumed bumps, top      0.71%                0.78%                0.72%                0.79%
IR drop, bump grid moved, worst        0.857%               0.942%               0.867%               0.953%
SLVT share, lane and top               1.0%, 4.3%           the same cells       1.0%, 3.0%           the same cells
Mutants lane, all and control          100%, 90%            the same             100%, 95%            the same
Mutants top, all and control           93.3%, 65%           the same             93.3%, 70%           the same
Coverage lane, top (lines, branches)   100/99.7, 99.8/99.1  the same             100/99.7, 99.8/99.1  the same
Chip MTBF at SS                        1e54 years           1e47 years           not worked out       not worked out
====================================== ==================== ==================== ==================== ====================

The 1.2 power and drop figures are those with the corrected SRAM model (runs/power_1_2.rst). The
lane saves 3.97 mW (26%) at 1.0 GHz and 4.60 mW (28%) at 1.1 GHz, against the aim of 25%; the top
falls by 15.94 and 18.47 mW, at least four times the lane's saving at each grade.

Costs and open items:

* The top's control mutants come to 13 of 20 against the bar of 14 and 1.2's 14, open in
  signoff/pending (Thimbleberry-TRG test plan, Mutants of release 1.3). The lane's control mutants
  are 18 of 20 against 1.2's 19: above the bar of 14, below 1.2's rate. Both lane survivors are
  clock-gate enables that change only power, which the command's proofs did not decide.
* The core_clk skew over the hierarchy at SS is 80.0 ps of the 100 ps budget (51.2 ps in 1.2).
* The lane is not proved equal to 1.2 by the equivalence checker; the port traces stand for it.

Release 1.2
-----------

Release 1.2 adds a 1.1 GHz speed grade for DDR5-8800 on the layout of 1.1: core_clk and rx_clk0 to
rx_clk3 at 909 ps, with the function, registers, outline, pins and pin order of 1.1. One layout is
signed off at both grades, so one GDS serves both parts. The grade's figures and their derivation
are in Thimbleberry-TRG specification, section 1.1 GHz grade. Its figures are those of the whole
``make signoff`` run on a clean clone of commit 627b8a3 (runs/release_1_2.rst, runs/signoff.csv).

Changes
~~~~~~~

* The constraints take the grade from ``CLOCK_PERIOD`` (1000 ps by default, 909 ps). The core and
  rx clock periods, the lane's core_clk port budgets (300 ps inside the lane at either grade) and
  the bounds of the resets and crossings follow it. The setup uncertainty stays at 30 ps, the
  interface and clock budgets stay absolute. With the default the 1.0 base rebuilds bit-identical.
* Timed at 909 ps with no change, the 1.1 layouts failed setup on 15 lane ends, 2 top ends and 63
  flat ends, the worst by 21.0 ps, every class by cell choice (runs/grade_1g1_start.rst). The worst
  flat path of 1.1, which cost 5.7 ps against 1.0, is the cone of the 1.1 align patch.
* A timing ECO on the routed 1.1 databases (``make speed``, speed/speed.mk): one routed repair at
  909 ps per level with threshold swaps to SLVT, sizing and buffering, then hold at both corners in
  the merged mode, so that the shift hops are repaired as well (runs/speed_eco.rst). Port buffers on
  ports that miss take the SLVT cell of their size. The lane's stages also hold ``scan_out[0]`` to
  the top's need from the rx_clk pin. No RTL change: 1.2 keeps the RTL of 1.1.
* Against 1.1 the lane added 79 cells (hold buffers), swapped 104 to SLVT and resized 21, and the
  top added 1, swapped 9 and resized 4. The outline, pins, pin order, logic of both levels (sign-off
  frozen against 1.1), the lane abstract (``make check-speed-abstract``) and the spare cells are
  those of 1.1, and both routed netlists are proved equal to the 1.1 RTL.
* Sign-off configurations for the 1.1 GHz grade (signoff/trg_lane_1g1.toml,
  signoff/trg_top_1g1.toml) share with those of 1.0 GHz one common file per level. The 1.1 GHz
  power runs the workload at 909 ps and counts each SRAM at 4.4 mW.
* ``GRADE=1g1`` writes the hand-off views, flat timing, the capture table
  (doc/capture_table_1g1.rst) and the read-back of the 1.1 GHz grade into folders of their own.
  ``make signoff`` runs both grades, with the drop at the four bump positions at 1.1 GHz.

Figures
~~~~~~~

====================================== ==================== ==================== ====================
Figure                                 1.2 at 1.0 GHz       1.2 at 1.1 GHz       1.1 at 1.0 GHz
====================================== ==================== ==================== ====================
trg_lane verdict                       SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
trg_top verdict                        OPEN, two tool items OPEN, two tool items OPEN, two tool items
Setup slack at SS, lane and top        +57.6, +114.6 ps     +31.5, +23.6 ps      +80.2, +89.7 ps
Hold slack at FF, lane and top         +7.3, +11.3 ps       +7.3, +11.3 ps       +7.3, +11.3 ps
Flat timing, setup SS and hold FF      +115.8, +7.4 ps      +24.8, +7.4 ps       +72.3, +7.4 ps
Receive spread and skew at SS          3.4, 4.0 ps          3.4, 4.0 ps          3.4, 4.0 ps
core_clk skew and insertion, hierarchy 51.2, 417.6 ps       51.2, 417.6 ps       50.8, 417.5 ps
Static IR drop, lane and top           0.23%, 1.17%         0.25%, 1.28%         0.23%, 1.17%
Power at TT, lane and top              15.3, 148.0 mW       16.7, 162.0 mW       15.3, 147.9 mW
Leakage at TT, lane and top            0.059, 1.563 mW      0.059, 1.563 mW      0.057, 1.562 mW
SLVT share, lane and top               1.0%, 3.0%           1.0%, 3.0%           0.7%, 2.9%
Mutants, lane and top (all)            100%, 93.3%          100%, 93.3%          100%, 93.3%
====================================== ==================== ==================== ====================

The 1.1 layouts at 1.1 GHz, before the ECO, read -8.4 ps of setup in the lane, -21.0 ps in the top
and -18.7 ps in flat timing (the flow's timing, runs/grade_1g1_start.rst).

Costs against 1.1:

* The lane's setup at 1.0 GHz falls from +80.2 ps to +57.6 ps. Its worst end is now the
  ``strobe_in[53]`` input, whose budget follows the period, so it keeps the same slack at both
  grades. The ECO's hold pass padded 79 ends that its threshold swaps had brought under the 5 ps
  margin, and one of its cells (32.5 ps) lies on that path. The lane's goal at 1.0 GHz is therefore
  the grades' +10 ps aim, not the 1.1 rule of at most 5 ps lost.
* 110 more SLVT cells in the lane and 10 in the top. Leakage at TT rises from 0.057 to 0.059 mW in
  the lane and stays at 1.56 mW in the top.
* At 1.1 GHz the top's drop with the bump grid moved north by half a pitch is 1.552% on VSS, 0.048%
  under the top's 1.6% share (Thimbleberry-TRG integration notes, section Power feed).

Release 1.1
-----------

Release 1.1 fixes the alignment of a lane that is not enabled and places
spare cells for later fixes. It is made as an ECO on the routed databases of
release 1.0, which ``make`` rebuilds from the unchanged RTL, constraints and
flow of commit 5fa9f03 and holds to the record of their hashes
(eco/base_1.0.txt). The outline, the pins and the lane's abstract are those of
1.0. Its figures are those of the whole ``make signoff`` run on a clean clone
of commit 1e866a0 (runs/release_1_1.rst, runs/signoff.csv).

Changes
~~~~~~~

* A lane that is not enabled now joins the run when it reaches READY within
  the deskew window. The top's align control waits for such lanes until all
  four lanes report ``align_ready`` or one lane has reported it for three
  cycles (Thimbleberry-TRG interface, section Alignment). In 1.0 such a lane
  one or two rx phases late set ``align_error`` and recorded zeros. The run
  ``late_lanes`` fails on the 1.0 RTL at its first ``STATE`` read and passes on
  1.1 (runs/late_lanes.rst). With all four lanes enabled the behaviour is that
  of 1.0. A lane that is not enabled and never reaches READY delays the start
  by up to 2 cycles, which the deskew absorbs: the worst trigger latency stays
  within 26 cycles. Copies of ``late_lanes`` and ``late_ready`` with the
  latency figure switched on gave 24 cycles, and the workload gives 23
  (runs/late_lanes.rst).
* An apply cut by a ring reset takes effect once the ring master has raised
  its request, and not before. The RTL did so in 1.0 already, and the
  interface now says so. The run ``apply_cut`` tells the two outcomes apart.
* The RTL change is eco/align_start.patch, applied by ``make eco-src`` to a
  copy of rtl/. rtl/ stays the 1.0 design.
* The top's patch adds 9 flops and 23 gates in place of 1 flop and 5 gates,
  found by comparing the register cones of the 1.0 and 1.1 synthesis, placed
  by their pins with no 1.0 cell moved, stitched into the chains (now
  515/516/515/515) and proved equal to the 1.1 RTL (runs/eco_patch.rst).
* Spare cells at both levels: 40 clusters of 17 cells in the lane and 16 in
  the top, inputs tied low, outputs open, out of the scan chains. A
  metal-only mode maps a gate-level change onto them and refuses one that
  needs a new cell or changes the base layers (runs/spare_cells.rst).
* The lane's ECO constraints take the minimum delays of its slow ports 10 ps
  early, as the top's flow constraints do, and the routed repair pads the ring
  inputs for sign-off's reading: hold at FF rises from +0.8 ps to +7.3 ps in
  shift (runs/eco_route.rst).
* The routed pictures are from the 1.1 build, with a picture of the lane's
  ECO and spare cells (runs/img/trg_lane_eco_cells.png).
* Generated documents name their inputs by their path in the checkout and in
  build/, and list the files that differed from their commit.

Figures of the release run against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ======================== ========================
Figure                                  Release 1.1              Release 1.0
======================================= ======================== ========================
trg_lane verdict                        SIGNOFF PASS             SIGNOFF PASS
trg_top verdict                         OPEN, two tool items     OPEN, two tool items
Setup slack at SS, lane and top         +80.2 ps, +89.7 ps       +80.1 ps, +89.1 ps
Hold slack at FF, lane and top          +7.3 ps, +11.3 ps        +0.8 ps, +11.3 ps
Flat timing, setup SS and hold FF       +72.3 ps, +7.4 ps        +78.0 ps, +7.4 ps
core_clk skew and insertion, hierarchy  50.8 ps, 417.5 ps        49.1 ps, 416.0 ps
Receive spread at SS, worst lane        3.4 ps                   3.4 ps
Static IR drop, lane and top            0.23%, 1.17%             0.23%, 1.17%
Power at TT, lane and top               15.3 mW, 147.9 mW        15.2 mW, 147.6 mW
Mutants, lane (all, control)            100%, 95%                100%, 95%
Mutants, top (all, control)             93.3%, 70%               93.3%, 70%
Utilization, lane and top               57.8%, 64.0%             56.9%, 62.3%
Top scan chains                         515 to 516 flops         513 to 514 flops
Cells added, removed, resized, moved    lane 975, 0, 21, 0;
                                        top 316, 6, 1, 2
Nets rerouted                           lane 752, top 1,859
======================================= ======================== ========================

The cells and nets are those of sign-off's frozen check against the rebuilt
1.0 databases. The ECO's own route stage rerouted 79 changed nets in the lane
and 98 in the top, and its repair 628 and 27 more. The rest are nets that the
detailed router touched around them. The outline, pins, pin order and, at the
lane, the logic are unchanged, and ``make check-eco-abstract`` finds the
lane's abstract unchanged (size, 456 pins, 891 obstruction shapes). Both
routed netlists and the patched one are proved equal to their RTL. The flat
setup slack is 5.7 ps below 1.0's with both levels alone within 0.6 ps of
theirs; its worst path was not examined.

Open items
~~~~~~~~~~

* ``trg_top`` stays OPEN on the two 'tool:' items of release 1.0, tried again
  with sign-off 1.6d in this run: the abutted receive nets read as unrouted
  (``parasitics``) and the abutted receive inputs read as unbuffered
  (``electrical:port_buffers``). ``make check-abutted`` stands in and passes.
* The trial change of the metal-only mode is not released and was run on the
  lane only. The mode writes a level's own GDS and does not merge the top.
* The ECO reroutes a changed net in full, so a clock leaf net that gains a
  spare flop loses its old wire. No spare flop is used yet.
* The runs place a lane two phases late by words, which breaks the
  integration rule, because one rx phase is at most one cycle late.


Release 1.0
-----------

Release 1.0 is the DDR5 read-preamble and eye-mask trigger with four hardened
lane partitions (``trg_lane``) under the top (``trg_top``), in ASAP7 at
1.0 GHz, routed to GDS at both levels. Its figures are those of the whole
``make signoff`` run on a clean clone of commit 7ad5c56 (runs/signoff.csv,
runs/release_run.rst).

Contents
~~~~~~~~

* RTL of both levels (rtl/), frozen at commit a169ed0 with two later changes:
  the test clock mux as one AO22 with each clock on one pin (review finding
  R3-4) and the ring node's core side held off while the ring reset pin is
  low (run finding RUN-3).
* The self-checking testbench, the reference model and the generator of its
  sixteen runs (tb/, model/, tests/cases/).
* Constraints of both modes (constraints/), the layout flow (flow/), the
  sign-off configurations (signoff/) and the project's own checks
  (scripts/).
* The hand-off views that ``make handoff`` builds for both levels: GDS, LEF,
  Liberty at SS, TT and FF, the routed netlist, SPEF, the SDC of each mode and
  the pin order, with the per-lane capture table in the integration notes.
* The specification, the interface, the integration notes, the constraints
  notes, the test plan and the design review (doc/).

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ====================== =====================
Figure                                  trg_lane               trg_top
======================================= ====================== =====================
Verdict                                 SIGNOFF PASS           SIGNOFF OPEN (two tool items)
Setup slack at SS                       +80.1 ps               +89.1 ps
Hold slack at FF                        +0.8 ps                +11.3 ps
Static IR drop                          0.23%                  1.17%
Power at TT on the workload             15.2 mW                147.6 mW
Synthesized cells                       37,526                 6,117
Die area                                11,518 um2             68,649 um2
======================================= ====================== =====================

Flat timing of the hierarchy gives setup +78.0 ps at SS and hold +7.4 ps at
FF, core_clk skew 49.1 ps and insertion 416.0 ps, and the receive table of
doc/capture_table.rst meets its budgets in all four lanes at SS and FF (data
spread 3.4 ps at SS).

Open items
~~~~~~~~~~

* ``trg_top`` is not signed off by the sign-off command. Its run is OPEN on
  two items in signoff/pending, both marked as faults of the command: the 524
  receive nets whose top pin lies on the lane pin below it with no wire are
  read as unrouted (``parasitics``), and the 520 receive inputs that reach a
  lane pin are read as unbuffered (``electrical:port_buffers``). The lane's
  own run passes port_buffers for the same pins. ``make check-abutted``
  stands in for both and passes.
* ``signoff run --release``: on trg_lane it gave SIGNOFF PASS (27 checks). On trg_top it gave SIGNOFF FAIL (27 passed; failed parasitics and electrical, the two tool items, which a release does not let stand open).

Known limits
~~~~~~~~~~~~

* Figures that touch the SRAMs are estimates, because the SRAM has a
  typical-only timing view.
* The top's drop is analysed at the assumed bump grid and with the grid moved
  by half a pitch in x, in y and in both (worst 1.415% against 1.6%). Other
  offsets were not held: at 2 um east and 14 um north the top dropped 1.948%.
  The integration notes (Power feed) hold the chip to the four analysed
  positions.
* The lane is 39% over the requirements' estimate of 27,000 cells; the
  preamble matcher takes a third of it (runs/unit_sizes.rst).
* A lane that is not enabled and reaches READY with a later rx phase than
  the enabled lanes sets ``align_error`` and stays out of the run until the
  next restart. The model counts words and does not place a later rx phase.
* Whether an apply cut by a ring reset takes effect is open in the
  interface; the runs keep shadow and active settings equal there.
* The mutant survivors kept as equivalent are argued in the test plan; only
  one of them (``fill_count`` bit 6) is proved. Four runs stand in an extra
  bench, which the sign-off command runs in its coverage and mutants checks
  but not at a release.
* The top's flow is sensitive to changes of the lane's views: the hold cells
  and the global route overflow moved by hundreds of cells and several edges
  between trial builds (runs/top_hold.rst, runs/scan_balance.rst).
