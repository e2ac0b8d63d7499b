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
cost about 85 um2 with their logic. Stitching the chains by clock leaf is the next step for the
area (runs/area_1_3.rst), and 1.4 does not take it.

Not run in the trials: flat timing, the capture table and the project's other checks, which the
release run makes.
