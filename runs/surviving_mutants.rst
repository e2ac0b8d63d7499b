Directed runs for the surviving mutants
=======================================

The twelve bench runs left four survivors of 30 in the top draw and three
of 30 in the lane draw, with five and four more in the control draws. We
found the element behind each flattened name in the netlist that the
sign-off command writes beside its mutants, and ran the mutated bench of the
whole sign-off on each new case until the mutant failed. Three reasons in
the earlier list were wrong: the mutant of the difference against hi sits in
the copy of sample 3, the edge count is that of the first half, and the
slices without a loaded distance give these samples 255 eighths rather than
no test. A window may also hold a word with no strobe edge, because it
closes by count.

Four runs answer them (commit 4ce5f04, renamed in e924665). window_edges
sets the DQS lane sample by sample and probes the first sample after
each close, late_ready brings a lane that is not enabled one, three and four
words late, rise_in_reset raises ``rx_valid`` inside a core reset, and
invalid_words holds a lane out of its run while the strobe runs. They
stand in an extra bench of both sign-off configurations, since
``design.json`` takes at most twelve runs.

The first late_ready failed on the RTL. Lane 3, one word late and not
enabled, came back with ``align_error`` where the model expected READY::

    ERROR cycle 6711: ring command 18 (a0100000) came back as c0100072, expected c0100870 under mask fffffffc
    ERROR cycle 7041: ring command 19 (a4200000) came back as c4200400, expected c4200002 under mask ffffffff

Cause: ``align_start`` reaches the lanes three cycles after the last enabled
lane's valid word 0, and every lane then in READY is checked. The model
took the start in the word of that valid word 0, and the interface did not
say what happens to a lane that comes later. Fix (commit d4c753a): the
model fails such a lane as the RTL does, and the interface now says so. The
RTL is unchanged. The mutant of ``all_ready_last`` holds the start for three
cycles, so the lane one word late fails to align with it as well, and the
first read that catches it is that of the lane three words late.

``fill_count`` with bit 6 inverted reaches 255 after 255 cycles as the RTL
does, and the equivalence check proves it equal from a reset with free
registers (``make check-mutant-proof``, commit 1e01dbe). The same proof
with bit 0 inverted finds them unequal (``make check-mutant-proof-fault``).
The tool's lines are in tools/log_excerpts.rst.

The mutants checks ran on commit e924665 (``signoff run ... --only mutants
-j 4``), against the whole sign-off of the flow of a9003a7 before. The new
report lines, top first::

    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent, 1 set aside)
    all pass 100 % (at least 85), 30 of 30 caught (5 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

========================= ============== ==============
Mutants caught            twelve runs    sixteen runs
========================= ============== ==============
top, all                  26 of 30       28 of 30
top, control              15 of 20       15 of 20
trg_lane, all             27 of 30       30 of 30
trg_lane, control         16 of 20       19 of 20
========================= ============== ==============

The sign-off command notes that a release counts the twelve runs alone,
which give 86.7% and 75.0% at the top and 90.0% and 80.0% in the lane.

Unchecked: the sign-off bench check runs only the twelve runs of
``design.json``, so the four new runs are seen to pass only in the no-mutant
runs of the mutants checks and in the coverage runs of ``make ci``. The inverted rx clock, the
sample 3 difference, ``held_write``, the apply during reset, the ring
position, the FIFO write reset and ``valid_delay`` stay survivors, each with
its reason in the test plan. A proof of the sample 3 difference on the
crossing finder alone does not hold, and none was tried under the lane's
own conditions.
