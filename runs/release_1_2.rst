Release run of 1.2
==================

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=4`` on a clean clone of commit
627b8a3 with an empty build folder, on this 15-core machine. It took 94.0 minutes and
exited 0. It rebuilt the 1.0 base (held to eco/base_1.0.txt), the 1.1 ECO and the 1.2 timing
ECO, wrote the hand-off views at both grades, ran the whole sign-off of both levels at 1.0 GHz and
at 1.1 GHz, the two grades side by side, then the project's checks at both grades, the checks of
1.1 and 1.2 and every fault target once, and the drop at the four bump positions at 1.1 GHz.

Verdicts
--------

::

    SIGNOFF PASS trg_lane: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS trg_lane_1g1: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top_1g1 (not signed off): 27 passed; open: parasitics, electrical; not applicable: lock, antenna, rebuilt, faults, record

The two open items of trg_top are those of releases 1.0 and 1.1, tried again under sign-off 1.6d:
``parasitics`` on the 524 receive nets whose top pin lies on the lane pin with no wire, and
``electrical:port_buffers`` on the 520 receive inputs that reach a lane pin under the top pin.
``make check-abutted`` stands in for both and passed.

Figures
-------

=========================================== ================== ================== ==================
Figure                                      1.2 at 1.0 GHz     1.2 at 1.1 GHz     1.1 at 1.0 GHz
=========================================== ================== ================== ==================
Setup slack at SS, lane                     +57.6 ps           +31.5 ps           +80.2 ps
Setup slack at SS, top                      +114.6 ps          +23.6 ps           +89.7 ps
Hold slack at FF, lane, both modes          +7.3 ps            +7.3 ps            +7.3 ps
Hold slack at FF, top, both modes           +11.3 ps           +11.3 ps           +11.3 ps
Flat func, setup SS and hold FF             +115.8, +7.4 ps    +24.8, +7.4 ps     +72.3, +7.4 ps
Flat shift, setup SS and hold FF            +574.9, +7.4 ps    +483.9, +7.4 ps    +573.9, +7.4 ps
Receive spread, skew, insertion (SS)        3.4, 4.0, 154.4 ps 3.4, 4.0, 154.4 ps 3.4, 4.0, 154.4 ps
core_clk skew, insertion, hierarchy         51.2, 417.6 ps     51.2, 417.6 ps     50.8, 417.5 ps
IR drop, lane and top                       0.23%, 1.17%       0.25%, 1.28%       0.23%, 1.17%
Power at TT, lane and top                   15.3, 148.0 mW     16.7, 162.0 mW     15.3, 147.9 mW
Leakage at TT, lane and top                 0.059, 1.563 mW    0.059, 1.563 mW    0.057, 1.562 mW
SLVT, lane and top                          1.0%, 3.0%         1.0%, 3.0%         0.7%, 2.9%
Mutants lane, all and control               100%, 95%          100%, 95%          100%, 95%
Mutants top, all and control                93.3%, 70%         93.3%, 70%         93.3%, 70%
Coverage lane, lines and branches           100%, 99.7%        100%, 99.7%        100%, 99.7%
Coverage top, lines and branches            99.8%, 99.1%       99.8%, 99.1%       99.8%, 99.1%
Frozen vs 1.1, lane: added, resized, moved  79, 125, 4         the same
=========================================== ================== ================== ==================

The 1.1 column is the release run of commit 1e866a0, and the 1.1 leakage is a ``signoff run --only
power`` of the rebuilt 1.1 databases with the 1.0 GHz configuration. The 1.1 layouts at 1.1 GHz
are in runs/grade_1g1_start.rst.

Drop at the bump positions, 1.1 GHz
-----------------------------------

``make ir-bump-shifts GRADE=1g1`` runs the top's power and drop at the grade's power (workload at
909 ps, SRAMs at 4.4 mW) with the bump grid moved east (x), north (y) and both (xy) by half a
pitch; the assumed position is the sign-off run itself.

========== ========= ========= ==============
Position   VDD       VSS       Margin to 1.6%
========== ========= ========= ==============
25, 0      1.489%    0.874%    0.111%
0, 25      0.792%    1.552%    0.048%
25, 25     1.174%    1.146%    0.426%
========== ========= ========= ==============

At the assumed position (0, 0) the sign-off run of the 1.1 GHz grade reads 1.28% on the worse rail.
The worst point is an SRAM at an end of the SRAM row, as at 1.0 GHz. The north shift leaves 0.048%
(0.34 mV), close to the share, as review R5-4 foresaw.

Frozen against 1.1 at the top: 1 cell added, 13 resized, 4 moved and 262 nets rerouted, outline,
pins, pin order and logic unchanged. The lane abstract equals that of 1.1, both routed netlists are
proved equal to the 1.1 RTL, and the spare cells are unchanged (``make speed-checks``). The
``lock`` check reads N/A in this clone, which lies where the command finds no locked limits to
compare; it passed in the trial run of the working checkout.

What was not run
----------------

* Synchronizer MTBF at 1.1 GHz was not worked out.
* The SRAM's timing and power rest on its typical-only view, so the figures that touch it are
  estimates.
