Where the lane's area goes, and the plan of release 1.4
=======================================================

Release 1.3 routes 42,662 lane cells in 6,574.0 um2 of standard-cell area
(taps and fill apart), against the requirements' estimate of about 27,000
cells. We split the released cells of both levels by unit and by kind with
``make routed-area`` (commit b8a1479) on the build of the 1.3 release run
(clean clone of commit 3e3cf24), and then measured each candidate saving by
synthesis and placement before we changed the RTL.

1.3 by kind
-----------

A cell that carries no hierarchy in its name belongs to the unit whose
register, gate and macro inputs it reaches most, going forward through logic.
Hold, repair and clock-tree cells are assigned the same way.

================== =========== ======== ====== =========== ======= ======
Kind               Lane cells  um2      Share  Top cells   um2     Share
================== =========== ======== ====== =========== ======= ======
flops              8,288       3,026.3  46.0%  2,084       762.0   54.8%
inverters on flops 4,857       222.8    3.4%   1,625       71.7    5.2%
other inverters    2,916       129.5    2.0%   360         16.6    1.2%
other logic        21,222      2,718.5  41.4%  2,066       260.2   18.7%
hold cells         2,751       214.0    3.3%   763         46.8    3.4%
repair cells       1,312       111.0    1.7%   2,115       186.8   13.4%
clock tree         295         57.2     0.9%   99          16.8    1.2%
clock gates        15          3.9      0.1%   0           0.0     0.0%
port buffers       213         19.4     0.3%   50          3.7     0.3%
spare cells        600         63.0     1.0%   240         25.2    1.8%
tie cells          193         8.4      0.1%   22          1.0     0.1%
all                42,662      6,574.0  100%   9,424       1,390.7 100%
================== =========== ======== ====== =========== ======= ======

Flops and the logic between them are 87% of the lane. The kit's flops give
only QN, so most registers carry an inverter, but those inverters are 3.4%.

1.3 lane by unit
----------------

====================== ========= ========= ===========================================
Unit                   Registers Area um2  Registers against the function at 909 ps
====================== ========= ========= ===========================================
preamble matcher       2,254     1,982.4   ten stages, nine of them wide tables
mask tester            1,848     1,400.0   four slices, each with its own copies
crossing finder        711       840.0     four stages, needed
receive FIFO           798       511.2     4 x 130 entries and two read registers
lane itself            1,381     651.1     eight-word delay line, port registers
register file          536       371.5     shadow and active settings, counters
lane alignment         267       129.8     two-word deskew
capture band           130       62.8      one register per pin
others                 363       562.1     timer, sampler, DFE, ring node, syncs
====================== ========= ========= ===========================================

The matcher carried the state of every sample through ten stages. Its
quarter, half and whole-word tables (s6 to s9) alone held 1,280 registers,
and a copy of the word flags and valid bits rode along in each stage. The
four mask slices each kept their own copy of the strobe edges (72 bits), the
word flags, the carried edge distance and the settings (139 bits), 666
registers that repeat one another. The crossing finder, the FIFO, the
alignment and the delay line hold values that the function needs for exactly
as long as they are held.

Candidates and predictions
--------------------------

Each candidate was synthesized as the flow does it (same libraries, dont-use
list and register policy) and the lane was placed in its derived outline.
Cells and area are those of synthesis, "floorplan cells" is the area that
the floorplan derives the outline from (flops counted as scan flops), and the
slack is the placed setup slack at SS against 909 ps. The 1.3 figures come
from the same flow on the RTL of 3e3cf24.

============================================ ======= ========= ======= ========= ======== =====
RTL                                          Cells   Registers um2     Floorplan Change   Slack
                                                                       cells um2          ps
============================================ ======= ========= ======= ========= ======== =====
1.3                                          37,636  8,246     5,493.8 6,094.2
shared copies in the mask tester             36,362  7,580     5,252.3
and three matcher stages fewer (see below)   33,958  6,909     4,870.8 5,373.8   -11.8%   +48.9
and a quarter's window steps in one stage    33,520  6,759     4,809.6 5,301.6   -13.0%   +31.9
and gaps with UI counts in one stage         33,234  6,549     4,753.1 5,229.8   -14.2%   +39.8
and the window state from the quarter tables 32,008  6,287     4,579.0 5,036.6   -17.4%   +44.3
============================================ ======= ========= ======= ========= ======== =====

The matcher rows are cumulative. The first takes the history prefix in one
stage, the window state straight from the half tables and only the
on-sample flags past the quarters. The last row is the RTL of release 1.4
(commit 0c123f6). Its merged stages
are the history prefix (four compose levels, the longest path of the lane in
synthesis at 862 ps of 877 ps) and the gap stage. The window loop register
now reads four table lookups in series, placed at +44 ps.

The prediction for 1.4 is the floorplan figure, 17% less cell area before
layout, so about 15 to 17% less routed lane cell area once the layout adds
its hold, repair and spare cells in proportion. This is above the 10% below
which we would have kept 1.3's layout.

Considered and not taken:

* Register polarity by synthesis. With the free register policy and without
  same-polarity storage, synthesis gives 36,751 cells and 5,380.7 um2 (2.1%
  less), but it also merges and drops 254 registers that the sign-off
  equivalence and RTL checks pair by name. Under the kept policy that the
  flow needs, the polarity option changes nothing (37,636 cells either way).
* The word delay line, the FIFO and the alignment registers hold samples for
  exactly their latency and are needed.
* Taking the matcher's settings copy (gap limits, 96 registers) or the active
  rectangle registers out would move when a new setting takes effect by a
  cycle, which the ports would show.
* Hold cells. About 1,900 of the lane's 2,751 hold cells sit on scan inputs,
  where neighbouring flops of a chain hang on different leaves of the tree
  (23 ps of skew on one such pair at FF against 7 ps of hold and 10 ps of
  uncertainty). Stitching the chains by clock leaf, or taking scan data from
  the inverter behind QN, might save 50 to 100 um2. Release 1.4 orders the
  chains by clock leaf once the trees are built: the lane's hold cells fell
  from 3,226 to 1,439 and its routed cells from 5,605.7 to 5,470.6 um2
  (runs/layout_1_4.rst, runs/release_1_4.rst). Scan data from the inverter
  was not tried.

Outlines that follow
--------------------

At 54% and an aspect of 2.5, 5,036.6 um2 gives a lane core of 61.074 x
152.820 um (die 62.154 x 153.900 um, 1.3: 68.148 x 169.020 um). The lane is
still wider than the 60.5 um below which the SRAM row would set the top's
width, so the top narrows by four times 5.994 um, to 285.336 um, and with its
own cells at 52% of its rows it is 207.360 um high (1.3: 309.312 x 221.940
um).

Not checked in this record: the unit split of cells without hierarchy is a
rule of the script, not a measurement, and the 784 lane cells that reach
more than one unit are counted once, in the unit they reach most. The
synthesis slack is an estimate with ideal clocks.
