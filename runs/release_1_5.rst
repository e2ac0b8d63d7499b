Release run of 1.5
==================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=4`` on a clean clone of commit
56f23c1 beside the locked limits, with an empty build folder, on this 15-core machine. It took 109.4
minutes (6,563 s) and make exited 0. A CI run on another clean clone shared the machine for the
first 19 minutes. The run built both levels from the RTL at 909 ps, with the spare-cell stages and
the closing repair, wrote the hand-off views at both grades, ran the whole sign-off of both levels at
both grades side by side, the project checks at both grades, the drop at the shifted bumps at both
grades and every fault target. Every project check passed and every fault target failed as it
should.

The run's changes to the checkout were runs/signoff.csv and the two capture tables, which are
committed from it. ``make images-routed images-gates routed-area`` in the same build gave the
README's pictures.

A trial of the same code in this session's own build, before the hand-off SPEF was extracted apart,
failed one check, the read-back on the delivered SPEF (shift SS setup to ``u_lane0/core_rst_n``
21.83 ps under sign-off, over 20 ps). The layout's extraction gave the top's wires 6 to 8% more
capacitance than the extraction that sign-off reads, and the hand-off SPEF is now extracted from the
final DEF by the latter (commit 35610f1, tools/README.rst). Every other check and fault target of
the trial passed as in this run, and its sign-off figures equal this run's.

Verdicts
--------

::

    SIGNOFF PASS trg_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS trg_lane_1g1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top_1g1 (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record

``parasitics`` and ``electrical:port_buffers`` are the two 'tool:' rows of earlier releases. The
stand-in found their items to be exactly the receive nets and inputs at both grades::

    PASS abutted_ports: 524 of 524 receive ports lie on their lane pin with no other load
    PASS pending_items build/signoff_full/trg_top: the open items are the 524 receive nets and the 520 receive inputs
    PASS pending_items build/signoff_full_1g1/trg_top: the open items are the 524 receive nets and the 520 receive inputs

Each corner's ``parasitics`` item read 524 of 12,285 loaded nets, and ``port_buffers`` 520 ports.
The two rows were tried again after the run with ``signoff run signoff/trg_top.toml --only
parasitics,electrical`` (sign-off command 1.6d) on this run's build, in a folder of its own. They
failed with the same counts, and every other item of the two checks passed.
Every goal passed at both levels, the die areas of 1.4 among them, and the frozen check held both
levels to 1.3's pin order. The lane's figures equal those of the release run of 1.4 in every field
of the report. The lane's mutants came to 29 of 30 over all modules and 18 of 20 in control logic,
the top's to 28 of 30 and 14 of 20, the top's draw with one mutant in trg_align_control, which the
bench caught. Coverage was 100% of the lane's lines and branches and 99.8% and 99.1% of the top's.

Figures
-------

Lines of the checks::

    PASS four_state trigger: 1 trig_pulse, trig_lane 2                         (RTL, synthesized, routed)
    PASS four_state readout: 3072 of 3072 words                                (RTL, synthesized, routed)
    PASS func SS hierarchy setup_slack            87.8 ps, at least 0 ps, 0 endpoints below 0      (1.0 GHz)
    PASS func SS hierarchy setup_slack            25.1 ps, at least 0 ps, 0 endpoints below 0      (1.1 GHz)
    PASS func FF hierarchy hold_slack              7.8 ps, at least 0 ps, 0 endpoints below 0
    PASS shift FF hierarchy hold_slack             7.2 ps, at least 0 ps, 0 endpoints below 0
    PASS func SS hierarchy core_clk_skew          52.9 ps, at most 100 ps
    PASS func SS hierarchy core_clk_insertion    458.9 ps, at most 600 ps
    PASS slvt_share trg_top 7.4% (760 of 10225 cells, LVT 8327, RVT 1138, 16 macros aside), at most 35%
    PASS utilization trg_top 67.6% of the tapped rows after repair, at most 75%
    PASS random_start 48 of 48 seeds
    PASS handoff_readback: both modes at SS and FF agree with sign-off                 (both grades)
    gating_trace: 12 passed, 0 failed                          (gating trace against 1.2)
    gating_trace: 27 passed, 0 failed                          (release trace against 1.3)
    PASS matcher_compare: burst_window equal to 1.3 in every cycle of 14 runs
    worst VSS: 0.815 % at position y, margin 0.785 %          (1.0 GHz)
    worst VSS: 0.895 % at position y, margin 0.705 %          (1.1 GHz)

The read-back of the hand-off views at 1.0 GHz, against the top's sign-off slacks:

============ ======= ============ ============= ============= ==============
Mode, corner Slack   Sign-off     Sign-off SPEF Sign-off SPEF Delivered SPEF
                                  and pins      and delivered and SDC
                                                SDC
============ ======= ============ ============= ============= ==============
func, SS     setup   +116.05 ps   +116.05 ps    +116.05 ps    +116.43 ps
func, SS     hold    +30.48 ps    +30.48 ps     +30.48 ps     +30.60 ps
func, FF     setup   +239.31 ps   +239.31 ps    +239.31 ps    +239.74 ps
func, FF     hold    +11.85 ps    +11.85 ps     +11.85 ps     +12.12 ps
shift, SS    setup   +772.59 ps   +772.59 ps    +772.59 ps    +777.69 ps
shift, SS    hold    +30.48 ps    +30.48 ps     +30.48 ps     +30.60 ps
shift, FF    setup   +895.59 ps   +895.59 ps    +895.59 ps    +901.61 ps
shift, FF    hold    +11.85 ps    +11.85 ps     +11.85 ps     +12.12 ps
============ ======= ============ ============= ============= ==============

At 1.1 GHz the same columns agree within 0.00 ps on sign-off's extraction, and within 6.02 ps on the
delivered SPEF, with func setup at SS +25.05 ps. ``make check-handoff-budget-fault`` (every late
port budget of the func SDC 3 ps larger) failed the 1 ps bound at -3.00 ps, as it should.

The routed netlists of both levels were proved equal to the 1.5 RTL by the equivalence checker
(``speed-equivalence-final-top`` and ``-lane``, both EQUIVALENT).

The synchronizer MTBF was worked out after the run on the netlists and sign-off timing in its build
folder (runs/mtbf.rst, section Release 1.5): the chip comes to 1e54.3 years at 1.0 GHz and 1e47.3
years at 1.1 GHz at SS.

Not run in this release: ``make rtl-equivalence-1-2``, ``-1-2-top`` and ``-1-3``, which run outside
``make signoff``. The top's comparison with 1.2 would now also find align_start changed.
