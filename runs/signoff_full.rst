Whole sign-off of both levels
=============================

We ran the whole sign-off of the lane and then of the top on the routed
layouts in ``build/``, the top reading the lane's report for its macro. Each
run took the level's final DEF, GDS and synthesized netlist, and the top took
the routed lane's abstract and per-corner models. The lane runs took 13 to 17
minutes on 6 to 8 cores, and the top runs 19 to 20 minutes on 8.

First runs
----------

The first runs were made on the flow of commit 8ede883 (lane) and 69cc18f
(top)::

    SIGNOFF FAIL trg_lane (not signed off): 21 passed; failed: mutants, gatesim, ir, drc, electrical, record
    SIGNOFF FAIL trg_top (not signed off): 25 passed; failed: ir, drc, record; open: parasitics, electrical

Every failure of the lane was a pending row of an earlier layout under which
nothing failed any more (port buffers, drop, V1.S.3, gate-level runs and
mutants had been mended). The rows were removed and the next lane run passed.
The top failed on its own:

* ``ir``: ``drop/VDD: 2.5504 % (at most 1.6), 17.9 mV at
  u_history.g_lane[3].g_part[2].u_sram.u_macro (300.662, 195.6)`` and
  ``drop/VSS: 2.1793 %``, at the SRAMs at the east and west ends of the SRAM
  row, which lie furthest from a bump of their rail. The M8 and M9 straps,
  1.6 um at 10.8 um, carried the current from the bumps at 0.4 ohm a square.
* ``drc``: ``rule/V1.S.3: 67 of 'Min. corner-to-corner spacing between two V1
  instances'`` in the top's rows, beside the M1-to-M5 supply stacks, as the
  lane had shown before it took M2 rails.
* ``crossings`` (in an earlier partial run): the resets that go raw into the
  lanes, which synchronize them themselves, had no entry.
* ``electrical:port_buffers``: 541 ports, 520 of them receive inputs that
  abut a lane pin and 21 scan ports that ran to the lanes with no buffer.
* ``parasitics``: 524 receive nets with no parasitics.

The fixes are in commits 92dc30d and a9003a7: the top's grid has M2 rails and
M8 and M9 straps of 2.0 um at 7.2 um, the bump feed points are generated from
the routed DEF, the scan ports get buffers at their pins, the lanes' reset
inputs are listed as crossings that the lane checks, and the SRAM clocks come
three tree levels ahead of their registers (runs/top_sram_clock.rst).

Last runs
---------

The last runs were made on the flow of commit a9003a7, whose lane is byte for
byte the lane of commit 92dc30d::

    SIGNOFF PASS trg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN trg_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

================================== ==================== ====================
Figure                             trg_lane             trg_top
================================== ==================== ====================
Setup slack, SS, worst mode        +37.4 ps             +62.4 ps
Hold slack, FF, worst mode         +6.8 ps              +11.6 ps
Clock skew (sign-off's figure)     29.8 ps              76.0 ps
Port register skew, core_clk, SS   3.4 ps               9.7 ps
Worst clock slew at TT             43.3 ps              39.3 ps
IR drop, VDD and VSS               0.27%, 0.21%         1.38%, 1.49%
DRC markers judged                 0                    0
Router violations                  0                    0
LVS                                pass                 pass
Power at TT, workload              15.06 mW             147.3 mW, 142.2 mW
                                                        of it in the four
                                                        lanes and 12 SRAMs
Cells in the final netlist         40,795               12,023
Mutants caught, all and control    27 of 30, 16 of 20   26 of 30, 15 of 20
Line and branch coverage           99.9%, 99.0%         99.8%, 98.6%
================================== ==================== ====================

The top's two open items stand in signoff/pending as faults of the command.
The receive pins of the top lie on the lane pins below them, so the 524
receive nets (``rx_data*``, ``rx_valid*``, ``rx_rst_n*``, ``rx_clk*``) have no
wire and extraction gives them nothing, and the 520 receive inputs meet a
lane pin, which the check counts as logic. The lane's own run passes
``port_buffers`` with a buffer or delay cell behind each of these pins.
``make check-abutted`` stands in for both at the top: each top pin lies on its
lane pin on the same layer with no other load, and each receive input of the
lane but ``rx_clk`` meets one buffer or delay cell. It passed on the routed
top and failed, as it should, on a copy with lane 1 lifted by 1 um.

Not judged by these runs: the top's slack inside the lanes, since the top is
timed with the lanes' Liberty views (flat timing in the project checks covers
it), the SRAMs' timing beyond their typical view (figures that touch the SRAMs
are estimates), and DRC outside the windows that the deck drew (36 of 119 in
the lane, 143 of 713 in the top).

Clean rebuild
-------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 795335b,
with build/ linked to an empty folder, took 45 minutes 16 seconds of wall
time (226 minutes of CPU) on the 15-core machine, with 4 layout threads and 6
sign-off jobs::

    SIGNOFF PASS trg_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN trg_top (not signed off): 26 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood outside the project's usual place, where the locked limits
could not be found, so ``lock`` reads N/A there; the runs above compared the
lock and passed it. ``record`` reads N/A because the run wrote the figures
that runs/signoff.csv now holds. The netlists of both levels and the lane's
GDS were byte for byte those of the runs above, and the top's GDS differed in
its time stamps only. The project checks that followed all passed, and every
fault target failed on its bad input.
