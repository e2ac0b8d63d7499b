Spare cells and the metal-only fix
==================================

Release 1.1 places spare cells in both levels so that the next fix can be
made in the metal layers alone. Stage ``e2_spares`` (``flow/eco_spares.tcl``,
rules in ``eco/spares.mk``) reads each level's patched database, removes the
fill, places the spares in clusters on a grid and legalizes them with every
start cell held. ``flow/eco_metal.tcl`` is the metal-only mode that maps a
later fix onto them.

The figures below are from ``make eco-spares check-eco-spares
check-spare-band-fault check-scan-spare-fault eco-metal-trial
eco-metal-refusal-fault eco-metal-compare-fault`` on commit 0fc824c. The
spare databases and the trial's routed base were built before that on this
branch by the same stage scripts, which have not changed since, and the
sign-off runs below judged that base. The top
was read from a copy of the 1.0 ``build/trg_top/6_final.odb`` standing in
for ``e1_patch.odb``, which comes from the functional patch and is not
built on this branch.

Mix and count
-------------

Each cluster holds 15 gates, one scan flop and one tie cell, all LVT:

============================== ===== =========================================
Cell                           Count Use in a fix
============================== ===== =========================================
NAND2x1, NOR2x1                2, 2  gating terms, the most frequent fix
AOI21x1, OAI21x1               1, 1  a term added to a condition
AOI22x1, OAI22x1               1, 1  a select, with an inverter as MUX2
XOR2x1, XNOR2x1                1, 1  a compare or parity bit, a polarity fix
INVx1, INVx4                   2, 1  polarity, a weak and a strong drive
BUFx2, BUFx4                   1, 1  a drive or a delay fix
SDFHx1                         1     a missed register
TIELOx1                        1     holds every input of the cluster low
============================== ===== =========================================

The kit has no MUX2, so a select takes an AOI22 and an inverter. The gates
are x1 rather than the xp sizes because the platform's list bars the xp
cells from the flow. The cluster is 7.34 um of row, 1.98 um2.

The grid is set by the distance a new gate may be from the logic it mends.
At a 16.8 um pitch in the lane every spot of its rows is within 8.4 um of a
cluster centre in each direction, a few picoseconds of M2 and M3 wire
(est.). The lane gets 4 x 10 clusters, 680 cells and 79.3 um2 (0.7%
of its core). The top's rows lie in two thin bands (the spine, 170.10 to
173.34 um, and the north band, 217.62 to 221.40 um), so its grid is one
line of 8 clusters in each at a 38.7 um pitch: 16 clusters, 272 cells and
31.7 um2. That is 1.6% of the lane's 42,798 start cells and 2.9% of the
top's 9,394 (taps and macros included).

Inputs are tied by the kit's tie cell, not to the rails. The rails are
special nets that the router does not connect to signal pins, and a fix
then only cuts the tie wire of the pins it takes. All inputs are low, which
holds every output at a constant. Spare outputs are open.

Placement
---------

Rows are grouped into bands of touching rows, and each band gets its own
share of the grid. The lane's ten southmost rows (2.7 um) are left out, which
keeps the spares off the capture band and the rx_clk leaf buffers beside it.
Neither level has placement blockages. Spares go only into rows, so the
top's SRAM halos, lanes and pin channels stay clear. The cells of a cluster
start side by side across three rows at the centre, every start cell is set
LOCKED, ``detailed_placement`` takes the spares to the nearest free sites,
and each start cell gets its own status back. From the stage logs::

    spares: band 3.24 to 168.48 um, 4 x 10 clusters
    spares: 680 cells in 40 clusters, 0 of 42798 start cells moved
    spares: band 170.10 to 173.34 um, 8 x 1 clusters
    spares: band 217.62 to 221.40 um, 8 x 1 clusters
    [WARNING DPL-9537] On the routed layout 4 cell(s) moved over 12 rows, spare_03_oai21x1_0 by 5.1 um, ...
    spares: 272 cells in 16 clusters, 0 of 9394 start cells moved

The largest spare offset from its cluster centre was 4.52 um in the lane and
5.78 um in the top, where the spine is full of hold cells.

The spares are FIRM, so that later legalization places new cells around
them. The gates, the tie cells and the tie nets are marked dont_touch, so
that repair neither sizes nor removes them. The flops are not, because a
dont_touch flop stops the tree builder. Each spare flop's clock is the
nearest leaf net of the core_clk tree with no clock gate above it (109 such
leaves in the lane, 60 in the top). The leaf buffers stand at most 14.0 um
(lane) and 12.4 um (top) from the cluster centres, counted along x and y.
Its D, SI and SE are on the tie net and it is on no scan chain.

Checks
------

The floorplan check (``scripts/check_floorplan.tcl``) and the scan trace
(``scripts/checks/scan_chains.py``) leave a flop out of the chain count when
its name starts with ``spare_`` and its output drives nothing. A spare flop
that a fix has taken counts again and must be on a chain. ``make
check-eco-spares`` passes at both levels::

    PASS placed_utilization           57.6% of the core after repair, at most 70%
    PASS scan_coverage                8236 of 8236 scan flops on a chain
    NOTE spare_flops                  40 unused spare flops off the chains
    PASS placed_utilization           63.8% of the tapped rows after repair, at most 75%
    NOTE spare_flops                  16 unused spare flops off the chains

Against the routed 1.0 levels (56.9% and 62.3%) the utilization rose by 0.7
and 1.5 points. The scan trace, run by hand on the top with the spared
lane netlists, reads ``PASS scan_flops_on_chains 34997 of 34997`` and ``NOTE spare_flops
176``. The new fault target ``make check-scan-spare-fault`` wires a lane
spare flop to a spare inverter and fails as it should::

    FAIL scan_flops_on_chains 8236 of 8237 scan flops in the netlist

The floorplan check also fails a spare that is not FIRM, stands in the
capture band (below the top of its fixed delay cells and capture flops) or
overlaps a macro with its 1.08 um halo or a placement blockage. It reads
``PASS spare_cells 680 spare cells, 0 misplaced`` in the lane and 272 in the
top, and ``make check-spare-band-fault``, which moves a lane tie cell one
row above the core's south edge, fails as it should::

    FAIL spare_cells                  680 spare cells, 1 misplaced {spare_00_tie in the capture band}

``make check-fault``, ``check-scan-balance-fault`` and ``check-scan-fault``
still fail on their bad inputs, and ``check-trg_lane`` and ``check-scan-lane``
still pass on the 1.0 lane.

Metal-only fix
--------------

A fix is a text file of lines ``drive NET FUNCTION PIN=NET ...``. Each gate
takes the nearest free spare of its function to the cell that drives the net
now. The old driver keeps its place with its output open, the spare's
inputs leave the tie net for the given nets, and its output takes the net.
Every tied input must be named, and a spare flop keeps its clock leaf
unless the line names another net for CLK. The changed nets alone lose
their wires and are routed again by incremental global and detailed
routing. The stage then checks that no cell was added,
removed, moved or changed, writes the GDS, and compares it with the base GDS
(``scripts/compare_base_layers.py``).

The comparison covers the layers of the kit's DRC deck below M1: NWELL, FIN,
GATE, DUMMY, GCUT, ACTIVE, NSELECT, PSELECT, LIG, LISD, V0, SDT and the
threshold layers SLVT, LVT, SRAMDRC and SRAMVT. These make the transistors and
their contacts, and a metal-only fix leaves them alone. M1 is left out,
because it is the first layer that a change of connection may touch
(the router's V1 drops land on M1 pins). The placement of every cell that
holds base-layer shapes is compared as well, by cell and transform. The
check works cell by cell, so the lane's 212,019 cells take 5 s.

The trial ran on the lane with its spares routed in
``build/eco/metal_trial`` (79 spare nets, no router violation), which is
not the release. ``make eco-metal-trial`` with
``tests/cases/eco/metal_trial.eco`` gives two nets new drivers of the same
function and inputs, so the logic is unchanged::

    metal_only: _08542_ takes spare_21_nand2x1_0 (NAND2x1_ASAP7_75t_L) 10.04 um from _38969_, A=_08539_ B=_08541_
    metal_only: _10366_ takes spare_17_invx4_0 (INVx4_ASAP7_75t_L) 10.04 um from _40759_, A=_00540_
    metal_only: 7 nets routed again: _00540_ _08539_ _08541_ _08542_ _10366_ spare_17_tie_lo spare_21_tie_lo
    PASS metal_only 2 gates on spares, no cell added, moved or removed
    PASS base_cells 118 cells with base layers, 0 differ
    PASS base_top_shapes layers that differ in the top cell: none
    PASS cell_placement 212019 cells before, 212019 after, 0 gone, 0 new

``make eco-metal-refusal-fault`` asks for an AND2, which no cluster holds,
and passes only because the mode refuses before anything is routed::

    FAIL metal_only: net _08542_ needs a new AND2 cell, and none of the 0 spares of that function is free

``make eco-metal-compare-fault`` compares the 1.0 lane's GDS, which has no
spares, with the trial's base and fails on the placement::

    FAIL cell_placement 214063 cells before, 212019 after, 3181 gone, 1137 new ...

================================ ============ ============
Lane                             1.0 routed   1.1 spares
================================ ============ ============
spare cells                      0            680
utilization of the core          56.9%        57.6%
unused flops off the chains      0            40
start cells moved                n/a          0
================================ ============ ============

Layout sign-off of the spares
-----------------------------

The trial's routed base was judged with ``signoff run signoff/trg_lane.toml
--only drc,lvs,routing,placement,structure`` (``-D build`` on a folder that
holds its DEF and GDS). Every group passed::

    PASS  placement    4 of 4 items passed, 24 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  routing      6 of 6 items passed, 332 s
    PASS  drc          3 of 3 items passed, 548 s
            note: the deck ran on 36 of the die's 119 windows; --seed draws others
    figures: die_area_um2=11518 core_area_um2=11263 cell_area_um2=6487.8 wire_length_um=2.1583e+05

``--only slack,electrical`` on the same layout (``build/so_spares_timing``)
passed too::

    PASS  electrical   13 of 13 items passed, 247 s
    PASS  slack        36 of 36 items passed, 247 s
    figures: period_ns=1 setup_slack_ns=0.081249 hold_slack_ns=0.001327

That is +81.2 ps of setup and +1.3 ps of hold, against +80.1 and +0.8 ps in
the 1.0 release run, so the spare flops on the leaves and the refilled rows
took no slack. The cell area is 79.3 um2 over the 6,408.5 um2 of the 1.0
release run. The structure check took the open spare outputs and the tie
nets without an entry in the configuration. The kit has no LVS deck, so LVS traced the
metal to the cells' pins. The DRC deck saw 36 of 119 windows, which held
297 of the 680 spares in 20 of the 40 clusters (window extents read from
the run's window GDS files), and its gds/cells item found no cell that
differs between the GDS and the database.

Picture
-------

``make runs/img/trg_lane_eco_cells.png`` (``scripts/eco_cells_image.py``)
marks spare cells in white and every other cell of the 1.1 lane whose name
the 1.0 lane's DEF does not have in red. The committed picture was drawn
from the trial's routed base standing in for the 1.1 lane, so it shows the
680 spares and no hold repair. It must be drawn again once
``build/eco/trg_lane/6_final.def`` is built. The red marks were tried by
drawing the same DEF against the 1.0 lane's ``4_cts.def``, which gave 1,036
cells of the routing stages in red.

Not checked
-----------

* The top's timing, DRC and LVS with its spares, and every check of the
  real ``e3_route`` of either level. The top's spares were routed once in
  a scratch session with no router violation.
* A spare flop may put 65 flops on a leaf built for 64. The lane's slack
  above includes that, the top's was not taken.
* A fix onto a spare flop was tried once by hand on the trial base (not a
  make target): ``drive _08542_ SDFH D=_08539_ SI=_08541_ SE=_08539_`` took
  spare_21_sdfhx1_0 8.32 um away, kept its clock leaf and routed clean, and
  the floorplan check then failed ``scan_coverage 8236 of 8237``, as it
  must for a used flop off the chains. Putting such a flop on a chain is
  left to the fix itself.
* The metal-only mode at the top, whose GDS is merged with the lanes'.
  The comparison takes any two GDS files, but the stage writes only a
  level's own GDS.
* Fill is removed by ``e2_spares`` and must come back with the next
  routing, as in the trial.
* A fix whose new gate needs a function that the mix lacks (AND2, OR2, a
  three-input gate) must be written in the gates that the clusters hold.

On the integrated chain
-----------------------

Flat timing of the first whole 1.1 build found the top's core_clk skew at
273.8 ps at SS. Two top spare flops had been hung on nets that the leaf
search counted because they feed a lane's clock pin and the SRAMs, and they
were clocked at 132 ps and 376 ps against about 440 ps at the flops. The
search now counts a net as a leaf only when it clocks flops. The lane's spare
flops kept their leaves. Skew over the hierarchy is then 50.8 ps at SS
(runs/release_1_1.rst).
