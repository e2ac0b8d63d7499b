Release run of 1.4
==================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=4`` on a clean clone of commit
6fe815f beside the locked limits, with an empty build folder, on this 15-core machine. It took 93.5
minutes (5,607 s). It built both levels from the RTL at 909 ps in their derived outlines, the
spare-cell stages and the closing repair, wrote the hand-off views at both grades, ran the whole
sign-off of both levels at both grades side by side, the project checks at both grades, the drop
at the shifted bumps at both grades and every fault target. make ended with an error on two
targets alone, and every other check passed and every other fault target failed as it should:

* ``check-handoff`` at both grades, the read-back of the hand-off views, below. It stands open in
  signoff/pending.
* ``check-eco-abstract-fault``, whose bad input moved align_start by the coordinates of the 1.3
  outline and so changed nothing in the 1.4 abstract. Commit 397c948 finds the pin by name. On this
  run's build the mended target reports ``FAIL abstract_pins: pin align_start differs`` on its bad
  input, as it should.

The run's changes to the checkout were runs/signoff.csv and the two capture tables, which are
committed from it, so the tables' headers name commit 6fe815f with those changes. The pictures of
the README were written by ``make images-routed images-gates`` in the same build.

``.ci/run`` on a clean clone of commit 52e6228, with no environment but PATH, HOME (empty) and CI,
passed in 1,025 s while the release run was in its sign-off, and on commit 397c948 in 825 s on
the machine alone, with the top's mutants at 27 of 30 and 14 of 20.

Verdicts
--------

::

    SIGNOFF PASS trg_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS trg_lane_1g1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top_1g1 (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record

The lock check passed at both levels. ``parasitics`` and ``electrical:port_buffers`` are the two
'tool:' rows of earlier releases. The top's mutants passed (14 of 20 in control logic), so 1.3's
pending row for them is gone. Every goal passed at both levels, the die areas of the new outlines
among them, and the frozen check held both levels to 1.3's pin order.

Read-back of the hand-off views
-------------------------------

::

    FAIL func SS setup sign-off SPEF    138.34 ps, sign-off   132.18 ps, difference  +6.16 ps (at most 1.0), u_readout.queue_count[2]$_SDFF_PP0_/D
    PASS func SS setup delivered SPEF   135.51 ps, sign-off   132.18 ps, difference  +3.33 ps (at most 20.0), u_readout.queue_count[2]$_SDFF_PP0_/D

The path starts at hist_ready, whose input budget counts from the mean core_clk arrival. The
delivered constraints give it against ``crossing[126]$_DFF_P_/CLK``, the register that the layout
session found nearest the mean arrival on its own extraction, and sign-off times it against
``u_strobe.strobe[211]$_SDFF_PP0_/CLK`` (429.2 ps at SS) on its own. In 1.3 the two choices lay
within 0.09 ps. Hold, FF, shift mode and the delivered SPEF all agree within their tolerances, and
the 1.1 GHz read-back shows the same 6.16 ps on the same path. Choosing the reference register with
sign-off's extraction, or letting the read-back allow the difference between the two reference
registers, was not done in 1.4.

Figures
-------

The table of doc/release_notes.rst, Release 1.4, holds the figures of this run against 1.3. Lines
of the checks::

    PASS func SS hierarchy setup_slack            95.8 ps, at least 0 ps, 0 endpoints below 0
    PASS func SS hierarchy core_clk_skew          40.3 ps, at most 100 ps
    PASS func SS u_lane0 core_clk_skew            28.5 ps, at most 80 ps
    PASS func SS u_lane0 rx_clk_skew               3.3 ps, at most 80 ps
    PASS slvt_share trg_lane 1.8% (671 of 37655 cells, LVT 33653, RVT 3331, 0 macros aside), at most 35%
    PASS utilization trg_lane 59.2% of the core after repair, at most 70%
    PASS scan_chain_lengths           lengths 1614/1614/1614/1615, mean 1614.2, chains outside 10%: none
    PASS matcher_compare: burst_window equal to 1.3 in every cycle of 14 runs
    gating_trace: 23 passed, 0 failed                          (release trace against 1.3)
    worst VSS: 0.895 % at position y, margin 0.705 %          (1.1 GHz)

``make routed-area`` on the run's build::

    PASS unit_sizes area trg_lane: 175,959 components in 9,474.1 um2, 37,655 cells in 5,605.7 um2 over 15 units, 6,505 registers, 691 cells shared
    PASS unit_sizes area trg_top: 36,054 components in 49,430.5 um2, 10,304 cells in 1,457.6 um2 over 12 units, 2,082 registers, 469 cells shared

============================ ============ ============ ==========
Lane, routed, by kind        1.4 um2      1.3 um2      Change
============================ ============ ============ ==========
flops                        2,378.9      3,026.3      -647.4
inverters on flop outputs    190.4        222.8        -32.4
other inverters              121.4        129.5        -8.1
other logic                  2,449.0      2,718.5      -269.5
hold cells                   250.9        214.0        +36.9
repair cells                 83.9         111.0        -27.1
clock tree and gates         51.7         61.1         -9.4
port buffers, spares, ties   79.4         90.8         -11.4
all                          5,605.7      6,574.0      -968.3 (-14.7%)
============================ ============ ============ ==========

The lane's power at TT on the workload is 9.97 mW at 1.0 GHz and 10.67 mW at 1.1 GHz, 11.7% and
11.6% under 1.3. The power by group was not broken down for this run.

Not run or not checked: the flat timing of the release at FF setup (no limit), the equivalence of
the lane's burst_window and mask_hit with 1.3 (open, runs/rtl_equivalence_1_3.rst), and the drop
at TT. The cases preamble_edge_sample5 and gap_sample4_dqs3 came after this run. Mutants-only runs
with them, each of one level in a build of its own, catch 29 of 30 in the lane and 28 of 30 at the
top; no whole run has them yet.
