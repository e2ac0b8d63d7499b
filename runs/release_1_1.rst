Release 1.1 run
===============

We ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` on a
clean clone of commit 1e866a0 with an empty build folder. It took 53.8
minutes and exited 0. The run rebuilt the 1.0 databases, found them equal to
eco/base_1.0.txt, ran the ECO of both levels, wrote the 1.1 hand-off views,
ran both sign-offs and then every project check, ECO check and fault target.

::

    PASS base_record: the rebuilt base in build/ equals the 1.0 base in eco/base_1.0.txt
    eco route: 79 nets changed since 1.0, 0 of them only unwired
    eco route: 98 nets changed since 1.0, 0 of them only unwired
    SIGNOFF PASS trg_lane: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN trg_top (not signed off): 27 passed; open: parasitics, electrical; not applicable: lock, antenna, rebuilt, faults, record
    PASS func SS hierarchy setup_slack            72.3 ps, at least 0 ps, 0 endpoints below 0
    PASS func FF hierarchy hold_slack              7.4 ps, at least 0 ps, 0 endpoints below 0
    PASS func SS hierarchy core_clk_skew          50.8 ps, at most 100 ps
    PASS capture_table: 4 lanes at SS and FF, every figure within budget, written to doc/capture_table.rst
    PASS handoff_readback: both modes at SS and FF agree with sign-off
    PASS abstract_pins: size, 456 pins and 891 obstruction shapes equal in build/trg_lane/final_views/trg_lane.lef and build/eco/trg_lane/final_views/trg_lane.lef
    PASS random_start 48 of 48 seeds
    PASS late_lanes
    PASS apply_cut

The lock check is not applicable in a clone outside the project's folder. The
two open items of the top are the 'tool:' rows of release 1.0, which sign-off
1.6d still reads the same way. The equivalence tool proved the patched top
netlist and both routed netlists equal to their RTL, and every fault target
failed as it should, among them ``eco-bench-fault``::

    eco-bench-fault: late_lanes fails on the 1.0 RTL with: ring command 15 (a0100000) came back as c0100072, expected c01000f0 under mask fffffffc

Two faults of the first whole build of 1.1 in the working tree (commit
9bb1b9b) were fixed before this run. Flat timing found the top's core_clk skew
at 273.8 ps at SS, because two top spare flops hung on nets that clock a lane
and the SRAMs (runs/spare_cells.rst). The hand-off read-back found the
delivered SPEF 27 ps below sign-off on a reset path that the patch had
lengthened by 14.5 fF (runs/eco_patch.rst).

============================================ ============== ============== ==============
Figure                                       1.0            1.1 first      1.1 release
============================================ ============== ============== ==============
lane setup at SS, hold at FF (ps)            +80.1, +0.8    +80.2, +7.3    +80.2, +7.3
top setup at SS, hold at FF (ps)             +89.1, +11.3   +85.4, +11.3   +89.7, +11.3
flat setup at SS, hold at FF (ps)            +78.0, +7.4    failed skew    +72.3, +7.4
top core_clk skew in flat timing, SS (ps)    not recorded   273.8          39.5
hand-off read-back, worst gap (ps)           within 20      27.15          within 20
============================================ ============== ============== ==============

Not examined: the worst path of flat timing, whose setup is 5.7 ps below
1.0's. ``.ci/run`` on a clean clone of commit 1e866a0 passed in 19.6 minutes
with only PATH, HOME and CI set, while this run used the same machine. A clean clone of commit
e3283aa, which adds this record, passed it in 15.0 minutes on the machine
alone.
