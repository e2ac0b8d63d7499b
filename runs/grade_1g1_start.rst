The 1.1 layouts at 909 ps
=========================

We timed the routed 1.1 databases of both levels, and the flat hierarchy, at the 1.1 GHz grade
with no change to the layout: ``CLOCK_PERIOD`` = 909 with the constraints of commit 3eb3ee2, on
the build of that commit (1.0 base held to its record, 1.1 ECO rebuilt), with the flow's extraction
of each level. scripts/reports/grade_paths.tcl sorts the failing ends of one session (a level with
its macros' views, or the hierarchy flat with each lane on its own netlist and parasitics) by class
and reads the worst path of each class. The flat sessions read the top's per-mode constraints
written from its routed database at 909 ps, as flat timing does. Every mode and both corners ran at
each view, twelve sessions in all.

Failing ends by class
---------------------

Only setup at SS fails. Hold at SS and FF, both modes, every view: no failing end. Shift mode: no
failing end at any view.

=================================== ============= ====== ========== =========== ===================
Class                               View          Ends   WNS (ps)   TNS (ps)    Cause
=================================== ============= ====== ========== =========== ===================
lane internal, ``u_crossing``       lane          5      -8.4       -21.8       depth, all LVT
lane internal, ``u_strobe_timer``   lane          10     -7.7       -39.8       depth, mostly LVT
lane internal, all four lanes       flat          61     -13.0      -254.9      as above
lane ports against their budgets    lane          0      +78.9 in,              
                                                         +116.4 out
top internal                        top, flat     0
top ports (``scan_out[8]``, func)   top           1      -1.1       -1.1        cell choice
top ports                           flat          1      -0.1       -0.1        cell choice
lane pin to top (``align_start``)   top           1      -21.0      -21.0       cell choice, skew
across the partition border         flat          1      -18.7      -18.7       cell choice, skew
SRAM pins                           top, flat     0
receive capture                     lane, flat    0
hold, both corners and modes        all           0
=================================== ============= ====== ========== =========== ===================

The worst paths
---------------

Lane, ``u_crossing.s1_start`` to ``u_crossing.s2_a_thr[11][7]``: 24 cells, 791 ps of cell delay
and 5 ps of wire, fanout at most 11, all LVT, 11 ps of skew. The fraction interpolation runs a
carry chain of seven FAx1 in series (35 to 50 ps each). The other four ends of the class are its
neighbours. ``u_strobe_timer`` (``strobe_word[3]`` to ``slot_pos[14]``): 21 cells, 17 LVT and 4
SLVT, with two FAx1 and wire under 10 ps. Both are deep, but each cell is the slow flavour, and the
paths miss by under 1.5% of the period, so the cause is taken as cell choice: the SLVT cells of the
same footprint are about a fifth faster. No lane path misses by more than the grade's 91 ps less
its 80 ps of slack at 1.0 GHz, so no retiming is called for.

Top, ``u_lane0/align_ready`` to ``u_align.align_start``: the cone of the 1.1 patch. The lane's
output leaves at 394 ps after the lane's clock pin, then an INVx1 (SLVT) drives 17.9 fF with a
slew of 207 ps, a slew buffer of the HB family (``load_slew3547``, HB1xp67) takes 127 ps, and two
OA331x1 take 91 and 121 ps. In flat timing the lane's register is clocked 58 ps later than the
top's (after reconvergence credit). Cause: cell choice on the patch's cells, with the skew of a
lane register against a top register on top of it.

Top port ``scan_out[8]`` in func: ``u_lane2/scan_out[0]`` (chain 8 ends on rx_clk2 in the lane, 335
ps after the rx_clk2 pin), then the port buffer BUFx2 (LVT, 43.5 ps), against 909 - 30 - 500 =
379 ps. The budget counts from the rx_clk2 pin, since the top has no rx_clk2 register of its own,
and the port buffers are kept out of repair. Cause: cell choice of the port buffer.

The worst flat path of 1.1 at 1.0 GHz
-------------------------------------

Flat setup at SS was +72.3 ps in 1.1 against +78.0 ps in 1.0. The same sessions at 1000 ps on
both builds show why: in 1.0 the worst end is inside a lane (``u_crossing``, +78.0 ps), and so it
is in 1.1, but 1.1 adds one end below it, the ``align_start`` path above (+72.3 ps). The cost of
1.1 in flat timing is therefore the patch cone of the align control, not the lanes' hold repair.

Lane port budgets at 909 ps
---------------------------

Inside the lane the worst core_clk input path has 78.9 ps and the worst output path 116.4 ps of
slack against a share of 300 ps, so the lane uses at most 191 ps and 154 ps of it. Across the
border in flat timing, paths from the top into the lanes have 150.2 ps, and the one failing path
out of a lane is the patch cone above, top logic that the split does not move. We therefore keep
the split of 1.0 GHz: 300 ps inside the lane and the rest of the period, 609 ps, to the top
(Thimbleberry-TRG integration notes, section Lane port budgets).

Decision
--------

Every class that fails is closed by cell choice on routed wires: a timing ECO on the 1.1
databases with threshold swaps to SLVT, sizing and buffering (runs/speed_eco.rst). No path needs an
RTL retiming, which keeps the 1.2 RTL equal to 1.1.
