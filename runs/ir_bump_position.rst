Drop against the bump position
==============================

The top's drop analysis assumed one bump position: VDD bumps at (25 + 50i,
25 + 50j) um on the die, VSS 25 um off both ways, each bump fed as three
points on every M9 strap of its rail under a 16 um pad. We moved the grid by
half a pitch in x, in y and in both with ``make ir-bump-shifts``, which
writes each moved set of feed points with ``scripts/bump_sources.py --shift``
and runs ``signoff run signoff/trg_top.toml --only power,ir`` on it. Each
position ran as a call of its own (``IR_POSITIONS=x`` and so on, with
``base`` for the assumed grid), side by side. Power was 147.3 mW (TT, func,
workload) in every run.

Cause
-----

On the routed top of the flow of commit a9003a7 two positions failed::

    FAIL ir_position x: VDD 1.605 % (at most 1.6), 11.20 mV at u_history.g_lane[0].g_part[0].u_sram.u_macro (8.414, 195.6)
    FAIL ir_position y: VSS 1.737 % (at most 1.6), 12.20 mV at u_history.g_lane[0].g_part[0].u_sram.u_macro (8.414, 195.216)

At every position the worst point is one of the two SRAMs at the ends of the
SRAM row, on the rail whose nearest bump column is furthest away. With the
grid 25 um east the nearest VDD column of the west SRAM (x = 0 to 16.8 um)
stands at x = 50 um, and its nearest row at y = 175 um, 20 um below the
SRAM's centre. The SRAM 2.5 um from a VSS bump (g_lane[2].g_part[1] at the
assumed position) drops 3.9 mV, so most of the 11.2 mV is spent on the way
sideways. In the segment currents of the analysis (``ir/VDD.current.csv``)
M6 carries 1.1 mA across x = 20 um in the SRAM row, and M1 and M2 a few
tens of uA. The M8 straps appear in that file only around their vias, so
their share could not be read from it, but the trials below show it. The M8
and M9 straps were 2.0 um at 7.2 um, 56% of each layer.

Fix
---

We tried each candidate grid by writing the grid alone, putting its supply
nets and pins into the routed DEF in place of the old ones, and running the
drop analysis at the two failing positions. Written alone, the old grid
equals that of the routed top, and the chosen grid gave the same figures
(9.50 and 9.90 mV) as its routed top did afterwards. The likely candidates
were then taken to global route for the cost.

===================================== ====== ====== ====================================
Candidate                             x, VDD y, VSS Global route (setup SS, hold FF)
===================================== ====== ====== ====================================
Grid of commit a9003a7                1.605% 1.737% +44.2 ps, +5.1 ps, 1 edge over
M8 at 6.0 um                          1.415% 1.568% the same
M6 at 0.864 um                        1.387% 1.468% not run
M6 at 0.864 um over the SRAMs only    1.563% 1.667% not run
M6 at 0.864 um, M8 at 6.0 um          1.206% 1.338% +0.6 ps, -21.6 ps, 11 edges, refused
Same, thin M6 in spine and north band 1.227% 1.362% -54.4 ps, +5.4 ps, 2 edges, refused
M7 at 1.088 um, M8 at 6.0 um          1.274% 1.363% not run
M8 and M9 at 6.0 um                   1.357% 1.415% the same
M7 at 1.088 um, M8 and M9 at 6.0 um   1.203% 1.235% -21.7 ps, -31.0 ps, 2 edges, refused
===================================== ====== ====== ====================================

The top routes signals up to M7, so straps on M8 and M9 leave placement and
routing alone. Each change on M6 or M7 that we ran changed the global route
and the repair on it, and the route entry check of the flow refused it. The M8 and M9
straps were already as wide as the technology LEF allows (MAXWIDTH 2.0 um),
and 1.0 um is their spacing at that width, so 6.0 um is the least pitch.
The top's mesh now runs at 6.0 um (``TOP_MESH_PITCH``), 67% of each layer,
and the committed feed points were written anew (``make bump-sources``),
since the M9 straps moved.

Result
------

The top was rebuilt with ``make final-top``. Because ``flow/config.mk``
changed, the lane was rebuilt too, and its netlist, DEF, GDS, SPEF, abstract
and models came out equal byte for byte to those of the reference build, so
the lane's own sign-off stands. Drop at the four positions, before on the
flow of commit a9003a7 and after on the flow of commit 77baf9a:

================== ============= ============= ======== ========
Grid               Before, VDD   Before, VSS   After,   After,
                                               VDD      VSS
================== ============= ============= ======== ========
assumed            1.384%        1.489%        0.996%   1.171%
25 um east         1.605% (fail) 1.017%        1.357%   0.792%
25 um north        0.850%        1.737% (fail) 0.719%   1.415%
25 um east, north  1.168%        1.304%        1.071%   1.041%
================== ============= ============= ======== ========

The worst is VSS with the grid 25 um north, 1.415% (9.90 mV) at the west
SRAM, 0.185% (1.30 mV) under the top's 1.6%. A plain ``make
ir-bump-shifts`` then ran the three moved positions in one call, in 12
minutes, and gave the same figures. At the assumed position the
margin grew from 0.111% to 0.429%. ``make ir-bump-shifts-fault`` runs the
target on a grid of 100 um pitch and fails as it should::

    FAIL ir_position sparse: VDD 6.452 % (at most 1.6), 45.20 mV at u_lane2 (192.186, 84.688)
    FAIL ir_position sparse: VSS 7.125 % (at most 1.6), 49.90 mV at u_lane0 (42.714, 84.752)

Cost
----

The placed DEF differs from the reference only in its supply nets and pins,
the routed netlist is the same file, global route leaves one gcell edge
over by one track as before, and the detailed router ends with no
violation. The denser M8 over the top's M7 signal and clock wires adds coupling
capacitance, which costs up to 1.2 ps:

=============================================== ================ ================
Figure                                          Before           After
=============================================== ================ ================
Sign-off setup slack at SS                      +62.4 ps         +62.1 ps
Sign-off hold slack at FF                       +11.6 ps         +11.8 ps
Flat timing, func setup at SS                   +32.1 ps         +31.5 ps
Flat timing, func hold at FF                    +6.9 ps          +6.9 ps
Flat timing, shift setup at SS                  +439.9 ps        +439.4 ps
core_clk over the hierarchy, skew and insertion 82.4 and 516.0   83.3 and 517.2
Lane core_clk insertion, worst lane             322.3 ps         322.5 ps
rx_clk skew, insertion, data spread, each lane  17.1, 157.1,     17.1, 157.1,
                                                39.8 ps          39.8 ps
=============================================== ================ ================

The sign-off figures before are those of the whole sign-off of the flow of
commit a9003a7, and after those of ``signoff run signoff/trg_top.toml
--only timing`` (SIGNOFF PARTIAL, slack 42 of 42, parasitics and electrical
open on their two pending rows as before). The flat timing before was run
again on the reference build and gave the figures of the README. The flat
timing after (``make check-flat-timing check-abutted``) passes every item.
``signoff run --only grid,macros,routing,drc,lvs`` on the rebuilt top
passes all five. The DRC deck ran on 143 of the die's 713 windows, as the
command chooses, so the M8 and M9 straps at 1.0 um spacing were checked in
those windows and by the detailed router, not over the whole die.

Open
----

* Offsets other than the four are not covered, and some fail. A bump
  counts only where its pad lies wholly on the die, so where a row or
  column of one rail just leaves the die, that rail is fed from the next
  one in, up to 58 um from an end of the SRAM row. We looked for the worst
  offsets by that distance and ran two of them on the new grid::

      FAIL ir_position w1: VSS 1.948 % (at most 1.6), 13.60 mV at u_history.g_lane[3].g_part[2].u_sram.u_macro (300.662, 195.216)
      FAIL ir_position w2: VDD 1.894 % (at most 1.6), 13.30 mV at u_history.g_lane[0].g_part[0].u_sram.u_macro (8.414, 195.6)

  (w1: 2 um east and 14 um north, w2: 27 um east and 39 um north.) The
  integration notes hold the chip to the four analysed positions for this
  reason. Closing the rest needs more metal on M6 or M7, which the flow
  refused above, or bumps whose pads overhang the die counted as feeds.
* The whole sign-off of the rebuilt top was not run, only power, ir,
  timing, grid, macros, routing, DRC and LVS, with the flat timing and
  abutted-port checks. The other project checks (scan shift, four-state,
  SLVT share, utilization) were not run again, since placement and cells
  did not change.
* Current density is not judged, since no limit asks for it.
