Functional patch of the top for release 1.1
===========================================

Release 1.1 changes the top's align control (``eco/align_start.patch``). The
start now waits up to two cycles for lanes that are not enabled, so the
single register ``all_ready_last`` gives way to ``ready_last[3:0]``,
``ready_before[3:0]`` and ``start_due_last``, and ``align_start`` gets a new
input cone. The change goes into the routed 1.0 top
(``build/trg_top/6_final.odb``) as the stage ``build/eco/trg_top/e1_patch.odb``,
with the rest of the layout left where it was.

How the patch is made
---------------------

We synthesize the patched RTL with the 1.0 top's script and settings (lane
as a black box, lane and SRAM views as macros) into
``build/eco/trg_top/synth``. Synthesis restructures logic far from the
change, so the two netlists do not match gate for gate: 821 registers had
different input gates, and 600 still did with sizes, buffers and inverter
pairs left out. ``scripts/eco/cone_patch.py`` therefore compares
each register's inputs by function, with 4,096 random patterns on every
register output, port and macro pin, named alike in both netlists. Only the
align control's registers differ::

    registers: 1 removed, 9 added, 1 with a changed cone
    cones: 8 cells in the old netlist, 23 in the new

The script stops where the change reaches a register's clock or reset pin, a
macro input or an output port, or more than 32 registers or 400 cells. A
register that changed by a pattern-blind difference would pass the search
and be caught by the equivalence check below.

``flow/eco_patch.tcl`` then edits the routed database in one router session:

- the removed flop's shift successor takes the flop's scan input, and the
  flop goes;
- the changed and removed registers' old cones are swept back to the
  registers, ports and macros, gate by gate while a gate drives nothing;
- the 23 gates of the new cones come in as ``eco_cell_*`` on ``eco_net_*``,
  joined by name at the kept registers and the lanes' ``align_ready`` pins;
- the 9 new flops are SDFH, as the 1.0 scan swap makes them, each on the
  nearest leaf of the tree (``_03765_``, 57 leaves) that clocked the align
  control, and on the scan enable of the nearest old flop;
- each new flop joins the shortest top chain just ahead of its nearest flop
  on that tree, so no lockup latch is needed;
- the new cells go to the mean place of the pins they meet and are
  legalized with every other cell locked.

The fillers are removed to make room and must go back in at the final
stage.
The wires of the 65 changed nets that still had one (31) are taken off for
the next stage's route.

Results
-------

Run on commit 848702a, ``make eco-equivalence-top eco-equivalence-top-fault
eco-cones-fault eco-check-scan-top`` from an empty ``build/eco/trg_top``
(42 s in all). From ``build/eco/trg_top/e1_patch.rpt``::

    fillers removed: 29033
    scan chains before: 513/513/513/514
    cells removed: 6 (5 gates of the old cones)
    cells added: 32 (9 flops)
    scan chains after: 515/516/515/515
    cells resized: 0
    cells moved: 0 old cells, new cells up to 22.5 um from their first places
    nets changed: 65, wires taken off 31

======================== ===================== =====================
Figure                   1.0 top (6_final)     1.1 patch (e1_patch)
======================== ===================== =====================
Scan flops of the top    2,053                 2,061
Top chains 16 to 19      513/513/513/514       515/516/515/515
Cells removed, added     (none)                6, 32
Cell area removed, added (none)                0.92, 5.34 um2
Old cells moved          (none)                0
======================== ===================== =====================

The placer could not find room right beside every new cell: it reports 32
cells moved over 12 rows, ``eco_cell_21`` by 22.5 um, since the area around
the align control is full.

Setup and hold at the new flops and at ``align_start``, at placement with
estimated wires, SS and FF corners (worst of each): setup +218.1 ps at
``align_start`` and +277.9 ps at ``start_due_last``, every ``ready_*`` flop
above +570 ps; hold +28.6 ps at worst (``ready_last[1]``), against the top's
hold margin of 12 ps. The clock leaves now carry one more sink each, which
these figures include.

Proof
-----

``make eco-equivalence-top`` runs ``equivalence_check`` on
``build/eco/trg_top/e1_patch.v`` against the 1.1 RTL, with the hints of the
1.1 synthesis, all seven clocks listed and scan held off. It exits 0 with 1,888
points compared (124 outputs, 1,764 pins of the 16 macros) and the 232 tap
cells left out. ``make eco-equivalence-top-fault`` swaps the A1 and C1
inputs of ``eco_cell_16`` in a copy of the netlist, and the check finds the
difference and exits non-zero. ``make eco-cones-fault`` swaps the two clock
inputs of the core clock mux in the 1.1 netlist, and the cone search
refuses it::

    FAIL patch: register align_ready[0]$_SDFF_PP0_ changes at CLK, only D cones are patched

``make check-scan-top TOP_NETLIST=build/eco/trg_top/e1_patch.v`` and
``make eco-check-scan-top`` pass: 35,005 of 35,005 scan flops on chains, no
chain ends on a synchronizer, 9 changes of clock tree, each with a latch,
and 96 bits shifted through every chain.

Not checked
-----------

- The stage is not routed, so no parasitics, DRC or sign-off figures exist
  for it yet. The timing above uses estimated wires.
- The patch and its proof use the 1.0 lane views, since the top's 1.1
  lane views come from a later stage. The lane's interface does not change.
- The new cone carries its own copy of the reset inverter pair
  (``INVx2``, ``INVx5``) from ``u_core_reset_sync.stage2``, as synthesis
  built it, rather than a branch of the existing reset tree.
- The fault target names ``eco_cell_16`` and its pins. A new synthesis that
  numbers the cone differently will make it stop with a message.
- ``signoff``'s frozen check has not been run on this stage.

On the integrated chain
-----------------------

Routed with the rest of the ECO, the first placement put the reset inverter
pair 40 um from ``u_core_reset_sync.stage2``, and the synchronizer's output
net grew from 0.3 fF of wire in 1.0 to 14.8 fF. That cost the top 3.7 ps of
setup at sign-off (+85.4 ps against +89.1 ps), on ``u_strobe.strobe[210]``
through the reset fanout, and the delivered SPEF then read that path 27 ps
below sign-off's extraction, which failed ``make check-handoff``. A new load
on an old net now counts that net's driver eight times in the first places,
so the inverter stands by the synchronizer. The net has 2.7 fF of wire and
the top's setup is +89.7 ps (runs/release_1_1.rst).
