Test clock mux of kit cells
===========================

The wrapper trg_clock_mux held ``test_mode ? clk_scan : clk_func`` and was
left to synthesis, which made each of the five muxes an OA222x2 with each
clock on two pins (A2 and C1 for scan_clk, B2 and C2 for the functional
clock, A1 and B1 on test_mode and its inverse). Repair later made them SLVT.
In the routed lane of the flow of commit a9003a7 this cost two things:

* The tree builder took the two core_clk pins of the mux for two sinks and
  put two buffers ahead of it. core_clk reached the mux output 79.5 ps after
  the pin at SS, and the lane's core_clk insertion was 322.3 ps of its 350.
* The OA222 rises more slowly than it falls, so the rx_clk high pulse at the
  capture flops was 441.8 ps at SS, 58 ps short of half the period.

The wrapper now instantiates an INVx1 on test_mode and an AO22x2, with the
functional clock on A1, the inverted select on A2, scan_clk on B1 and
test_mode on B2, in the form of the clock gate wrapper. Simulation takes the
kit's cell functions, as it does for the clock gate. Synthesis keeps both
cells under their RTL names at all five muxes (tools/log_excerpts.rst,
Synthesis of the test clock mux). The layout flow finds each mux on scan_clk,
places it before global placement at the pin of its functional clock, fixes
it and keeps it and its inverter from resizing::

    clock mux u_core_clk_mux.u_select (AO22x2_ASAP7_75t_L) of core_clk at (48.060, 168.210)
    clock mux u_ring_clk_mux.u_select (AO22x2_ASAP7_75t_L) of ring_clk at (48.276, 167.940)
    clock mux u_rx_clk_mux.u_select (AO22x2_ASAP7_75t_L) of rx_clk at (33.804, 0.540)
    clock mux u_core_clock_mux.u_select (AO22x2_ASAP7_75t_L) of core_clk at (147.420, 221.130)
    clock mux u_ring_clock_mux.u_select (AO22x2_ASAP7_75t_L) of ring_clk at (146.880, 221.130)

core_clk now reaches the mux output 52.3 ps after the lane pin at SS, through
one tree buffer. In the first top built this way, the SRAM clock buffers,
which climb three tree levels above their leaf, ended on the mux output. The
mux then drove the root buffer and twelve SRAM buffers along the SRAM row,
took 162 ps at SS, and the top stopped before detailed routing with -61.2 ps
of hold at SS. The tree stage now hangs those SRAM buffers on a buffer of
their own beside the mux.

The pulse figures are the narrowest high and low pulse at the 129 capture
flops in func, from the late opening and the early closing edge with no
pessimism credit, on the routed lane with its own extraction. The insertion
and skew figures come from flat timing.

================================================ ============ ============ ============ ============
Figure (ps)                                      a9003a7, SS  4db3929, SS  a9003a7, FF  4db3929, FF
================================================ ============ ============ ============ ============
rx_clk high pulse at the capture flops           441.8        480.6        465.6        487.5
rx_clk low pulse at the capture flops            455.1        471.3        474.1        485.6
rx_clk insertion at the capture flops            157.1        151.9        100.3        89.4
rx_clk skew at the capture flops                 17.1         3.2          18.3         3.7
core_clk insertion in a lane, worst lane         322.3        284.9        195.6        171.4
core_clk skew over the hierarchy                 82.4         47.8         34.7         25.0
core_clk insertion over the hierarchy            516.0        459.1        291.4        266.3
lane sign-off pulse width slack, func            424.5        425.7        462.5        463.8
top sign-off pulse width slack, func             359.9        372.7        422.9        432.6
================================================ ============ ============ ============ ============

The lane's sign-off runs (``signoff run signoff/trg_lane.toml --only
design,bench,rtl,slack,clocks,electrical`` on the build of commit 6e72ed6,
then ``--only slack,clocks,electrical`` on commit 4db3929) passed every item.
The bench passed its 18 items on the RTL, the rtl check matched the routed
netlist to the RTL in 5 of 5 items, and the lane's equivalence target of the
CI flow (``make ci-flow``) proved the stitched netlist equal to the RTL. The
top's run of ``slack,clocks,electrical`` on commit 4db3929 passed slack and
clocks, and electrical stays open on its listed port_buffers item alone.

On the build of commit 4db3929 the top's rtl check passed 6 of 6 items, and
the gate-level runs passed 24 of 24 at each level, on the synthesized and the
final netlists. The CI's sign-off steps passed as well: design, bench and
coverage of the top with the placed lane's views, and the early runs of both
placed levels (sdc, constrained, exceptions, placement).

The wrapper's expression was the place of one mutant in the whole sign-off of
a9003a7 (``clk_out inverted`` in u_lane3's rx_clk mux, a survivor). Kit cells
take no mutant, so the draw now puts that one elsewhere. The top's mutants
run of the CI steps caught 27 of 30 over all modules and 15 of 20 in control
logic, against 26 of 30 and 15 of 20 before.

The whole sign-off runs of both levels on the same build failed only on the
recorded figures and, at the top, on the lane's resulting verdict
(runs/rx_capture_band.rst). The top's own mutants were 27 of 30 and 15 of 20.
The lane's mutants were 27 of 30 and 16 of 20 as
before, and branch coverage rose from 98.98% to 99.32%, since the wrapper's
branch that no run took is gone.
