Balanced scan chains
====================

Each chain used to hold the flops of one clock domain. The lane's four
chains held 656 (rx_clk), 3,761 and 3,762 (core_clk) and 57 (ring_clk)
flops, and the top's own chains 646, 646, 646 and 115. A scan load takes as
many shift cycles as the longest chain, so the lane needed 3,762 cycles
against a mean of 2,059, and every top load followed the lane.

The stitch step now takes each chain as a list of domains in shift order
(``core_clk+rx_clk:0`` in ``flow/config.mk``). The smallest domain is shared
out first and core_clk fills what is left, so that all chains of a level are
equal to within one flop. Where a chain leaves core_clk it passes a DLLx1
lockup latch on the clock net of the flop before it, placed beside the flop
after it. Every chain ends in the domain it ended in before, so the scan
output budgets did not change. From ``build/trg_lane/logs/3_stitch.log`` and
the top's log of the same build::

    chain  0: scan_lockup_0_0 on core_clk, 10.9 um from the flop before it to the flop after it
    chain  0:  2059 flops, 1 lockup latches, domains core_clk > rx_clk, last u_fifo.entry\[1\]\[129\]$_DFFE_PP_
    chain  3: scan_lockup_3_0 on core_clk, 29.7 um from the flop before it to the flop after it
    chain  3:  2059 flops, 1 lockup latches, domains core_clk > ring_clk, last u_ring_node.in_port\[5\]$_DFF_P_
    chain 19: scan_lockup_19_0 on core_clk, 63.4 um from the flop before it to the flop after it
    chain 19:   514 flops, 1 lockup latches, domains core_clk > ring_clk, last u_ring_master.ring_out\[0\]$_DFF_P_

The placed check now fails a chain more than 10% from its level's mean, and
the scan shift check fails a change of clock tree without a latch on the
tree of the flop before it. ``make check-scan-balance-fault`` (lane chain 1
gives a quarter of its flops to chain 2) and ``make check-scan-lockup-fault``
(the first lockup latch made a buffer) fail as they should::

    FAIL scan_chain_lengths           lengths 2059/1545/2573/2059, mean 2059.0, chains outside 10%: 1 2
    FAIL scan_lockups 1 of 2 changes of clock tree without a lockup latch (trg_lane:scan_in[0] enters ...)

Choice of stitch
----------------

The latch adds a sink to a clock tree, and the tree builder answered the
two extra core_clk sinks of the lane with another tree. With the latch
beside the flop before it, the lane's core_clk tree grew from 242 to 261
buffers and the tree step placed 1,536 hold buffers against 1,082. We then
built these variants to GDS (flow reports at SS and FF, ``make final-lane
final-views-lane final-top``):

=================================== ============= =========== ================ =================================
Variant                             Hold buffers, Lane cells  Lane setup, hold Top
                                    lane tree                 (flow)
=================================== ============= =========== ================ =================================
before (commit 3b6903b)             1,082         40,643      +22.0, +6.9 ps   12,020 cells, +19.3, +11.3 ps
core_clk first, latch beside flop   1,536         41,096      +21.9, +8.3 ps   15,210 cells, +3.5, +8.2 ps
before
core_clk first, latch beside flop   1,032         40,547      +22.1, +6.0 ps   12,359 cells, +26.3, +7.5 ps
after (kept)
small domain first, latch beside    1,900         41,547      +10.7, +5.1 ps   13,598 cells, +42.3, +7.0 ps
flop before
core_clk first, latch midway        1,554         41,067      +18.8, +5.1 ps   no detailed route: hold -18.4 ps
core_clk first, chain 3 ring_clk    1,125         40,708      +9.6, +5.5 ps    no detailed route: hold -36.4 ps
first
=================================== ============= =========== ================ =================================

The top swung with the lane's views as much as with its own chains. On the
kept lane, the top's own chains with ring_clk first gave -87.0 and -49.6 ps
of setup at global route, and the top's chains of commit 3b6903b gave
-170.5 ps. The kept top chains on the lane views of commit 3b6903b gave
-62.3 ps of hold at global route. None of these reached detailed routing.
The kept lane's model reaches its core_clk registers 228 to 279 ps after the
pin at SS, against 244 to 286 ps before, and the top's core_clk tree came
out with 63 buffers in place of 81. Three levels above the leaf is then the
root net of that tree, so the SRAM clock buffers hang on the root net and
see a slow edge. Feeding them two levels above the leaf gave 5,187 hold
buffers at global route, and a shared buffer on the root net gave 4,710.

Results
-------

Trial sign-off ``--only timing,crossings,structure`` on the build of commit
41fc041 (``build/so_lane_scan``, ``build/so_top_final``) and ``make -k
checks`` on the same build:

============================================ ================== ==================
Figure                                       Before             After
============================================ ================== ==================
lane chains                                  656, 3,761, 3,762, 2,059 each
                                             57
top chains                                   646, 646, 646, 115 513, 513, 513, 514
shift cycles for a full load                 3,762              2,059
lockup latches                               none               2 a lane, 1 in the
                                                                top
lane setup at SS, hold at FF                 +37.4, +6.8 ps     +36.2, +6.2 ps
top setup at SS, hold at FF                  +62.4, +11.6 ps    +45.9, +7.7 ps
flat timing func, setup SS and hold FF       +32.1, +6.9 ps     +38.3, +6.5 ps
flat timing shift, setup SS and hold FF      +439.9, +6.9 ps    +444.5, +6.5 ps
rx_clk skew, insertion, data spread (SS)     17.1, 157.1,       17.2, 157.4,
                                             39.8 ps            39.8 ps
lane core_clk insertion (SS)                 322.3 ps           311.1 ps
hierarchy core_clk skew, insertion (SS)      82.4, 516.0 ps     82.4, 500.2 ps
lane and top cells (flow)                    40,643, 12,020     40,547, 12,359
top utilization of the tapped rows           73.1%              76.1%, over 75%
============================================ ================== ==================

The before column is the whole sign-off of the flow of commit a9003a7 and
the checks of commit c71ebbe. Both modes pass timing, crossings and
structure in the lane, and the latches are listed as allowed latches. In the
top, crossings, structure, slack, clocks and the constraint checks pass,
parasitics and port_buffers stay open on the two rows of signoff/pending,
and electrical fails on the two SRAM clock buffers with the slowest edge::

    fail slew/func/SS: 2 pins over; worst u_history_g_lane__3___g_part__2___u_sram_u_macro_clock/A 0.3208 ns (at most 0.32), ...

The latches need no hold cells. In shift at FF the flop after each latch
has about half the 10 ns period of hold slack, and the path into the latch,
where launch and capture share an edge, keeps 34 to 61 ps (from
``timing/shift/FF/sta.tsv`` of both runs)::

    slack min hold 0.033722 scan_lockup_0_0/D         u_fifo.hold[3]$_DFF_P_/QN
    slack min hold 4.975797 u_capture.cap_data[0]$_DFF_P_/SI scan_lockup_0_0/Q
    slack min hold 0.060786 scan_lockup_19_0/D        u_readout.queue[141]$_DFFE_PP_/QN
    slack min hold 5.019851 u_ring_master.apply_data[6]$_DFFE_PP_/SI scan_lockup_19_0/Q

In func the path from ``scan_lockup_0_0`` into the first rx_clk flop is the
only core_clk to rx_clk path and meets setup at SS by 222 ps.

The scan shift check passes all 4 lane chains and all 20 top chains, the
top's run through the lanes, with 9 changes of clock tree and a latch at
each. Every fault target of ``make check-faults`` fails as it should.

``make ci`` on commit bdcd0d1 passed in 19.8 minutes on the loaded machine.
The placed lane with its latches is proved equal to the RTL (``Verdict:
EQUIVALENT``), the placed check passes both levels with chains of
2059/2059/2059/2059 and 513/513/513/514 flops, and
``check-scan-balance-fault`` fails as it should.

Failed and unchecked
--------------------

* The top misses its utilization limit (76.1% against 75%) and the slew
  limit on two SRAM clock buffer inputs (0.3208 ns against 0.32 ns). Both
  come from the top's tree on the new lane views, not from its chains.
* Setup and hold moved the wrong way: lane setup by 1.2 ps and hold by
  0.6 ps, top setup by 16.5 ps and hold by 3.9 ps, flat hold by 0.4 ps,
  rx_clk skew by 0.1 ps and insertion by 0.3 ps.
* Not run on this build: the whole sign-off, the equivalence and
  gate-level runs of the routed netlists, DRC and LVS.
