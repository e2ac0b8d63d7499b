Release run of 1.4
==================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=4`` on a clean clone of commit
a850fdd beside the locked limits, with an empty build folder, on this 15-core machine. It took 83.8
minutes (5,030 s) and make exited 0. It built both levels from the RTL at 909 ps in their derived
outlines, with the scan chains ordered by clock leaf, the spare-cell stages and the closing repair,
wrote the hand-off views at both grades, ran the whole sign-off of both levels at both grades side by
side, the project checks at both grades, the drop at the shifted bumps at both grades and every
fault target. Every project check passed and every fault target failed as it should.

The run's changes to the checkout were runs/signoff.csv and the two capture tables, which are
committed from it, so the tables' headers name commit a850fdd with those changes. ``make
routed-area images-routed images-gates`` in the same build gave the area tables below and the
README's pictures.

Verdicts
--------

::

    SIGNOFF PASS trg_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS trg_lane_1g1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top_1g1 (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record

The lock check passed at both levels. ``parasitics`` and ``electrical:port_buffers`` are the two
'tool:' rows of earlier releases. Every goal passed at both levels, the die areas of the new
outlines among them, and the frozen check held both levels to 1.3's pin order. The lane's mutants
came to 29 of 30 over all modules and 18 of 20 in control logic, the top's to 28 of 30 and 14 of 20.
The lane's coverage was 100% of lines and of branches, with the scan_en bench of commit a850fdd (test
plan, Coverage of release 1.4), and the top's 99.8% and 99.1%.

Figures
-------

Lines of the checks::

    PASS func SS hierarchy setup_slack            97.0 ps, at least 0 ps, 0 endpoints below 0      (1.0 GHz)
    PASS func SS hierarchy setup_slack            16.7 ps, at least 0 ps, 0 endpoints below 0      (1.1 GHz)
    PASS func FF hierarchy hold_slack              7.8 ps, at least 0 ps, 0 endpoints below 0
    PASS shift FF hierarchy hold_slack             7.2 ps, at least 0 ps, 0 endpoints below 0
    PASS func SS hierarchy core_clk_skew          46.5 ps, at most 100 ps
    PASS func SS hierarchy core_clk_insertion    437.7 ps, at most 600 ps
    PASS func SS u_lane0 rx_clk_skew               3.3 ps, at most 80 ps
    PASS slvt_share trg_lane 1.9% (694 of 35942 cells, LVT 33704, RVT 1544, 0 macros aside), at most 35%
    PASS slvt_share trg_top 6.3% (657 of 10378 cells, LVT 8351, RVT 1370, 16 macros aside), at most 35%
    PASS utilization trg_lane 57.7% of the core after repair, at most 70%
    PASS utilization trg_top 67.2% of the tapped rows after repair, at most 75%
    PASS scan_chain_lengths           lengths 1614/1614/1614/1615, mean 1614.2, chains outside 10%: none
    PASS scan_chain_lengths           lengths 515/515/515/516, mean 515.2, chains outside 10%: none
    PASS handoff_readback: both modes at SS and FF agree with sign-off
    PASS matcher_compare: burst_window equal to 1.3 in every cycle of 14 runs
    gating_trace: 25 passed, 0 failed                          (release trace against 1.3)
    worst VSS: 0.812 % at position y, margin 0.788 %          (1.0 GHz)
    worst VSS: 0.891 % at position y, margin 0.709 %          (1.1 GHz)

``make routed-area`` on the run's build::

    PASS unit_sizes area trg_lane: 178,747 components in 9,474.1 um2, 35,942 cells in 5,470.6 um2 over 15 units, 6,505 registers, 692 cells shared
    PASS unit_sizes area trg_top: 36,018 components in 49,430.5 um2, 10,378 cells in 1,460.0 um2 over 12 units, 2,082 registers, 413 cells shared

============================ ============ ============ ============ ==========
Lane, routed, by kind        1.4 um2      6fe815f um2  1.3 um2      Against 1.3
============================ ============ ============ ============ ==========
flops                        2,379.2      2,378.9      3,026.3      -647.1
inverters on flop outputs    190.2        190.4        222.8        -32.6
other inverters              119.9        121.4        129.5        -9.6
other logic                  2,442.0      2,449.0      2,718.5      -276.5
hold cells                   113.3        250.9        214.0        -100.7
repair cells                 94.8         83.9         111.0        -16.2
clock tree and gates         51.7         51.7         61.1         -9.4
port buffers, spares, ties   79.4         79.4         90.8         -11.4
all                          5,470.6      5,605.7      6,574.0      -1,103.4 (-16.8%)
============================ ============ ============ ============ ==========

The order by clock leaf took the lane's hold cells from 3,226 to 1,439 against the first release
run (runs/layout_1_4.rst). The lane's power at TT on the workload is 9.89 mW at 1.0 GHz and 10.58 mW
at 1.1 GHz, 12.4% and 12.3% under 1.3 (11.29 and 12.06 mW). The top's own cells take 1,460.0 um2
(1.3: 1,390.7 um2).

The read-back of the hand-off views is in doc/integration.rst, section Read-back of the hand-off
views. ``scripts/mtbf/mtbf.py`` on this build, with the fits of runs/mtbf.rst swept again, gives the
chip 1e56.6 years at 1.0 GHz and 1e49.5 years at 1.1 GHz at SS (runs/mtbf.rst, Release 1.4).

``.ci/run`` on a clean clone of the commit named in the README, with no environment but PATH, HOME
(empty) and CI, is recorded there.

Not run or not checked: the flat timing of the release at FF setup (no limit), the equivalence of
the lane's burst_window and mask_hit with 1.3 (open, runs/rtl_equivalence_1_3.rst), the drop at TT,
and the power by clock gate group.

Release run of commit 812870a
-----------------------------

The same command on a clean clone of commit 812870a, which added the order by clock leaf, took 84.0
minutes (5,040 s) and exited 2 on the top's sign-off at both grades::

    SIGNOFF PASS trg_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL trg_top (not signed off): 27 passed; failed: crossings; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record

    fail synchroniser/u_ring_master.u_node.request: u_ring_master.apply_request to
    u_ring_master.u_request_sync.stage1: stage 1 of 2 (u_ring_master.u_request_sync.stage1) must feed
    one flip-flop of its own clock and nothing else, and feeds scan_lockup_19_0, u_ring_master.u_request_sync.stage2

The lane built in the run is the one of a850fdd, byte for byte. The top's placement had changed with
the lane's new views, and the stitch by place put the synchronizer's first stage last in the
core_clk piece of chain 19, ahead of the lockup latch (runs/layout_1_4.rst). Commit dc2aa12 moves
the nearest other flop of such a piece to its end. Every project check of that run passed (the
read-back among them, at 0.00 ps on sign-off's pins) and every fault target failed as it should.
Its lane's branch coverage was 283 of 284, which led to the bench of commit a850fdd.

First release run, commit 6fe815f
---------------------------------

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

Verdicts of that run
~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS trg_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS trg_lane_1g1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top_1g1 (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record

The lock check passed at both levels. ``parasitics`` and ``electrical:port_buffers`` are the two
'tool:' rows of earlier releases. The top's mutants passed (14 of 20 in control logic), so 1.3's
pending row for them is gone. Every goal passed at both levels, the die areas of the new outlines
among them, and the frozen check held both levels to 1.3's pin order.

Read-back in that run
~~~~~~~~~~~~~~~~~~~~~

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

Figures of that run
~~~~~~~~~~~~~~~~~~~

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
