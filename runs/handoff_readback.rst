Capture table and read-back of the hand-off views
=================================================

Both checks were run on the reference build of main, whose layout, hand-off
views and whole sign-off reports are those of runs/signoff_full.rst. The
build was read in place and never written. Flat timing wrote its results into
this branch's own build folder::

    make check-capture-table check-capture-table-fault check-capture-table-lane-fault THREADS=4 TOP_NETLIST=$R/trg_top/6_final.v LANE_NETLIST=$R/trg_lane/6_final.v \
      TOP_SPEF_SS=$R/trg_top/6_final.spef LANE_SPEF_SS=$R/trg_lane/6_final.spef \
      FLAT_SDC_func=$R/handoff/trg_top/trg_top_func.sdc FLAT_SDC_shift=$R/handoff/trg_top/trg_top_shift.sdc
    make check-handoff check-handoff-fault check-handoff-missing-fault THREADS=4 \
      HANDOFF_CHECKED=$R/handoff SIGNOFF_CHECKED=$R/signoff_full/trg_top

with ``R=/var/cache/trg/build``. The table in doc/capture_table.rst comes from
the first command at commit 6f26906, and the read-back figures from the second
at commit 60808ff.

Capture table
-------------

The four flat timing tables of this run are the same, byte for byte, as those
in the reference build's own ``checks/flat``. Every figure is within its
budget. In func every lane instance gives the same figures to 0.1 ps but the
data spread::

    PASS func SS u_lane2 rx_data_spread        39.8 ps, at most 40 ps, rx_data2[2] / rx_data2[121]
    PASS func SS u_lane0 rx_hold_slack         31.1 ps, at least 0 ps, rx_data0[31]
    PASS func SS u_lane0 rx_clk_insertion     157.1 ps, at most 350 ps, rx_data0[13]
    PASS capture_table: 4 lanes at SS and FF, every figure within budget, written to doc/capture_table.rst

Setup is worst on ``rx_data[2]`` and hold on ``rx_data[31]`` in every lane.
The spread at SS runs from ``rx_data[2]`` to ``rx_data[121]`` or
``rx_data[125]`` and leaves 0.2 to 0.3 ps.

Read-back timing
----------------

We first timed the hand-off views with the layout tool's own timer. Hold
agreed with sign-off, but setup in func at SS read +31.2 ps on ``scan_out[9]``,
where sign-off reads +62.4 ps at its worst endpoint and +89.3 ps on
``scan_out[9]``. The output budget of ``scan_out[9]`` is given against the
clock pin of a top register, and the layout tool's timer takes the early
arrival at that pin on the capture side, with reconvergence credit, where
OpenROAD, which sign-off runs, takes the late one (tools/log_excerpts.rst).
The gap of 59 ps is the late arrival at that pin less the early one (497.8
and 432.2 ps), less 6.5 ps of reconvergence credit. The read-back is
meant to reproduce sign-off's figures, so the sessions now run in OpenROAD.

In OpenROAD the delivered views gave up to 12.8 ps less slack than sign-off.
To tell the views apart from the parasitics, each session now also runs on
sign-off's own extraction of the same layout, and there every figure agrees
within 0.09 ps. The netlist, constraints, derates and lane models are
therefore the ones that sign-off timed, and the gap is the extraction: the
delivered SPEF gives the top 44.6 pF of wire capacitance and sign-off's 41.3
pF. We set the tolerance for the delivered SPEF at 20 ps, 2% of the 1 ns
period, after seeing the 12.8 ps gap, and at 1 ps for sign-off's extraction.

======================== =========== ============ ============== ===============
func at SS, setup        Sign-off    Layout tool  OpenROAD,      OpenROAD,
                                     delivered    delivered      sign-off
                                     SPEF         SPEF           SPEF
======================== =========== ============ ============== ===============
Worst slack              +62.43 ps   +31.16 ps    +58.77 ps      +62.34 ps
Worst endpoint           queue_count scan_out[9]  queue_count    queue_count
``scan_out[9]``          +89.31 ps   +31.16 ps    +90.49 ps      not read
Hold, worst              +29.07 ps   +28.33 ps    +28.35 ps      +29.07 ps
======================== =========== ============ ============== ===============

``queue_count`` stands for ``u_readout.queue_count[2]$_SDFF_PP0_/D``, reached
from ``hist_ready``. The lines of the final run::

    PASS handoff views: 20 files in /var/cache/trg/build/handoff
    PASS shift SS setup sign-off SPEF    699.14 ps, sign-off   699.14 ps, difference  -0.00 ps (at most 1.0), u_lane0/core_rst_n
    PASS shift SS setup delivered SPEF   686.31 ps, sign-off   699.14 ps, difference -12.83 ps (at most 20.0), u_lane0/core_rst_n
    PASS handoff_readback: both modes at SS and FF agree with sign-off

The whole table of both modes at SS and FF is in doc/integration.rst, section
Read-back of the hand-off views. Every one of the 20 views named by ``make
handoff`` was present, the rule names every view that the hand-off needs, and
the top's GDS and
the lane's LEF and three Liberty files are the files whose digests the top's
sign-off report lists.

Bad inputs
----------

================================== ========================================== ==========================================
Target                             Bad input                                  Lines printed
================================== ========================================== ==========================================
``check-capture-table-fault``      func SS table with ``rx_data2[0]`` 50 ps   ``FAIL func SS u_lane2 rx_data_spread
                                   later at its flop                          86.5 ps``, and the table differs from
                                                                              its log
``check-capture-table-lane-fault`` shift FF table without lane 3              ``FAIL capture_table: shift FF u_lane3
                                                                              is absent``, no table written
``check-handoff-fault``            the lane's SS model delivered as its FF    ``FAIL func FF setup`` at +83.46 and
                                   one                                        +85.10 ps against +243.71 ps, and the
                                                                              model is not the file sign-off judged
``check-handoff-missing-fault``    no ``trg_top_shift.sdc``                   ``FAIL handoff_readback: view
                                                                              trg_top/trg_top_shift.sdc is missing``,
                                                                              and the shift sessions did not finish
================================== ========================================== ==========================================

At commit a1eed16 ``make check-abutted`` and ``make check-abutted-fault`` ran
on the same build with ``TOP_DEF``, ``LANE_LEF`` and ``LANE_NETLIST`` set to
its files. They found 524 of 524 top pins on their lane pins and 130 of 130
lane receive inputs on one buffer or delay cell, and 393 of 524 with lane 1
lifted.

We also saw the capture table fail on a table line with a figure that is not
a number and on a log without its closing line, by hand on copies of the
results. The target first ran behind ``check-flat-timing``, so a failing
flat run left the committed table as it was. It now runs flat timing itself.
On the lane netlist of ``check-flat-timing-fault`` (the ``rx_data[5]``
capture clock behind three delay cells), written to a folder outside the
build, it failed and wrote the table with 16 figures marked over budget,
among them a hold slack of -129.0 ps and a skew of 204.3 ps at SS in every
lane.

Not checked
-----------

* Neither check ran on a build of this branch, and ``make checks`` and ``make
  check-faults`` were not run as a whole. The integrator regenerates the
  table from the closing layout.
* The read-back times the top at SS and FF only. TT, the lane's own netlist,
  SPEF and SDC, and the top's own Liberty and LEF are checked for presence
  only, and the GDS and pin order files by presence and, for the top's GDS,
  digest.
* The two timers read budgets against a reference pin about 60 ps apart on
  the top's outputs. Sign-off takes the looser reading. In the stricter one
  ``scan_out[9]`` still keeps +31.2 ps.
* The 20 ps tolerance rests on one layout. A larger gap between the two
  extractions on the closing layout would fail the check, and should be read
  before the tolerance is raised.
