Layout of release 1.3
=====================

Release 1.3 lays both levels out anew from the clock-gated RTL at 909 ps, in the outline, pins, pin
order and SRAM placement of 1.2, and then runs the spare-cell stages of 1.1 and the closing repair
of 1.2 on the routed databases. These trial builds, each from the flow of its commit in a build
folder of its own, decided the flow. Figures are the flow's own timing at 909 ps unless a line names
sign-off.

Pins of 1.2
-----------

The first build, before commit 8674ce5, placed the north pins of both
levels with the flow's pin placer, which follows the netlist. 306 of the lane's 456 pins and 176 of
the top's 706 moved against 1.2. With the lane's pins off the top's wires, the top's detailed route
stopped with 22,940 markers (11,500 shorts on M6). The floorplans now read the north pins from
committed references of the routed 1.2 DEFs (signoff/frozen/, written by
scripts/frozen_reference.py, which the frozen check reads too). The top then routed with no marker,
and the frozen check of the lane passed against 1.2 in the trial sign-off of commit 340c852.

Scan output of chain 0
----------------------

With the lane's own constraints alone, the top's global route refused detailed routing on hold at
FF: -18.9 ps on ``scan_out[4]`` and -16.7 to -18.5 ps on the other lanes' chain-0 outputs, whose
hold cells the func budget on rx_clk (500 ps from the top's pin) could not afford at 909 ps. The
lane's flow now reads its constraints with the flow-only guards of 1.1 and 1.2 from the start
(constraints/trg_lane_speed.sdc), which hold ``scan_out[0]`` to the top's need.

That guard then failed the lane by -31.6 ps: chain 0 ended on a FIFO entry, which at that time sat
behind a clock gate with about 85 ps more insertion::

    u_fifo.g_entry[0].u_entry_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)   161.2
    u_fifo.entry[0][6]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)            247.6
    scan_out[0] (out)                                               370.6   required 339.0

The stitcher no longer ends a chain on a flop behind a clock gate, and the lane then met the guard.

Receive port skew
-----------------

The trial sign-off of commit 340c852 passed every lane check but one at both grades::

    fail port_skew/func/SS/rx_clk: 0.072031 ns (at most 0.05), u_capture.cap_forced$_DFF_P_/CLK at 0.09472, mean 0.1667

The FIFO entries, 520 of the lane's 656 rx_clk registers, were behind their write-select gates and
arrived about 80 ps after the capture band, which moved the mean rx_clk arrival away from the
band's port registers. The entries went back to the free clock (commit 6bde20e), which costs about
0.5 mW of the prediction.

Lane route entry
----------------

With the entries on the free clock, the lane's global route kept one gcell edge one track over
(horizontal, capacity 16, at 13.7, 149.3 um, west of the matcher) after its last incremental pass,
and the flow refused detailed routing. The lane now enters detailed routing with one such edge, as
the top does with six. Detailed routing cleared it with no marker, and the lane read +21.1 ps of
setup at SS and +5.7 ps of hold at FF before the closing repair (trial build of commit be709c3).

Top mutants
-----------

The top's control mutants came to 12 of 20 in every run of the clock-gated RTL before window_probes_dqs2, against 14 in 1.2
and the bar of 14. Six survivors are those of 1.2 that Thimbleberry-TRG test plan shows invisible at
the interface. In 1.2 two drawn mutants were replaced: the settings gate's ``config_load`` held at 1
was set aside by the command's proof that its difference reaches no output (8.3 s), and a ring-node
mutant was proved equivalent. On the clock-gated top the same proof of the settings-gate mutant did
not finish within its CPU limit of 77 s, and no proof decided anything. Three attempts did not
recover the two mutants:

* a case with lane 2 as DQS (window_edges_dqs2), aimed at the new survivor in lane 2's matcher
  (``s6_open[6]`` inverted), which it does not reach;
* assertions at each clock gate in the RTL, which the sign-off bench runs, but which the command
  leaves out of its mutant models;
* a gate checker bound to each lane, which the sign-off bench may not hold, since a bench may not
  reach inside the design (it runs in ``make check-gating-trace`` instead).

``patience = 3`` in the top's common configuration left the proof limits unchanged, and so did
``patience = 4`` in trg_top.toml itself (a mutants-only run: 20 s and 78 s of CPU as before). A
fourth attempt, the case window_probes_dqs2, catches ``s6_open[6]`` and, in the lane, bit 3 of
sample 7 in a mask slice: the release run of commit 3e3cf24 reads 13 of 20 at the top and 30 of 30
over the lane's whole draw. The row stands in signoff/pending at 13 of 20.

Runs
----

============================================ ================ ========== ========== ========= ========= =================
Build                                        Stage            Lane setup Lane hold  Top setup Top hold  Outcome
============================================ ================ ========== ========== ========= ========= =================
first, pins by the placer                    base 6_final     +25.4      +6.6       --        --        top route stopped
lane guard, pins of 1.2                      lane 5_grt       -31.6      --         --        --        route refused
chain ends off the gates (commit 340c852)    closing repair   +40.0      +5.6       +27.0     +12.1     port skew failed
entries on the free clock, one edge allowed  base 6_final     +21.1      +5.7       --        --        lane routed clean
============================================ ================ ========== ========== ========= ========= =================

Setup is at SS and hold at FF, in picoseconds, at 909 ps. The release run rebuilt the last of these.
