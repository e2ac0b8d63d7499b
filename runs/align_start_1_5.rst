Alignment start after a core reset
==================================

A part that follows the documents never triggered after a core reset, power-up included. TRIG_CFG
resets to 0, so no lane is enabled, and the align control of release 1.4 sent ``align_start`` only
once every enabled lane was ready and at least one lane was enabled. The deserializers restart
together right after the reset, every lane reached READY and waited there, and the host's apply that
set ``lane_en`` came hundreds to thousands of cycles later. The start then found every lane with far
more than five valid words read, each set ``align_error`` and went back to WAIT_LOW, and only a
second common restart of the deserializers, which no document asks for, could end that. An apply
that took a dead lane out of ``lane_en`` did the same to the lanes that had waited in READY for it.

Cause and fix
-------------

``start_due`` in trg_align_control followed the active ``lane_enable``, so a change of
``TRIG_CFG.lane_en`` by an apply sent a start to lanes that had stood in READY for any length of
time. The lane can take a start only while its delay line still holds its first words (3 to 5 valid
words read), so a start that waits for an enable can never be taken.

Release 1.5 starts every lane in READY while no lane runs, once all four lanes are ready or one has
been ready for three cycles, and ``lane_en`` takes no part (commit 42dd910, Thimbleberry-TRG
interface, section Alignment). The align control reads each lane's ``status_run`` straight from the
lane port, beside ``align_ready``. While any lane runs, a lane that becomes ready cannot join it in
step, so it gets no start and waits for the next common restart. A lane that never becomes ready
delays the start by at most 2 cycles, as a lane that was not enabled did in 1.4, so the deskew and
the worst latency stay as they were. The change is in the top alone. The lane's RTL, layout and
views are those of 1.4.

Runs
----

The two new cases were run on a Verilator build of the bench with trg_align_control.sv and
trg_top.sv of commit ecc2077 and the rest of the RTL unchanged. Their first errors::

  bring_up   ERROR cycle 5121: ring command 8 (a0100000) came back as c0100000, expected c01000f0 under mask ffffffff
  dead_lane  ERROR cycle 5796: ring command 11 (a0100000) came back as c0100d00, expected c01000d0 under mask ffffffff

In bring_up STATE then reads 0x0000, every STATUS 0x0400 (``align_error``), and no trigger comes.
In dead_lane lanes 0, 2 and 3 wait in READY (STATE 0x0D00), and after the apply of ``lane_en`` 0xD
STATE reads 0x0000 and their STATUS 0x0400. On the 1.5 RTL both pass, with STATE 0x00F0 and 0x00D0.
The stronger four-state run (Thimbleberry-TRG test plan, Four-state run) fails on the 1.4 RTL in the
same way, since its lanes never start.

Regenerating every case changed the ring returns of reset_defaults and resets_alone only: after a
core reset and a common restart with ``TRIG_CFG`` at 0 the lanes now run (STATE 0x00F0, STATUS
0x0001) where they waited (0x0F00, 0x0002). The port traces against releases 1.2 and 1.3 (``make
check-gating-trace``, ``make check-release-trace``) compare copies of those releases with the
alignment start of 1.5 (tests/cases/align_start/run_gate.patch), so that they still judge the clock
gating and the area changes alone. Both passed on all their cases in this session (12 and 27).

The release run of commit 56f23c1 (runs/release_1_5.rst) ran both cases in the extra benches of
both levels, with the other 25, and all passed. The top's routed netlist was proved equal to the 1.5
RTL. Against the release run of 1.4 the top's setup at SS moved from +106.1 to +116.1 ps at 1.0 GHz
and from +15.1 to +25.1 ps at 1.1 GHz, hold at FF from +11.6 to +11.8 ps, and its own cells from
1,460.0 to 1,468.8 um2, all from the new layout of the top rather than the few gates of the change.
The lane's figures are those of 1.4.

=================================== ==================== ====================
Figure                              1.4 RTL              1.5 RTL
=================================== ==================== ====================
bring_up, STATE after the apply     0x0000               0x00F0
bring_up, STATUS of each lane       0x0400               0x0001
bring_up, triggers                  none                 2 of 2
dead_lane, STATE before the apply   0x0D00               0x00D0
dead_lane, STATE after the apply    0x0000               0x00D0
four-state run, trigger             none (no lane runs)  1, trig_lane 2
=================================== ==================== ====================

Not run: the equivalence of the 1.5 RTL against 1.2 and 1.3 (``make rtl-equivalence-1-2``,
``-1-2-top`` and ``-1-3``, outside ``make signoff``). The lane's comparisons would be those of 1.4,
and the top's with 1.2 would now find align_start changed.
