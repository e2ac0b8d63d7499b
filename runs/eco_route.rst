ECO route, routed repair and finish
===================================

Release 1.1 keeps the routed 1.0 layout of both levels. After the patch and
the spare cells, each level runs two more router sessions on its own folder
in ``build/eco/LEVEL/`` (``eco/route.mk``, ``make eco-lane``, ``eco-top`` or
``eco``):

* ``e3_route.odb`` (``flow/eco_route.tcl``) removes the fillers, routes the
  changed nets with an incremental global route and a detailed route, runs
  the routed repair of 1.0's ``5_eco`` stage (setup at SS, hold at SS and FF,
  through ``ROUTED_REPAIR``) and places the fillers again.
* ``6_final`` (``flow/eco_finish.tcl``) writes the database, DEF, netlist and
  SPEF. The GDS, the lane's views (one session a corner) and the top's views
  are made by the 1.0 scripts on the ECO database. The top is merged with
  the ECO lane's GDS, and every ECO stage of the top reads the ECO lane's
  views.

Changed nets
------------

A separate session writes every net of the 1.0 ``6_final.odb`` with its pins
(cell, pin, master, origin and orientation) and whether it has a wire
(``base_pins.txt``). A net of the ECO database is routed again where its
pins differ (a pin added or removed, a cell resized or moved), where it is
new, or where it lost the wire that it had in 1.0. Each such net loses its
wire (``odb::dbWire_destroy``) between ``global_route -start_incremental``
and ``-end_incremental``, and the stage stops if one of them is still
unwired after the detailed route. The 524 receive nets of the top join the
lanes by abutment and have no wire in 1.0 either, so they are left alone.

The spare cells and the patch had not landed when this was run, so the
1.0 ``6_final.odb`` stood in for ``e2_spares.odb`` of both levels and
``e1_patch.odb`` of the top. The stage therefore found no changed net at
either level. To see the path work, a scratch copy of the lane with seven
spare cells on a new tie net and three buffers swapped for larger ones
(legalized, fillers back in) went through the same stage: 8 nets were
found, routed with no marker, and the routed repair that followed ended as
on the real run. ``make eco-route-fault`` keeps a smaller form of this
test: on the 1.0 lane the search finds no changed net, and on a copy with
three buffers resized and one wire removed it finds all 7 edited nets (and
one neighbour that the legalizer moved).

Lane hold margin
----------------

Release 1.0 held +0.8 ps at FF in shift on ``ring_in[7]``, because the
router's timer reads the ring budget's reference pin more kindly than
sign-off. ``constraints/trg_lane_eco.sdc`` reads ``constraints/trg_lane.sdc``
and, where no mode is named, sets the minimum delay of the ring and scan
ports (6 ns budgets) to -10 ps, as the top's flow constraints do. Only the
ECO stages of the lane read it. The 1.0 flow and sign-off keep
``constraints/trg_lane.sdc``. With it the routed repair started at -2.7 ps
(``u_ring_node.in_port[0]``, 8 ends) and ended at +7.4 ps::

    [INFO RCX-0910] Routed: setup slack 76.456, total 0.000, hold slack -2.736, pins at or over limits 0.
    [INFO RSZ-0132] Resized 20 instances.
    [INFO RSZ-0032] Inserted 275 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 76.454, total 0.000, hold slack 7.394, pins at or over limits 0.

At the lane the repair added 275 hold buffers and resized 20 cells, and 586
nets were routed again (new or with changed pins). No cell that was there
before the repair moved. Cell area rose from 6,401.8 to 6,422.4 um2 (0.3%).
At the top, with the 1.0 database standing in, the repair found setup at
+89.3 ps and hold at +12.1 ps against its 12 ps margin, and changed nothing.

Results
-------

Sign-off ``--only timing,electrical`` on the results of commit d082004 (those
of commit 4a02af9 are the same files, byte for byte) with
``-D build=build/eco`` (the top also with
``-D lane_views=build/eco/trg_lane/final_views``), against the 1.0 release
run of commit 7ad5c56 (ps):

======== ===== ====== ========= ========= ======== ========
Level    Mode  Corner Setup 1.0 Setup 1.1 Hold 1.0 Hold 1.1
======== ===== ====== ========= ========= ======== ========
trg_lane func  SS          80.1      80.3     23.0     23.5
trg_lane func  TT         140.3     140.1     13.6     13.6
trg_lane func  FF         164.7     164.7      7.3      7.3
trg_lane shift SS         864.0     864.0     23.0     23.5
trg_lane shift TT         904.9     904.9     11.2     13.6
trg_lane shift FF         927.1     927.1      0.8      7.3
trg_top  func  SS          89.1      89.0     30.4     30.6
trg_top  func  TT         178.5     178.5     19.6     19.6
trg_top  func  FF         228.5     228.5     11.3     11.3
trg_top  shift SS         858.1     858.1     16.2     16.2
trg_top  shift TT         915.0     915.0     15.3     15.3
trg_top  shift FF         944.6     944.6     11.3     11.3
======== ===== ====== ========= ========= ======== ========

The lane's worst hold is now +7.3 ps at FF in both modes
(``burst_window[2]`` to ``count_q[6]`` of slice 3 in shift, on the scan
path). The ring inputs are no longer the worst. A reading of our own in
OpenROAD (the final DEF, sign-off's FF parasitics, constraints/trg_lane.sdc
in shift) gives ``ring_in[7]`` +1.1 ps in 1.0 (sign-off: +0.8 ps) and
+24.0 ps in 1.1, and the worst ring input +13.0 ps (``ring_in[1]``). The
lane passed every timing and electrical check. The top is OPEN on
the two pending 'tool:' rows of 1.0 (parasitics on the abutted receive nets
and ``electrical:port_buffers``) and passed the rest. The router's own check
of the final databases (``detailed_route -check_only``) counted 0 markers at
both levels, and sign-off's ``--only routing`` passed at both (0 rule
violations, 0 opens, 0 shorts). Sign-off's ``--only drc`` passed at both
levels (3 of 3 items, on 36 of the lane's 119 windows and 143 of the top's
713).

Not checked
-----------

* The real patch and spare cells: every figure above is for the 1.0
  database standing in for them, and only the scratch lane exercised the
  reroute of changed nets.
* Sign-off groups other than timing, electrical, routing and DRC (LVS, antenna,
  power and drop, equivalence, the bench, frozen placement) were not run on
  the ECO results.
* The ECO's 6_final.v was not proved against the 1.1 RTL.

Weak points
-----------

* A changed net loses its whole wire, so a clock leaf net that gains a new
  flop is routed again from its buffer, not only on the new branch.
* No cell is locked during the routed repair. Neighbours stay put only
  because the legalizer moves legal cells when it must. The stage counts
  the cells that moved (``repair_cells_moved``, 0 at both levels here) and
  does not stop on them.
* The stage has no cure for a detailed route that stops on a pin without
  access (DRT-1231) on nets that were not touched. That was not met here,
  where only the scratch lane had changed nets.

On the integrated chain
-----------------------

With the patch and the spare cells in place, the stage rerouted 79 changed
nets in the lane and 98 in the top, and the routed repair another 628 and 27
(top: 12 cells added, 3 resized, 2 moved) in the release run.
The figures of the released layouts are in runs/release_1_1.rst.
