The timing ECO of release 1.2
=============================

The run record of the 1.1 layouts at 909 ps (runs/grade_1g1_start.rst) put every failing class
down to cell choice on routed wires, so release 1.2 is one routed repair on each level's 1.1
database at 909 ps, with threshold swaps to SLVT allowed (speed/speed.mk, flow/speed_repair.tcl).
The repair aims at +25 ps of setup in the flow's timing, which covers the grade's +10 ps aim, the
4.6 ps by which flat timing read the lanes worse than the lane alone in 1.1, and the few
picoseconds by which the flow's timer reads kinder than sign-off. Hold is repaired at both corners
in the flow's merged mode, so that the shift hops are repaired along with the functional paths
(review R5-2). The lane is repaired first and the top reads its 1.2 views.

Three runs
----------

The first run repaired both levels as they were. The lane closed in one round (+25.8 ps at SS, 106
cells swapped to SLVT, 21 resized, 83 added). The top stopped at -1.1 ps after three rounds, with 2
swaps and 1 resize: the one failing end was ``scan_out[8]`` in func, whose path runs through a
port buffer that the flow keeps out of repair, and the repair found no move that paid, so it left
the ``align_start`` cone at +6.6 ps in flat timing as well.

The second run gave a port buffer whose port misses the repair's aim the SLVT cell of its size,
which keeps its footprint and wires, before the repair. Five top port buffers took SLVT
(``hist_ready`` and the four ``scan_out[4L]`` of the lanes' rx_clk chains). The top then reached
+6.0 ps, the ``align_start`` cone +29.2 ps flat, and the four scan outputs stayed the worst ends
(+6.9 ps flat). Their path:

::

    192.7 ^ u_lane2/u_fifo.entry[1][89]/CLK (SDFHx4, after the lane's rx_clk tree)
    271.7 v u_lane2/u_fifo.entry[1][89]/QN
    334.0 v u_lane2/scan_out_buffer_0/Y (BUFx2_ASAP7_75t_L)
    371.6 v port_buffer_scan_out_8860/Y (BUFx2_ASAP7_75t_SL)
    379.0   data required time (909 - 30 - 500 ps from the rx_clk2 pin)

The top times ``scan_out[4L]`` from its own rx_clk pin, since it has no rx_clk register, while the
lane's budget for ``scan_out[0]`` counts from the mean rx_clk arrival in the lane and leaves the
path far inside it. The third run therefore holds ``scan_out[0]`` in the lane's stages, which name
no mode, to the top's need counted from the pin as well (constraints/trg_lane_speed.sdc: 500 ps and
40 ps for the top's buffer and wire). Sign-off still reads the lane's own constraints.

Results
-------

Flow timing at 909 ps: the stage summaries (SS setup, FF hold in the flow's merged mode, with the
lane's 10 ps guard on its slow ports), and scripts/reports/grade_paths.tcl for the 1.1 layouts and
for flat timing, on the builds of commits 3eb3ee2 (1.1) and 3f774ed (1.2):

=================================== ============== ============== ==============
Figure                              1.1 at 909 ps  1.2, first run 1.2, third run
=================================== ============== ============== ==============
lane setup at SS                    -8.4 ps        +25.8 ps       +25.8 ps
top setup at SS (top alone)         -21.0 ps       -1.1 ps        +23.8 ps
flat setup at SS                    -18.7 ps       -0.1 ps        +24.8 ps
lane and top hold at FF             +6.6, +12.1 ps +6.6, +12.1 ps +6.6, +12.1 ps
lane cells swapped, resized, added                 106, 21, 83    104, 21, 79
top cells swapped, resized, added                  2, 1, 0        9 and 5 port
                                                                  buffers, 4, 1
=================================== ============== ============== ==============

The lane's SLVT cells rose from 307 to 417 of 41,791 (1.0%), the top's from 277 to 287 of 9,437. The lane
abstract equals that of 1.1 (``make check-speed-abstract``), and the routed 1.2 netlists are proved equal
to the RTL of 1.1 by the equivalence checker (``make speed-checks``). The sign-off figures of both grades are in
the release run (runs/release_1_2.rst).
