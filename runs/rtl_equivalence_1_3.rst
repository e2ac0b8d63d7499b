Equivalence of the 1.4 lane with the 1.3 RTL
============================================

Release 1.4 changes three lane files. The four mask slices now share one
copy of the strobe edges, word flags, carried edge distance and settings,
held in ``trg_mask_tester``. The preamble matcher merges its pipeline stages
and takes the window state straight from the quarter tables, with the word
held two cycles ahead of the gap stage so that every setting is read in its
1.3 cycle. We
compared the synthesized 1.4 lane with the lane RTL of release 1.3, which is
``rtl/`` of commit 3e3cf24 as it stands. The top's RTL did not change, so
the top was not compared.

=====================  ============  ============
Lane                   1.3           1.4
=====================  ============  ============
Cells                  37,636        32,593
Registers              8,246         6,467
Matcher registers      2,254         1,141
Mask tester registers  1,848         1,182
=====================  ============  ============

Both netlists come from ``make synth-lane`` with the same settings. The 1.3
one was built only for these counts.

Method
------

The comparison runs from reset as in the comparison with release 1.2
(Equivalence of the 1.3 lane with the 1.2 RTL, section Method). Every reset
pin is held low, ``scan_en`` and ``test_mode`` are held at 0, and the clock
gates are read as the load enables of their flops. A first run with every
output in one comparison proved nothing. It ended open after 595 s with all
seven output buses open, because the checker spent the whole budget on the
changed matcher and tester.

Only ``burst_window`` and ``mask_hit`` are driven by the changed units, so
the target now compares them apart. The first round takes both off the two
designs and compares the rest of the lane. Each of the two is then compared
in a round of its own with every other output taken off. A bus that differs
is taken off and its group runs again, as before. This is the eighth
argument of the shared comparison in ``tools/``, and the comparison with 1.2
passes none, so it runs as it did.

The command, from the checkout::

    make rtl-equivalence-1-3 THREADS=4 RTL_COMPARE_WALL_S=600

The target passes when the unproved outputs equal
``tests/cases/rtl_1_3/expected_unproved_lane.txt``. Like the comparison with
1.2, it is left out of ``make signoff`` because what stays open follows the
time budget.

Results
-------

==========  ==================================  ============  ======
Round       Outputs compared                    Outcome       Time
==========  ==================================  ============  ======
1           all but ``burst_window``,           equal         29 s
            ``mask_hit`` and ``scan_out``
2           ``burst_window``                    open          597 s
3           ``mask_hit``                        open          591 s
==========  ==================================  ============  ======

================  =====  ======
Output            Bits   Result
================  =====  ======
``sample_out``    128    proved
``cross_out``     64     proved
``align_ready``   1      proved
``status_run``    1      proved
``ring_out``      8      proved
``burst_window``  16     open
``mask_hit``      16     open
``scan_out``      4      not compared
================  =====  ======

No output is shown to differ. The target ran on the lane netlist of the
RTL of commit 2ae6f66, synthesized in a build folder of its own, on 4
threads beside the release run, and passed::

    round 1: equal, 29 s
    round 2: open, 597 s
    round 3: open, 591 s
         1  open burst_window[*]
         1  open mask_hit[*]
    2 unproved points under 2 expected patterns
    PASS: the unproved points are exactly those expected

On the netlist of commit 0c123f6, before the matcher read its settings in
the 1.3 cycles, the same rounds took 12, 596 and 592 s with the same
outcome, and separate runs of ``burst_window`` alone and ``mask_hit`` alone
also ended open. The register groups that the checker names after an open
round are a guide only. For ``burst_window`` on that netlist it named 16 of
``u_preamble.s1_step``, which hold the UI counts and fills that ``s2_step``
held in 1.3. For ``mask_hit`` it names
``u_mask_tester.copy_en``, ``copy_rect`` and the slices' ``hit``. Both are
what a pairing by name must get wrong after the stages moved and the copies
merged.

Mask tester alone
-----------------

We also compared the 1.4 ``trg_mask_tester``, with its slices, against the
1.3 one, at commit 0c123f6 (the tester has not changed since). These runs
were made by hand, with ``rst`` held high for 8 cycles of
``clk``, and are not a make target.

============================================  ========  =========
Comparison                                    Outcome   Time
============================================  ========  =========
1.4 RTL against 1.3 RTL                       refused   under 1 s
1.4 unit synthesized alone against 1.3 RTL    open      7 m 54 s
Same, unset registers chosen after the reset  open      8 m 18 s
Same, gate enable ``rst | datapath_busy``     equal     29 s
============================================  ========  =========

The checker does not take the written reference of the 1.4 RTL as the second
design, as it did not for 1.3 against 1.2. With ``datapath_busy`` a free
input the reset need not reach the registers behind the data gate, so the
four 1.3 copies of ``edge_pos`` may start unlike, and the one 1.4 copy cannot
follow all of them. No trace was found, so this reading is not confirmed. In
the lane ``datapath_busy`` contains ``rst``. With the wrapper
``tests/cases/rtl_1_3/trg_mask_tester_env.sv``, which drives the tester's
enable that way, on both sides, the unit synthesized alone is proved equal
to the 1.3 RTL. It was synthesized by the lane's synthesis script with a
single clock of 909 ps on ``clk``.

Fault check
-----------

The bad input is the lane synthesized with one register fewer in the
matcher's window delay (``burst_window <= window_delay[0]``). The fault
target builds it under ``build/rtl_1_3/fault``, runs the same comparison
with two rounds allowed, and passes when round 2 shows ``burst_window`` to
differ and the comparison fails::

    make rtl-equivalence-1-3-fault THREADS=4 RTL_COMPARE_WALL_S=600

    round 1: equal, 30 s
    round 2: differs burst_window[10], 397 s
    rtl-equivalence-1-3-fault: the early burst_window was found

The difference was found at 397 s of the 600 s budget (464 s on the netlist
of commit 0c123f6), so with a budget under about 400 s the round would end
open and the fault target would fail, as a check that cannot decide must. With
the line ``open burst_window[*]`` taken out of a copy of the expectation,
the target also fails on the kept run, without running the checker::

    2 unproved points under 1 expected patterns
    unexpected unproved point: open burst_window[*]
    FAIL: 1 unexpected points, 0 expected patterns proved

What is not proved
------------------

* ``burst_window``. The matcher is retimed: its stages hold other values
  at other depths than in 1.3, and the output leaves through a delay on the
  free clock. Equality needs a relation between registers at different
  depths, and the checker found none in 597 s.
* ``mask_hit`` in the lane. The tester change is proved only as the unit
  above, synthesized on its own and with its enable driven as in the lane,
  not as part of the 1.4 lane netlist.
* ``scan_out``, scan shift and ``test_mode``, which are held off.
* The reset. For the lane the checker's statement of the claim names the
  three resets as applied together with no clock tick counted, where the job
  asks for 8 cycles. For the tester alone it names the 8 cycles. We have not
  found out what the lane's proof assumes about the reset length.
* The registers. No register-by-register comparison was tried, for the
  reasons given for release 1.2.
* The top and the matcher alone.

The port trace of release 1.4 against 1.3 (``make check-release-trace``)
compares every port of both levels in every cycle of the 23 bench cases,
and ``make check-matcher-compare`` compares the matcher alone with that of
1.3 under setting changes at applies. They are the checks that cover
``burst_window`` and ``mask_hit`` in the lane.
