Late lanes that are not enabled
===============================

In release 1.0 the top sends ``align_start`` on the rising edge of "every
enabled lane reports ``align_ready``". A lane that is not enabled and reads
its words one core cycle after the enabled lanes, because its rx_clk phase
is below half a cycle where theirs is above, reaches READY one cycle after
the start. It then sets ``align_error`` and stays out of the run, so its
samples and crossings are missing from the history. The model counted words
and gave every lane the same read cycle, so no run found this. ``late_ready``
made lane 3 late by whole words instead, and its expected outputs carried the
1.0 behaviour.

The fix is the release 1.1 start (eco/align_start.patch, applied by ``make
eco-src``). The start waits for lanes that are not enabled while one lane has
reported ``align_ready`` for fewer than three cycles. The model now places
each lane's read cycle from its rx phase as the testbench drives it and
follows the new start, and it applies an apply cut by a ring reset once the
request has risen. Two runs were added, ``late_lanes`` and ``apply_cut``
(test plan, Runs).

Runs
----

All runs below are of commit 376b322, with the simulator four-state and
period 1 ns. The 1.1 sources are those of ``make eco-src``, and no testbench
change was needed.

``make eco-bench-fault`` runs ``late_lanes`` on the 1.0 RTL. Its first error
is the STATE read after the first start, with lane 3 out of the run and
lanes 0 to 2 in it::

  ERROR cycle 5482: ring command 15 (a0100000) came back as c0100072, expected c01000f0 under mask fffffffc
  ERROR cycle 5812: ring command 16 (a4200000) came back as c4200400, expected c4200001 under mask ffffffff
  ERROR cycle 7747: record 0 buffer 9 entry 0: read 0000000000000000, expected 7b7e7d7e7e807e7d

``make eco-bench-all`` runs all eighteen runs on the 1.1 sources, and every
one passes. The same eighteen also passed in a Verilator 5.046 build of the
1.1 sources, the simulator of the sign-off bench, built outside the make targets
for this check. ``signoff run signoff/trg_top.toml --only bench`` on rtl/ passed
21 of 21 items (figures bench_samples_per_cycle=16, bench_uis_per_cycle=8,
bench_trigger_latency_cycles=23).

============================== ====================== ======================
Run                            1.0 RTL                1.1 sources
============================== ====================== ======================
12 runs of design.json         PASS                   PASS
window_edges, rise_in_reset,   PASS                   PASS
invalid_words
late_ready (regenerated)       FAIL, 11 errors        PASS
late_lanes                     FAIL, stopped at 20    PASS
apply_cut                      PASS                   PASS
============================== ====================== ======================

``apply_cut`` passes on 1.0 as well. The 1.0 RTL already applied an apply cut
after its request rose, and release 1.1 changed the interface to match it.
The run makes the two outcomes differ: the lane 1 runt after the cut at 145
cycles gives no trigger, the one after the cut at 245 cycles triggers on
lane 1.

Changed cases
-------------

Regenerating every case changed only ``late_ready/ring.hex``, where lane 3 is
not enabled. Its triggers and record are unchanged.

================================== =================== ===================
Return in late_ready               1.0 expected        1.1 expected
================================== =================== ===================
STATE after the first start        0x0070              0x00F0 (lane 3 in)
lane 3 STATUS after it             0x0400              0x0001
STATE after the second and third   0x0870 (lane 3      0x0070 (lane 3 in
starts                             READY)              WAIT_LOW)
lane 3 STATUS after them           0x0402              0x0400
lane 3 BITCNT, BITSIG at the end   0                   0x17e8, 0x1b4c90b1
================================== =================== ===================

Lane 3 comes one word late in the first restart and joins, one word off the
others, as the interface allows a lane within the window. Three and four
words late it now fails with ``align_error``, because the start waits two
cycles for it and finds it in READY with one or two valid words read.

Trigger latency
---------------

The start can now wait two cycles, which every lane of the run carries.

=================================== ============ ============
Trigger                             1.0 RTL      1.1 sources
=================================== ============ ============
late_ready, word 3321               21.50        23.50
late_lanes, word 321                21.30        22.30
late_lanes, words 3951 to 15351     (failed)     21.75 to 23.30
workload (FIGURE)                   23           23
=================================== ============ ============

Only the workload run prints the FIGURE lines. With its flag set in scratch
copies of ``late_lanes`` and ``late_ready`` on the 1.1 sources, both printed
``FIGURE trigger_latency_cycles 24``, inside the specification's 26 cycles.
The testbench holds every trigger to 26 cycles in every run.

Unchecked
---------

* ``late_ready`` stands in the extra bench of both sign-off configurations,
  which run rtl/. Their coverage and mutants checks will fail on it until
  they run the 1.1 sources. They were not run here.
* The read cycle of a lane whose rx phase lies within its jitter of 0 or
  500 ps, and an apply cut within 30 cycles of its request.
