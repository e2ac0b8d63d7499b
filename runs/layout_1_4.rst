Layout of release 1.4
=====================

Release 1.4 lays both levels out from the 1.4 RTL at 909 ps in outlines that the floorplans derive
from the synthesized cells, with the north pins in the order of 1.3, and then runs the spare-cell
stages of 1.1 and the closing repair of 1.2 as before. Two trial builds decided the flow, each in a
build folder of its own outside the checkout. Timing figures are the flow's own at 909 ps (setup
at SS, hold at FF) unless a line names sign-off.

First trial
-----------

The first trial built the RTL of commit 0c123f6 with the outlines of commit 98ba006. The lane came
out at 62.154 x 153.900 um and the top at 285.336 x 207.360 um. Both levels routed with no marker,
the lane at +29.0 ps and +5.6 ps and the top at +27.4 ps and +12.1 ps. ``make routed-area`` read
5,480.2 um2 of lane cells, 16.6% under 1.3's 6,574.0 um2.

The whole sign-off of that trial failed the lane at both grades on the grid::

    FAIL  grid   fail connected/VDD: 47 pins and shapes are cut off: M5 (0.991um, 153.205um) - ...
    ERROR ir     error drop/VDD: VDD is not in one piece; see the check grid

At the new height the grid generator ended the M5 straps at 153.17 um, below the last M6 VDD track
of a strap group at 153.23 um, and the lane's own step drew that strap with its vias anyway. Commit
de7f80a draws an M6 strap only where its vias land on the M5 straps. On the rebuilt lane the grid
check passed and the drop check read both rails (sign-off ``--only grid,ir``). Every other check of
both levels passed, but the record check, which compares with the 1.3 record (the release run
writes the new one), and at the top the two 'tool:' rows of earlier releases and the levels check,
which follows the lane. The top's mutants passed with 14 of 20 in control logic, and the pending row
of 1.3 was taken out (commit 2b06847).

Second trial
------------

The review of the plan (doc/design_review.rst, R7-1) showed that the merged matcher read its
settings up to three cycles early, and commit 2ae6f66 holds the word ahead of the gap stage
instead. That took 180 registers, so the lane synthesizes to 32,593 cells. The outlines grew to
62.640 x 154.980 um and 287.280 x 208.440 um, and commit 6fe815f moves the die area goals and the
assumed bumps with them. The second trial built that state.

========================== =========== ============== ==============
Figure                     1.3 release First trial    Second trial
========================== =========== ============== ==============
lane die                   68.148 x    62.154 x       62.640 x
                           169.020 um  153.900 um     154.980 um
lane cells synthesized     37,636      32,008         32,593
lane registers             8,246       6,287          6,467
lane routed cells, um2     6,574.0     5,480.2        5,605.7
against 1.3                            -16.6%         -14.7%
lane hold cells            2,751       2,651          3,226
lane setup and hold        +30.0,      +29.0, +5.6 ps +28.5, +7.5 ps
                           +7.4 ps
top die                    309.312 x   285.336 x      287.280 x
                           221.940 um  207.360 um     208.440 um
top setup and hold         +45.3,      +27.4, +12.1   +35.9, +12.0
                           +12.1 ps    ps             ps
========================== =========== ============== ==============

The 1.3 column is the flow's own summary of the 1.3 release build (closing repair). The second
trial's lane lands 0.3% short of the aim of 15% less cell area. Its hold cells rose by 575 against
the first trial, spread over every unit, and most of them (about 1,900) drive scan inputs, where
neighbouring flops of a chain hang on different leaves of the tree. The 180 registers of the fix
cost about 85 um2 with their logic. Stitching the chains by clock leaf was the next step for the
area (runs/area_1_3.rst); the third trial takes it.

The release run of the second trial's commit 6fe815f signed the lane off at 5,605.7 um2 of routed
cells, 14.7% under 1.3 (runs/release_1_4.rst).

Third trial: scan order by clock leaf
-------------------------------------

The clock tree stage of the lane's 1.4 layout found 978 ends failing hold at FF and added 1,924
hold cells, the worst on ``mask_hit[7]/SI`` at -31.5 ps: shift paths with no logic between two flops
of one chain that hang on different leaves. Commit 812870a orders each chain again once the trees
are built (flow/scan_by_leaf.tcl, specification section Scan): between its fixed points each piece
of a chain keeps its flops, and the flops between its ends follow one another by leaf. The trial
built commit 812870a (with the read-back change of f2ca22e, which touches only the hand-off
constraints) from synthesis, in a build folder of its own, with THREADS=8.

========================== ============== ==============
Figure                     Second trial   Third trial
========================== ============== ==============
lane leaf changes in the   2,737          223
chains
lane hold cells, tree      1,924          534
stage
lane cells at the tree     5,421.0 um2    5,314.4 um2
stage
lane routed cells,         5,605.7        5,481.8
``make routed-area``, um2
against 1.3                -14.7%         -16.6%
lane hold cells, routed    3,226          1,580
lane setup and hold, flow  +28.5, +7.5 ps +28.3, +5.4 ps
top leaf changes           220            98
top routed cells, um2      1,457.6        1,446.9
top setup and hold, flow   +35.9, +12.0   +26.0, +2.8
                           ps             ps
========================== ============== ==============

The release runs of commits 812870a and a850fdd built the same lane, byte for byte in their routed
DEFs, and ``make routed-area`` on their builds gave 5,470.6 um2 of lane cells, 16.8% under 1.3, with
1,439 hold cells. The trial's build was not kept, and the 11.2 um2 between its figure and the
release runs' was not traced.

Sign-off runs on the trial (``signoff run --only slack,clocks`` at 1.0 GHz and ``--only slack`` at
1.1 GHz, each with its own --out) gave the lane +45.2 ps setup and +9.1 ps hold at FF (1.1 GHz:
+34.4 and +9.1 ps) and the top +104.5 ps and +11.7 ps (1.1 GHz: +13.5 and +11.7 ps), with the
top's clocks check passing. ``make check-flat-timing GRADE=1g1`` on the trial gave func setup +19.0
ps at SS and hold +9.4 ps at FF, and every capture figure within budget. ``make check-scan`` shifted
96 bits through each of the 20 chains of the trial.

Two things moved the other way. The flow reads the lane's worst hold end, ``ring_in[1]`` to
``u_ring_node.in_port[1]``, at +5.4 ps, where sign-off reads +9.1 ps for the lane: the flow loads
both corners in one session, so the reference pin of the ring_clk budget that it chooses is not the
one sign-off chooses at FF. The top is synthesized and laid out against the routed lane's views, so
it came out of this trial as a new layout too. Its worst path, from ``hist_ready`` to
``u_readout.credit[2]``, captures on a leaf 51 ps after the reference pin at FF in the flow's
reading; the flow padded it for hold against its own reference pin, and the pad costs setup at SS in
sign-off's reading, which is +13.5 ps at 1.1 GHz against +41.2 ps in the release run of 6fe815f. It
meets the aim of +10 ps with 3.5 ps to spare.

The release run of commit 812870a (runs/release_1_4.rst) failed the top's sign-off at both grades on
the crossings check alone: in the top's new placement the stitch had put the first stage of
``u_ring_master.u_request_sync`` last in the core_clk piece of chain 19, so that it fed the lockup
latch as well as its second stage. The order comes from the stitch by place, before the tree and the
order by leaf, which keeps the ends of every piece. The stitch now moves the nearest other flop of
such a piece to its end (specification section Lockup latches). A build of that change gave the lane
the same routed layout, byte for byte, and a top whose ``signoff run --only crossings,slack`` passed
crossings with setup +106.1 ps and hold +11.6 ps at 1.0 GHz (``--only slack`` at 1.1 GHz: +15.1
and +11.6 ps).

Not run in the trials: the project's checks other than those named, which the release run makes.
