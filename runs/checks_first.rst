First run of the project checks
===============================

The project checks cover what the sign-off command does not: scan shift
through every chain, the four-state run after reset, the SLVT share,
utilization by the specification's definition, and flat timing of the whole
hierarchy with the receive table. Each is a make target in
``scripts/checks.mk`` and prints one PASS or FAIL line per item with its
figure. We ran them on the placed databases of both levels, before any clock
tree. The lane was placed again during the work, with new delay cells on its
receive pins, and the figures below are those of the last run, on that
placement. ``make checks`` runs them all and ``make check-faults`` runs each
on a bad input of its own.

========================= ===================================== =============================
Target                    Input                                 Result
========================= ===================================== =============================
``check-scan-lane``       placed lane netlist                   4 of 4 chains pass
``check-scan-top``        placed top netlist with the lane's    20 of 20 chains pass
``check-four-state``      RTL of ``trg_top``                    10 of 10 outputs known, pass
``check-slvt``            placed DEF of both levels             lane 0.8%, top 0.7%, pass
``check-utilization``     placed database of both levels        lane 54.9%, top 53.6%, pass
``check-flat-timing``     placed netlists, estimated wires      fails, no clock tree yet
========================= ===================================== =============================

Scan shift
----------

The chains are traced in the netlist from each ``scan_in`` bit through
buffers, inverters and the lane instances to its ``scan_out`` bit. The
testbench then holds ``test_mode`` and ``scan_en`` high and shifts a
pseudo-random stream of 96 bits plus the chain length through every chain at
once on ``scan_clk``. The flops start unknown, so the first known bit at
``scan_out`` gives the length that the simulator sees, and every bit after it
must equal the input, inverted for an odd chain. The top runs with the
lane's netlist in each of its four instances, so chains 0 to 15 also pass the
top's scan buffers.

========== ========== ========== ========== =============
Chains     Domain     Flops      Inverted   Result
========== ========== ========== ========== =============
4L         rx_clkL    656        no         pass
4L+1       core_clk   3,761      yes        pass
4L+2       core_clk   3,762      no         pass
4L+3       ring_clk   57         yes        pass
16 to 18   core_clk   646 each   no         pass
19         ring_clk   115        yes        pass
========== ========== ========== ========== =============

All 34,997 scan flops of the hierarchy lie on a chain. The top's run of
3,858 shift cycles over about 167,000 cells takes under two seconds.

Four-state run
--------------

The RTL of ``trg_top`` starts from unknown with every register at its
default setting. All resets are held for 120 core cycles (12 ring cycles),
then all four lanes receive 400 words of random samples after a low of 32
words, and the ring carries two read commands, which change no setting. From
the release of reset every output below is sampled on each edge of its
clock:

* ``trig_pulse``, ``trig_lane``, ``hist_valid`` and ``ring_out``
* ``align_ready``, ``status_run``, ``burst_window`` and ``mask_hit`` of every
  lane instance
* ``trig_timestamp`` and ``hist_data``, which the interface gives a reset
  value of 0

None was unknown. Every lane reached ``align_ready`` and both read responses
came back, so the run was not idle.

SLVT share and utilization
--------------------------

The SLVT share counts the cells of each placed DEF by flavour, with taps, fill
and decap cells and macros left out. The lane's 129 RVT cells are the
receive delay cells. Utilization is taken from the floorplan
check, which already measures it by the specification's definition (the
lane's cells over its core, the top's own cells over its own tapped rows), so
the target runs that script on the placed database and keeps its
utilization line.

======== ============= ======================== ============================
Level    SLVT share    Utilization              Limits
======== ============= ======================== ============================
trg_lane 0.8% (325)    54.9% of the core        35% SLVT, 70% placed
trg_top  0.7% (47)     53.6% of the tapped rows 35% SLVT, 75% placed
======== ============= ======================== ============================

Flat timing
-----------

The router times the top's netlist with each lane instance linked to the
lane's netlist, in one session for each of func and shift at SS and FF. The
top's parasitics and the lane's, the latter read once for each instance under
its path, were estimated from each level's placement, because no SPEF exists
yet. The top's constraints are read with propagated clocks, and the lane's
bound on the receive crossing is added for every lane.

There is no clock tree yet, so every clock figure is that of an unbuffered
net driven by a clock mux or a clock gate, and the hold, skew and insertion
items fail for that reason alone. The four lanes give the same figures
within 0.1 ps. Lane 0:

================================ ============ ============ ============
Item (func, lane 0)              SS           FF           Limit
================================ ============ ============ ============
capture flops found              129          129          129
rx setup slack                   +962.3 ps    +766.6 ps    0
rx hold slack                    -761.1 ps    -331.3 ps    0
rx data spread, 129 bits         57.3 ps      27.2 ps      40 ps
rx data spread, 128 data bits    9.1 ps       3.9 ps       40 ps
rx_clk skew at capture flops     0.0 ps       0.0 ps       80 ps
rx_clk insertion                 860.9 ps     457.4 ps     350 ps
core_clk skew in the lane        1,152.1 ps   317.3 ps     80 ps
core_clk insertion in the lane   9,360.0 ps   4,657.0 ps   350 ps
core_clk skew, hierarchy         6,111.0 ps   2,998.1 ps   100 ps
core_clk insertion from top pin  9,360.0 ps   4,657.0 ps   600 ps
================================ ============ ============ ============

In shift the receive paths have +1,482 ps of setup and +4,764 ps of hold
slack at SS, and the spread is the same as in func.

One result does not come from the missing tree. The data bits take 78 to 87
ps from pin to flop at SS, but ``rx_valid`` takes 135 ps (143 ps early),
which alone breaks the 40 ps spread at SS. Its delay cell is a larger one
than the data bits' and drives about 1.6 fF of wire to the AND gate of the
capture reset::

    Fanout    Cap   Slew  Delay   Time   Description
         1    2.1   63.1   96.9  548.3 ^ u_lane0/rx_delay_rx_valid129/Y (HB4xp67_ASAP7_75t_R)
         1    2.0   20.6   36.2  584.4 ^ u_lane0/_67509_/Y (AND2x2_ASAP7_75t_L)
                  20.6    0.4  584.8 ^ u_lane0/u_capture.cap_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

On the placement before it, with the same cell on every bit, ``rx_valid``
took 221 ps against 33 to 40 ps and the spread was 188.7 ps. The valid bit
needs a delay cell matched to the data bits with its reset gate included,
and the gate placed beside the capture flop, before the receive table can
pass.

The run also lists the drivers that have no parasitics (752 here). They are
the clock nets, which the placement estimate leaves out, the top's nets that
enter the lanes (``core_clk``, ``rx_clk0`` to ``rx_clk3``), and about 180
drivers in each lane, tie cells among them. The list must be looked at again with the
extracted SPEF.

Bad inputs
----------

Each check was run once on an input with a known fault, and failed on it:

============================= ======================================== =====================================
Target                        Bad input                                Line printed
============================= ======================================== =====================================
``check-scan-fault``          lane netlist with one flop of chain 1    ``FAIL scan_chain_1 expected length
                              tied to ``SE`` 0                         3761 inverted, output never known``
``check-four-state-fault``    RTL without the reset of ``trig_lane``   ``FAIL four_state trig_lane unknown
                                                                       in 730 samples``
``check-slvt-fault``          lane DEF with every LVT cell as SLVT     ``FAIL slvt_share trg_lane 99.7%``
``check-utilization-fault``   lane database with a quarter of the      ``FAIL utilization trg_lane 79.9%
                              core added as decap cells                of the core``
``check-flat-timing-fault``   lane netlist with the ``rx_data[5]``     ``FAIL func SS u_lane0 rx_clk_skew
                              capture clock behind three delay cells   470.7 ps``
============================= ======================================== =====================================

A check also fails when it cannot run. A missing netlist, DEF or SPEF stops
make, a line that the netlist or DEF reader does not understand is a FAIL,
and each simulation and router session has a time-out, after which the
missing summary line fails the target. We saw this with time-outs of 0.2 s
on the lane's shift run and 2 s on flat timing.

Open
----

* The routed netlists and SPEF do not exist yet. Once they do, the checks
  run on them with ``CHECKED_STAGE=6_final`` and the SPEF files given as
  ``LANE_SPEF_SS``, ``LANE_SPEF_FF``, ``TOP_SPEF_SS`` and ``TOP_SPEF_FF``.
* Skew is the spread of late clock arrivals over a set of registers, which is
  stricter than the skew between registers joined by a path. The SRAMs' clock
  pins are left out of the core_clk sets.
* A lane's own insertion counts from the driver of the net that enters its
  ``core_clk`` pin, so the top's wire up to the pin is counted in the lane.
* The floorplan check counts every cell but the taps, so on a database with
  fill cells its utilization will read too high. It has to leave fill and
  decap cells out before the utilization target can run on the routed
  levels.
