Equivalence of the 1.3 lane with the 1.2 RTL
============================================

Release 1.3 puts clock gates on the lane datapath. We compared the
synthesized 1.3 lane with the 1.2 RTL in the equivalence checker, with each
clock gate read as the load enable of the flops behind it. The 1.2 RTL is
``rtl/`` of commit 0e4c5ce with the align patch of release 1.1 applied, and
it differs from the 1.3 RTL in seven lane files.

Method
------

The comparison runs from reset. Every reset pin is held low for 8 cycles,
the interface's minimum, and the outputs are compared from then on, with the
registers free on both sides. ``scan_en`` and ``test_mode`` are held at 0.
``test_mode`` bypasses the reset synchronizers, so with it free the reset
reaches no register. The checker stops at the first output that differs.
The target then takes that output's bus off both designs and runs again,
until the rest is proved or the budget runs out.

The command, from the checkout, with the 1.3 synthesis results of a build
outside it::

    make -f Makefile -f scripts/checks/rtl_1_2.mk rtl-equivalence-1-2 \
      RTL_1_2_SYNTH=/var/cache/trg/b13 THREADS=8 RTL_COMPARE_WALL_S=600

The Makefile does not include ``scripts/checks/rtl_1_2.mk`` yet, hence the
second ``-f``. The target passes when the list of unproved outputs equals
``tests/cases/rtl_1_2/expected_unproved_lane.txt``, which holds one line for
each output bus as ``differs`` or ``open``. The budget of 600 s a round is the
default.

Results
-------

==========  =================================  =========================  ===========
Round       Outputs compared                   Outcome                    Time
==========  =================================  =========================  ===========
1           234 (all but ``scan_out``)         ``sample_out`` differs     176 s
2           106 (without ``sample_out``)       no answer in the budget    594 s
==========  =================================  =========================  ===========

No output of the lane is proved equal. ``sample_out`` is shown to differ,
and the other 106 output bits are left open. A separate run of round 2 with
the budget at 1500 s also ended open, after 1211 s, with no relation found
between the registers of the two designs. The whole target took 12 minutes
53 seconds on 8 threads and passed.

The top (``make ... rtl-equivalence-1-2-top``, the same settings with the
six reset pins and seven clocks of the top) is proved equal in 3 s. Its 124
output bits and the 1,764 pins of the four lanes and 12 SRAMs are compared,
with the lanes read by the 1.3 lane view, so this covers the top's own logic
alone. ``tests/cases/rtl_1_2/expected_unproved_top.txt`` holds no line.

After a difference the checker counts the registers whose next value
differs when the registers of both sides are paired. This count is a guide
and not a proof, and no register is proved in this mode. In round 1 it gave
5,298, against the 5,295 flops behind the power gates. It names 16 of them (``data_delay``). A run with a higher limit
on reported points named 384 (``u_align.delay_data`` and ``u_fifo.rd_data``)
and left the rest undecided, so the names depend on the run.

=======================  ==============================  =========  =========
Unit                     Gate                            Registers  Kind
=======================  ==============================  =========  =========
trg_lane word delay      ``u_delay_gate``                    1,024  power
trg_crossing_finder      ``u_data_gate``                       622  power
trg_preamble_matcher     ``u_stage_gate``                    2,117  power
trg_mask_slice, 4        ``u_data_gate``                 4 x   287  power
trg_lane_align           ``u_delay_gate``                      256  power
trg_rx_fifo, rd_data     ``u_data_gate``                       128  power
trg_rx_fifo, entries     ``g_entry[0..3].u_entry_gate``  4 x   130  exact
gates of 1.2             shadow, active, settings              954  unchanged
free clocks                                                  1,477
=======================  ==============================  =========  =========

The counts are the flops behind each gate in the 1.3 netlist (37,148 cells,
8,246 registers), which the build rewrote during our runs.

What is not proved
------------------

* ``sample_out``. It is ``data_delay[3]`` registered with no valid bit, so
  in 1.3 it shows what the gated stage holds, where 1.2 shows the zeros of
  the invalid words. After a run the busy window of 13 cycles flushes zeros
  through the 8 stages, and a reset of 8 cycles does the same. The witness has a core reset
  pulse of one cycle after the first reset, well under the interface's
  minimum, and a reset that short ends the window before the stages are
  flushed. We read the difference as that case. Note that the values of the
  witness for the 1.2 side are not consistent from cycle to cycle in its
  trace, so this reading is not confirmed, and the checker cannot be told
  that later resets are as long as the first.
* The other outputs. Their reads of the held registers are behind valid and
  start bits, but the proof needs a relation between registers that hold
  different values in idle cycles, and the checker found none in 1211 s.
* The registers. A register-by-register comparison cannot be run. With the
  registers paired, the x of the 1.2 RTL (a constant and an index) must
  match exactly. The netlist holds most registers as the complement of the
  RTL, and pairing a complement needs clock paths through buffers and gates
  alone, which the lane's test clock mux does not give. The fast sweep of
  compare points takes no clock gates as enables.
* The plain RTL-to-RTL form. The checker refuses the 1.3 RTL as the second
  design both as written by the reference writer and as elaborated.
* The lanes inside the top. The top's own logic is the same RTL in both
  releases, and its comparison holds the lanes and SRAMs at their pins.

In simulation the ports of both RTLs are equal in all 12 bench cases at the
top and every lane (Port traces of the clock-gated RTL against release 1.2,
section Results).

Fault check
-----------

With the line ``differs sample_out[*]`` taken out of a copy of the
expectation, the same target fails on the kept run::

    make -f Makefile -f scripts/checks/rtl_1_2.mk rtl-equivalence-1-2 \
      RTL_1_2_SYNTH=/var/cache/trg/b13 THREADS=8 \
      RTL_1_2_EXPECTED_LANE=build/rtl_1_2/expected_cut.txt

    7 unproved points under 6 expected patterns
    unexpected unproved point: differs sample_out[*]
    FAIL: 1 unexpected points, 0 expected patterns proved

The target ``rtl-equivalence-1-2-fault`` makes that cut copy itself and passes when
the comparison fails. Neither runs the checker again.
