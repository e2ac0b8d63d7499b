Project checks on the routed levels
===================================

Both levels now reach GDS, so we ran the project checks on the final stage
(``6_final``) of the lane and of the top. Scan shift reads the final
netlists, the SLVT share the final DEFs, utilization the final databases, and
flat timing the final netlists with the SPEF that the final stage extracts for
each level. The four-state run reads the RTL as before. The checks are now
part of the Makefile and take ``CHECKED_STAGE=6_final`` by default.

The runs were made on commit 69cc18f with this change, in a copy of the build
folder::

    make -k checks BUILD=/var/cache/trg/hbuild_checks THREADS=4
    make -k check-faults BUILD=/var/cache/trg/hbuild_checks THREADS=4

The stage stamps name their inputs by path, so in the new folder the first
``make -k checks`` rebuilt the lane from the floorplan on, its final views and
the top from synthesis on, and took 243 s in all. The rebuilt netlists and
SPEF files of both levels are the same, byte for byte, as those in ``build/``.
The figures below are those of the second ``make -k checks`` (47 s) and of
``make -k check-faults`` (32 s).

========================= ================================== ===================================
Target                    Input                              Result
========================= ================================== ===================================
``check-scan-lane``       final lane netlist                 4 of 4 chains shift, pass
``check-scan-top``        final top netlist with the lane's  20 of 20 chains shift, pass
``check-four-state``      RTL of ``trg_top``                 10 of 10 outputs known, pass
``check-slvt``            final DEF of both levels           lane 0.8%, top 2.9%, pass
``check-utilization``     final database of both levels      lane 57.2% pass, top 84.1% **fail**
``check-flat-timing``     final netlists and SPEF            every item passes, func and shift
========================= ================================== ===================================

Scan shift and chain ends
-------------------------

The chains were traced and shifted as in the first run. The lengths have not
changed since placement, and every one of the 34,997 scan flops of the
hierarchy lies on a chain. Every chain shifted 96 bits through, in a run of
3,858 cycles.

The trace now also names the last flop of each chain and fails when it is the
first stage of a synchronizer (an instance ``*_sync.stage1``). No chain ends
on one. The lane's chains end on ``u_fifo.entry[1][129]``,
``data_delay[130]``, ``sample_out[123]`` and ``u_ring_node.in_port[5]``, and
the top's own chains on ``burst_window[7]``, ``u_readout.read_select[1]``,
``u_timestamp.high[15]`` and ``u_ring_master.ring_out[1]``.

SLVT share and utilization
--------------------------

The floorplan check counted fill cells as cell area, which made a routed
level look full. It now leaves fill cells out as it does taps, and reports
``routed_utilization`` on a final database with the limits it applies after
placement.

======== ================================ ===================================== ==========
Level    SLVT share                       Utilization                           Limits
======== ================================ ===================================== ==========
trg_lane 0.8% (313 of 41,356 cells)       57.2% of the core                     35%, 70%
trg_top  2.9% (459 of 15,574 cells)       84.1% of the tapped rows              35%, 75%
======== ================================ ===================================== ==========

The top fails its utilization limit. Its own cells grew from 1,158 um2 at
placement to 1,825 um2 after routing, on about 2,170 um2 of tapped rows. Hold
repair added 6,390 HB delay cells (455 um2), where the placed top had none,
and the clock trees and repair added 2,388 buffers (210 um2). The top's rows
follow from its synthesized cells at 52%, and these cells are not in that
estimate. Either the top's bands must grow or hold must be met with fewer
cells. The lane has room left.

Flat timing
-----------

The router timed the top with each lane instance linked to the final lane
netlist, in one session for each of func and shift at SS and FF. The top's
SPEF was read for the top and the lane's SPEF once for each instance under its
path. There is only one extraction corner, so the same SPEF serves SS and FF,
and each log says so in a NOTE line. The check now also gives the worst setup
slack of the whole flat design at SS, the worst hold slack at both corners and
the number of endpoints below zero.

In func the receive items of the four lanes agree within 0.1 ps, and the
core_clk insertion inside the lanes differs by up to 5.7 ps. In shift the
receive hold slack differs by up to 11.8 ps. Lane 0:

================================ ============ ============ ============
Item (func)                      SS           FF           Limit
================================ ============ ============ ============
setup slack, whole design        +13.4 ps     +220.6 ps    0 at SS
hold slack, whole design         +31.6 ps     +7.4 ps      0
endpoints below zero             0            0            0
capture flops found              129          129          129
rx setup slack                   +468.8 ps    +518.5 ps    0
rx hold slack                    +31.6 ps     +46.7 ps     0
rx data spread, 129 bits         38.7 ps      16.8 ps      40 ps
rx_clk skew at capture flops     16.1 ps      17.3 ps      80 ps
rx_clk insertion                 156.6 ps     99.6 ps      350 ps
core_clk skew in the lane        16.0 ps      13.0 ps      80 ps
core_clk insertion in the lane   323.1 ps     195.4 ps     350 ps
core_clk skew, top registers     30.3 ps      30.7 ps      80 ps
core_clk skew, hierarchy         52.4 ps      47.5 ps      100 ps
core_clk insertion from top pin  513.4 ps     313.8 ps     600 ps
================================ ============ ============ ============

In shift the whole design has +359.5 ps of setup at SS and +33.2 ps and
+11.3 ps of hold at SS and FF, with no endpoint below zero. The receive paths
keep at least +105 ps of hold there.

Two figures are close to their limits. The data spread at SS leaves 1.3 ps,
and it is now set by the data bits themselves (``rx_data[93]`` takes 103.6 ps
from pin to flop and ``rx_data[3]`` 142.3 ps), not by ``rx_valid`` as at
placement. The core_clk insertion inside the lanes is 320.6 to 326.3 ps at SS
against 350 ps.

Each session lists 98 drivers without parasitics. All of them are outputs of
full adders (``CON`` and ``SN``) whose nets have no load, 23 in each lane and
two in the top, so no timed net lacks its wires.

Bad inputs
----------

Each check was run once on a bad input of its own in ``make -k
check-faults``, and failed on it:

================================= ========================================== ==========================================
Target                            Bad input                                  Line printed
================================= ========================================== ==========================================
``check-scan-fault``              final lane netlist with ``SE`` of          ``FAIL scan_chain_1 expected length 3761
                                  ``u_crossing.s2_a_mid[10][6]`` tied to 0   inverted``, 50 of 96 bits wrong
``check-scan-sync-fault``         final lane netlist in which                ``FAIL scan_chain_ends 1 of 4 chains end
                                  ``u_fifo.u_wr_ptr_sync.stage1[0]`` and     on a synchronizer's first stage``
                                  ``data_delay[130]``, the last flop of
                                  chain 1, trade names
``check-four-state-fault``        RTL without the reset of ``trig_lane``     ``FAIL four_state trig_lane unknown in
                                                                             730 samples``
``check-slvt-fault``              final lane DEF with every LVT cell as      ``FAIL slvt_share trg_lane 93.2%``
                                  SLVT
``check-utilization-fault``       final lane database with unplaced decap    ``FAIL utilization trg_lane 82.2% of the
                                  cells of a quarter of the core's area      core``
``check-flat-timing-fault``       final lane netlist with the                ``FAIL func SS u_lane0 rx_clk_skew 203.3
                                  ``rx_data[5]`` capture clock behind three  ps`` and ``FAIL func SS hierarchy
                                  delay cells                                hold_slack -154.1 ps``, 8 endpoints
``check-flat-timing-setup-fault`` final lane netlist with the ``rx_data[5]`` ``FAIL func SS hierarchy setup_slack
                                  data behind twelve added delay cells       -473.7 ps``, 4 endpoints
================================= ========================================== ==========================================

The chain end fault changes names only, so its shift run still passes and the
chain trace alone fails it. A check that cannot run fails as well. We saw
``make check-flat-timing`` stop on a SPEF file that does not exist, and fail
all four sessions with a time-out of 3 s.

Not checked
-----------

* Wire parasitics at SS and FF come from the one extraction, so wire RC does
  not follow the corner. TT was not timed.
* Setup at FF is only noted, as the timing plan holds setup at SS.
* The shift run has no cell delays, so shift timing rests on flat timing in
  shift mode. Capture with ``scan_en`` low was not simulated.
* The four-state run reads the RTL, not the final netlists.
* The chain end check goes by instance names. That each chain holds the flops
  of one clock domain was not checked on the netlist.
* The utilization limits are those that the floorplan check applies after
  placement. The specification gives no separate limit for a routed level.

Run on the final layouts
------------------------

We ran ``make -k checks`` again on the flow of commit a9003a7 (SRAM clocks
three levels ahead, M2 rails and the denser mesh at the top). Every check
passed but flat setup in func at SS, which read -13.3 ps on one endpoint::

    Startpoint: u_lane2/data_delay[130]$_DFF_P_
    Endpoint: scan_out[9] (output port clocked by core_clk)
                     -500.0  863.3   output external delay
                             -13.3   slack (VIOLATED)

The top's own timing reads +31.2 ps on the same path. The flat session had
read the top's SDC afresh, so ``at_mean_arrival core_clk`` took the mean over
all 35,000 registers of the hierarchy and chose a lane register at 387 ps as
the reference of the port budget, where the top's own timing chose a top
register at about 439 ps. The check now reads the per-mode SDC that ``make
handoff`` writes from the routed top, with the reference pins resolved, which
is also what the top is delivered with (commit c71ebbe). The path carries
three HB3 hold cells (about 250 ps at SS) that the top's repair inserted
before the tree was final; at FF its hold slack is now +110 ps, so they could
go in a later ECO.

========================= ===================================================
Item                      Result, commit c71ebbe
========================= ===================================================
scan shift                4 of 4 lane chains, 20 of 20 top chains, 34,997
                          flops, no chain ends on a synchronizer
four-state run            10 of 10 outputs known after reset
SLVT share                lane 0.8%, top 3.6%
utilization               lane 56.8%, top 73.1% (limit 75%)
flat timing, func         setup +32.1 ps at SS, hold +28.3 ps at SS and
                          +6.9 ps at FF
flat timing, shift        setup +439.9 ps at SS, hold +27.0 ps at SS and
                          +6.9 ps at FF
receive table, SS         every lane: capture setup +468.2 ps, hold +31.1
                          ps, rx_clk skew 17.1 ps, insertion 157.1 ps, data
                          spread 39.7 to 39.8 ps (limit 40)
receive table, FF         data spread 17.2 ps
core_clk, SS              lane skew 12.6 ps and insertion 309.8 to 322.3
                          ps, top skew 26.9 ps, hierarchy skew 82.4 ps and
                          insertion 516.0 ps
abutted receive ports     524 of 524 top pins on their lane pins, 130 of
                          130 lane receive inputs on one buffer or delay cell
========================= ===================================================

All fault targets failed as they should, the new ``check-abutted-fault`` on
a top with lane 1 lifted by 1 um.

The receive data spread leaves 0.2 ps at SS. It is set by the wires from the
pins to the delay cells of the bits furthest from their capture flops, and
the flow does nothing to hold it, so it could break after any change to the
lane's placement.
