First placement at 1.0 GHz
==========================

Both levels ran from synthesis through detailed placement at the slow corner
(SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV on cells and nets
and 30 ps of setup uncertainty, all from the committed constraints. Clocks
are ideal, since the clock tree comes later. Both levels have setup slack in
hand, so no path needs an RTL change yet.

========= ============ ============ ============== ========== ===============
Level     Setup WNS    Setup TNS    Hold (ideal)   Cells      Utilization
========= ============ ============ ============== ========== ===============
trg_lane  +70.4 ps     0.0 ps       +10.2 ps       40,216     54.1% planned,
                                                              54.9% placed
trg_top   +195.2 ps    0.0 ps       -8.5 ps        6,723      53.3% planned,
                                                              56.7% placed
========= ============ ============ ============== ========== ===============

Worst paths
-----------

* Lane, core_clk: ``strobe_word[11]`` to
  ``u_strobe_timer.slot_valid[4]``, +70.4 ps. The strobe timer's slot
  assignment is the deepest logic after the port register.
* Lane, rx_clk: ``rx_valid`` through its delay cell and reset gate to
  ``u_capture.cap_valid``, +351.6 ps.
* Top, core_clk: ``hist_ready`` to ``u_readout.hist_data[5]``, +171.3 ps.
* Top, paths into the lanes are timed by the placed lane's model with ideal
  clocks, so they say nothing of the lane's insertion delay yet.

Floorplan
---------

* Lane: core 68.96 x 172.26 um at 54.1%, height 2.50 times the width, 131
  receive pins on the south edge in deserializer order, 902 of every third
  M6 track blocked, 298 single-track M6 supply straps.
* Top: die 316.9 x 225.2 um, lanes on the south edge with 6.48 um channels
  and 8.64 um margins, six facing SRAM pairs with 19.28 um wire channels,
  spine and north bands of 3.24 um each, 53.3% over 2,053 um2 of tapped rows.
* Scan: lane chains of 656 (rx_clk), 3,991 and 3,992 (core_clk) and 57
  (ring_clk) flops; top chains of 646, 646, 646 (core_clk) and 115 (ring_clk).
* SLVT: 0.8% of the lane cells and 0.9% of the top cells after repair.

Faults found on the way
-----------------------

* The first lane floorplan left ``ring_rst_n`` and ``ring_clk`` out of the
  north pins, because the ring pins were picked by the prefix ``ring_``.
  The floorplan check failed on it (``FAIL pin_sides ... ring_rst_n (east,
  not north)``), and the pins are now picked by ``ring_in`` and
  ``ring_out`` alone.
* Placement repair first traded most of the LVT cells for RVT. RVT is now
  barred through placement and stays free for hold repair after the tree.

Not checked
-----------

No clock tree, routing or extraction was run, so there is no DRC count and
hold is only indicative. The top's early sign-off run timed no path into
or out of the lanes, because its configuration does not point at the lane
views yet.
