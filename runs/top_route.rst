Top clock tree, hold and route
==============================

The top was taken to GDS with ``make final-top`` against the routed lane's
views. Four faults stopped it on the way.

Receive clocks. The tree builder buffered each rx_clkN on its way to the
lane pin. The only rows lie above the lanes, so the buffer stood 170 um
north of the pin it fed, with 183 ps of insertion and a 208 ps slew at the
lane pin. The lane's hold arc of 103 ps on rx_data then failed by up to
75 ps. The tree stage now removes every tree buffer on the rx_clkN nets.

Hold. At FF after the tree 2,129 endpoints missed hold: 856 SRAM inputs
and most of the 768 lane output bits, in both modes. Hold repair stopped at
its default limit of a fifth of the cells::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 1827 buffers

We freed the HB delay cells for hold repair at the top and raised the limit
to 60%. About 5,000 hold cells went in, and the cell area rose from 1,163 to
1,653 um2, most of it in the spine band between the lanes and the SRAMs.

Congestion. Global routing then overflowed on 192 gcell edges in the spine.
With the top's layer adjustment at 0.05 one edge remains over by one track,
which the detailed router clears, so the top allows two edges
(``ROUTE_ENTRY_OVERFLOW``).

Detailed route. The SRAMs were placed by location, off the M4 tracks, and
1,668 SRAM pins had no access point (``DRT-0073``). The lanes stood off the
M5 track grid, which left 3,196 markers over the lanes. The north pins sat
on M5 supply straps that ran to the die edge, ten of them shorted to VSS,
and abutting SRAM pairs kept 0.02 um between their M4 obstructions. The
floorplan now places SRAMs and lanes with ``place_macro``, puts each lane
origin on a multiple of 0.432 um, keeps two sites between SRAM pairs and
ends the rows 0.54 um below the north edge.

========================= ============== ============== ============
Figure                    Lanes off grid Lanes on grid  Final
========================= ============== ============== ============
Router markers            3,196          26             0
Global route overflow     1 edge         1 edge         1 edge
Setup WNS at SS           not extracted  +24.8 ps (est) +67.3 ps
Hold WNS at FF            not extracted  +1.7 ps (est)  +5.2 ps
Cells                     15,434         14,663         13,270
========================= ============== ============== ============

The router does not extract a layout with shorts, so the middle column is
timed on placement estimates. The final figures are from the flow's own
extraction, with the lanes and the typical-only SRAM as Liberty models, so
they are estimates until flat timing is run. The top's GDS holds the lane's own GDS, merged by
``scripts/merge_gds.py``, and the SRAMs as empty cells.

Not checked here: flat timing across the hierarchy.
