Release run of 1.3
==================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=4`` on a clean clone of commit
3e3cf24 beside the locked limits, with an empty build folder, on this 15-core machine. It took 82
minutes and exited 0. It built both levels from the RTL at 909 ps, the spare-cell stages and the
closing repair, wrote the hand-off views at both grades, ran the whole sign-off of both levels at
both grades side by side, the project checks at both grades, the drop at the shifted bumps at both
grades and every fault target, each of which failed as it should. Its only changes to the checkout
were runs/signoff.csv and the two capture tables, which are committed from it, so the tables'
headers name commit 3e3cf24 with those changes.

The layout is that of the earlier trial on a clean clone of commit be709c3 (97.6 minutes, exit 1 on
``eco-route-fault`` alone, whose bad input tried to resize a buffer that the flow keeps; commit
b778084 mended it): commits since then change the route-fault check's bad input, records and the
bench's extra cases, and every figure of the layout and of timing, power and drop below came out
the same in both runs. Commit 3e3cf24 adds the case window_probes_dqs2, so the mutant figures differ.

``.ci/run`` on a clean clone of commit 3e3cf24, with no environment but PATH, HOME (empty) and CI,
passed in 851 seconds on the machine alone (top mutants OPEN through the pending row, as in the
release run).

Verdicts
--------

::

    SIGNOFF PASS trg_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top (not signed off): 27 passed; open: mutants, parasitics, electrical; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS trg_lane_1g1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top_1g1 (not signed off): 27 passed; open: mutants, parasitics, electrical; not applicable: antenna, rebuilt, faults, record

The lock check passed at both levels. ``parasitics`` and ``electrical:port_buffers`` are the two
'tool:' rows of earlier releases, tried again in this run under sign-off 1.6d with the same outcome;
``mutants:control`` is the row of runs/layout_1_3.rst, now at 13 of 20 against the bar of 14 (top
all 28 of 30; lane 30 of 30 and 18 of 20). Every goal passed, the power goals among them.

Lane timing views: each corner's view is written in a session of its own from constraints without
input drivers (Makefile, LANE VIEWS), so the fast view holds fast delays. In this run's views the
lane's clock-to-output arcs start at 342 ps at SS, 253 ps at TT and 203 ps at FF (first values of
the first rising-edge tables, build/speed/trg_lane/final_views).

Figures
-------

The table of doc/release_notes.rst, Release 1.3, holds the figures of this run against 1.2. Lines
of the checks::

    PASS func SS hierarchy setup_slack            95.6 ps, at least 0 ps, 0 endpoints below 0
    PASS func SS hierarchy core_clk_skew          80.0 ps, at most 100 ps
    PASS func SS u_lane0 core_clk_skew            35.4 ps, at most 80 ps
    PASS func SS u_lane0 rx_clk_skew               4.6 ps, at most 80 ps
    PASS slvt_share trg_lane 1.0% (434 of 42662 cells, LVT 39351, RVT 2877, 0 macros aside), at most 35%
    PASS utilization trg_lane 58.4% of the core after repair, at most 70%
    PASS gate_check: no gate of any lane passed an edge that its registers did not need
    gating_trace: 12 passed, 0 failed
    worst VSS: 0.942 % at position y, margin 0.658 %          (1.1 GHz)

Lane power by group at 1.0 GHz (``scripts/reports/power_breakdown.py`` on the run's outputs), against
runs/power_1_2.rst:

==========================  ==========  ==========
Group                       1.3 mW      1.2 mW
==========================  ==========  ==========
flops, u_preamble           1.650       2.944
flops, trg_lane itself      1.427       2.008
flops, u_mask_tester        1.104       1.784
flops, u_fifo               0.987       1.066
flops, u_crossing           0.678       1.061
flops, u_align              0.224       0.378
clock tree and clock gates  2.497       3.333
logic, all units            1.85        1.81
total                       11.292      15.265
==========================  ==========  ==========

Not run or not checked: the flat timing of the release at FF setup (no
limit), and the equivalence of the 1.3 lane with 1.2 (undecided, runs/rtl_equivalence_1_2.rst).
