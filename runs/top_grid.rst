Supply of the lanes in the top
==============================

The first top grid drew its own M7 to M9 straps over each lane, offset from
the lane's corner. They met the lanes' M6 pins, but not the top's straps
above the lanes, and the grid check of the CI script failed::

    FAIL grid_VDD
    FAIL grid_VSS

The grid fell into five parts, the top and one for each lane. Each part had its own M9 pins, so a bump above each lane would have fed it,
but the lanes would not share the top's mesh. The top's M7 and M9 straps now
run from the north edge down over the lanes, where M7 meets the lanes' M6
pins, and only M8 is added over each lane to join them.

================ ========================= ==============================
Check            Before                    After
================ ========================= ==============================
Grid of VDD/VSS  5 parts, lanes cut off    one part
V6 vias per lane not counted               counted by the floorplan check
================ ========================= ==============================

IR drop was not run.
