First whole sign-off of the lane
================================

We ran ``signoff run signoff/trg_lane.toml --out build/signoff_full/trg_lane
-j 4`` on the first routed lane. It took 24 minutes and 4.8 GB and ended::

    SIGNOFF FAIL trg_lane (not signed off): 21 passed; failed: mutants, gatesim, ir, drc, electrical, record

Slack, clocks, corners, routing, LVS, equivalence and crossings passed. The
failures fall into two groups.

Layout, mended before the next run:

* ``electrical:port_buffers``, 62 inputs drove logic with no buffer
  (``align_start, ring_rst_n, rx_clk, rx_rst_n, strobe_in[0] and 57 more``).
  Repair after placement had removed the buffers that synthesis left at the
  ports. Every switching input now gets a kept BUFx2 at the pin, except the
  receive bits, which have their delay cells, the clock inputs, which the
  tree buffers, and inputs that only feed a hardened block. rx_clk gets its
  BUFx2 ahead of the test clock mux.
* ``ir``, 0.82% on VDD and 0.89% on VSS against 0.4%, worst in the capture
  band. The M5 straps stood 5.4 um apart and the M1 rails carried the
  current between them. The lane's M5 strap pitch is now 2.7 um.

Not layout, left to their owners:

* ``drc:rule/V1.S.3``, 59 markers of V1 corner spacing without an M2
  end cap, which stock blocks do not show.
* ``gatesim``, all 24 items. Both the synthesized and the final netlist fail
  from every random start state (``ERROR cycle 1: unexpected trigger 0:
  lane 2 timestamp 57489406260687``) while the RTL bench passes. A lane
  output seems to depend on registers without reset in the first cycles.
* ``mutants``, 19 of 30 caught (63%, at least 85).
* ``record``, since runs/signoff.csv has no row for the lane yet.

===================== ============ =====================
Figure                Limit        First run
===================== ============ =====================
Setup slack           0            +25.9 ps
Hold slack            0            +11.8 ps
IR drop VDD / VSS     0.4%         0.82% / 0.89%
Unbuffered inputs     0            62
DRC markers judged    0            59 (V1.S.3)
Power                              15.0 mW
===================== ============ =====================
