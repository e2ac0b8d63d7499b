Thimbleberry-TRG integration notes
==================================

trg_top is delivered as one hardened block that contains its four trg_lane partitions. The lanes
abut the south die edge west to east (u_lane0 to u_lane3), and each lane's receive pins lie on that
edge, so the deserializer of channel N connects straight to the pins of lane N. All other pins of
the top are on its north edge. Ports, registers and behaviour are given in Thimbleberry-TRG
interface, and the floorplan and timing plan in Thimbleberry-TRG specification.

Receive pin order
-----------------

Each lane has 131 receive pins on its south edge, on M5, in the deserializer's order. The order is
sample-major with sample 0, the earliest, at the west end and bit 0 of each sample first. rx_clk sits
in the middle of the edge so that its tree reaches both halves of the capture band equally.

=================== ====================================== ===========================
Position, from west Pin                                    Content
=================== ====================================== ===========================
0 to 7              rx_data[0] to rx_data[7]               sample 0, bits 0 to 7
8 to 15             rx_data[8] to rx_data[15]              sample 1
16 to 23            rx_data[16] to rx_data[23]             sample 2
24 to 31            rx_data[24] to rx_data[31]             sample 3
32 to 39            rx_data[32] to rx_data[39]             sample 4
40 to 47            rx_data[40] to rx_data[47]             sample 5
48 to 55            rx_data[48] to rx_data[55]             sample 6
56 to 63            rx_data[56] to rx_data[63]             sample 7
64                  rx_valid                               word valid
65                  rx_clk                                 receive clock, centre pin
66                  rx_rst_n                               receive reset
67 to 74            rx_data[64] to rx_data[71]             sample 8, bits 0 to 7
75 to 82            rx_data[72] to rx_data[79]             sample 9
83 to 90            rx_data[80] to rx_data[87]             sample 10
91 to 98            rx_data[88] to rx_data[95]             sample 11
99 to 106           rx_data[96] to rx_data[103]            sample 12
107 to 114          rx_data[104] to rx_data[111]           sample 13
115 to 122          rx_data[112] to rx_data[119]           sample 14
123 to 130          rx_data[120] to rx_data[127]           sample 15
=================== ====================================== ===========================

The pins divide the lane's core width into 131 equal steps, and each pin stands at the middle of
its step, moved to the nearest M5 track. Each pin is 0.024 um wide and 0.384 um deep. In release 1.4
(release run of commit 6fe815f) the core is 61.560 um wide inside a 0.54 um margin, so the lane is
62.640 um wide. The step is 0.470 um (9 or 10 tracks, 0.432 or 0.480 um from pin to pin), position 0
is 0.780 um from the lane's west edge and rx_clk is 31.308 um from it. Releases 1.0 to 1.3 had a lane
of 68.148 um with a step of 0.512 um and rx_clk at 34.092 um.

The top's receive pins (rx_dataN, rx_validN, rx_clkN and rx_rst_nN) are placed on the die's south
edge directly over the matching pins of lane N, on the same layer and at the same x, so the order
above holds on the die as well.

The lane of width ``w`` starts at ``8.64 + L x (w + 6.48)`` um from the die's west edge, with a
margin of 8.64 um west of lane 0 and channels of 6.48 um between lanes. Each start is then rounded
to the nearest multiple of 0.432 um (nine M5 tracks, eight sites), so that the lane's pins fall on
the top's tracks. rx_clkN lies ``w / 2`` further east, to within one M5 track. In release 1.4, with the
lane of 62.640 um, the channels are 6.480 um and the margin east of lane 3 is 8.640 um, and the
positions are these:

====== ================================ ===========================
Lane   West edge of the lane on the die rx_clkN on the die
====== ================================ ===========================
0      8.640 um                         39.948 um
1      77.760 um                        109.068 um
2      146.880 um                       178.188 um
3      216.000 um                       247.308 um
====== ================================ ===========================

Integration rules
-----------------

The design relies on these rules at the chip level:

* Each deserializer raises rx_valid on the word of the same ADC instant, after a low of at least
  four words. After any restart (core reset, a lane's rx reset or an underflow) all deserializers
  drop rx_valid and raise it again together. A lane aligns only after a low on its rx_valid pin
  followed by a valid word. A lane whose deserializer keeps rx_valid high stays out of the run.
* The rx clocks may differ in phase from each other and from core_clk by any amount, at the same
  frequency. The word of one ADC instant reaches the receive pins of all four lanes within one
  rx_clk period. A lane whose valid word 0 comes more than 2 core cycles after the first lane's is
  left out of the run, enabled or not. It sets align_error if it is in READY with one or two valid
  words when the start comes, and otherwise waits in READY until the next common restart.
* The receive pins meet an input delay of 450 ps max and 120 ps min against the lane's rx_clk pin.
* The clocks named for each reset in Thimbleberry-TRG interface, section Resets, run while that reset
  is low, for at least the minimum low time given there.
* The host keeps one ring command in flight. It sends the next command only after the previous one
  has come back on ring_out.
* The host sends the apply command again after any ring reset, since it cannot read whether an
  apply cut by the reset took effect.

Power feed
----------

trg_top has no supply pins other than its M9 straps, 2.0 um wide with one VDD and one VSS strap in
every 6.0 um, and it is fed from the chip's bumps above them. The lanes are fed through the top's
grid. The top's share of the static drop is 1.6% of 0.70 V (11.2 mV), and its drop analysis
assumes these bumps, which the chip must provide:

* VDD and VSS bumps each on a square grid of 50 um pitch, the VSS grid offset from the VDD grid by
  25 um in x and in y.
* The VDD grid at (25 + 50i + a, 25 + 50j + b) um from the lower left corner of the top's die, where
  a and b are each 0 or 25 um.
* A pad of 16 um on each bump, joined to every M9 strap of its rail under it. Only bumps whose pad
  lies wholly on the die feed the top in the analysis.

In release 1.4 the top's die is 287.280 x 208.440 um. At 92.98 mW (TT, workload, each SRAM at 4
mW, the lanes' own power included in the top's run) the four positions give the drops below, from
``make ir-bump-shifts`` and sign-off in the release run of commit 6fe815f. The worst point is one
of the two SRAMs at the west end of the SRAM row or the SRAM clock trunk.

======= ======= ======= =============
a, b    VDD     VSS     Margin to 1.6%
======= ======= ======= =============
0, 0    0.505%  0.799%  0.801%
25, 0   0.730%  0.442%  0.870%
0, 25   0.416%  0.815%  0.785%
25, 25  0.698%  0.526%  0.902%
======= ======= ======= =============

The least margin is 0.785% (5.50 mV), on VSS with the grid at a = 0, b = 25 um. At the 1.1 GHz grade
(101.00 mW) the same positions give 0.555% and 0.877%, 0.802% and 0.486%, 0.457% and 0.895%, and
0.766% and 0.577% (VDD and VSS), a least margin of 0.705% on VSS at a = 0, b = 25 um. Release 1.3,
on its larger die, left 0.185% and 0.048% at the same positions (figures of its 1.0 and 1.2 runs).

Other offsets are not covered, and some are worse. Where a row or column of one rail lies so close
to a die edge that its pads leave the die, that rail is fed from the next row or column in, up to
58 um from an end of the SRAM row. On the 1.3 die the same analysis with the grid at a = 2, b = 14 um
gave 1.948% on VSS, and at a = 27, b = 39 um 1.894% on VDD, both over the 1.6%. These offsets were
not run on the 1.4 die.

Lane port budgets
-----------------

Lane port budgets are counted from the mean clock arrival at the lane's registers, except for the
receive pins, which are timed against the rx_clk pin. A core_clk port leaves 300 ps to the lane at
either grade and the rest of the period to the top.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Lane ports
     - Clock
     - Outside, 1.0 GHz
     - Outside, 1.1 GHz
     - Inside the lane
   * - strobe_in, config_apply, align_start
     - core_clk
     - 700 ps
     - 609 ps
     - 300 ps
   * - sample_out, cross_out, align_ready, burst_window, mask_hit, status_run
     - core_clk
     - 700 ps
     - 609 ps
     - 300 ps
   * - rx_data, rx_valid
     - rx_clk
     - input delay 450 ps max, 120 ps min at the pin
     - the same
     - capture band, hold met by the delay cells
   * - ring_in, ring_out
     - ring_clk
     - 6 ns
     - 6 ns
     - 4 ns
   * - scan_in, scan_out (shift mode)
     - scan_clk
     - 6 ns
     - 6 ns
     - 4 ns
   * - scan_out[0] (functional mode)
     - rx_clk
     - 700 ps
     - 609 ps
     - 300 ps
   * - scan_out[1], scan_out[2] (functional mode)
     - core_clk
     - 700 ps
     - 609 ps
     - 300 ps
   * - scan_out[3] (functional mode)
     - ring_clk
     - 6 ns
     - 6 ns
     - 4 ns

The split at 1.1 GHz comes from the paths of the 1.1 layouts timed at 909 ps (runs/grade_1g1_start.rst).
Inside the lane the worst core_clk input path kept 78.9 ps and the worst output path 116.4 ps of
its 300 ps share, so the lane needs at most 191 ps of it. Across the border in flat timing the paths
into the lanes kept 150.2 ps. The one path out of a lane that failed was the top's align patch cone,
top logic that a different split would not move, and the 1.2 ECO closed it. A smaller lane share
would take slack from the lane for nothing, and a larger one would take it from the top's side of
the strobe broadcast, so the split of 1.0 GHz stays.

The top times each lane's ``scan_out[0]`` in functional mode from its own rx_clk pin, since the top
has no rx_clk register, with its 500 ps output delay. Of the 409 ps that this leaves at 1.1 GHz the
lane takes its receive tree and chain end, about 330 ps, and the top's port buffer about 40 ps.

Each lane chain ends in one clock domain (chain 0 rx_clk, chains 1 and 2 core_clk, chain 3
ring_clk), so in functional mode its scan output is timed against that clock. In shift mode every
lane port keeps its functional budget but is timed against scan_clk.

A ring hop runs from one lane's ring_out register to the next lane's ring_in register. The two lanes
share the 10 ns period, less 0.3 ns of uncertainty, with 4 ns inside each, which leaves 1.7 ns for
the wire across the 6.48 um channel. ring_out leaves the east edge at the heights where ring_in
enters the west edge, so the hop runs straight across. The resets are asynchronous at the lane
pins, and test_mode and scan_en are constant in each mode.

Scan chains
-----------

Each lane has four chains of 1,614 or 1,615 flops in release 1.4 (2,059 in 1.0 to 1.3), and the
top four of its own of 515 or 516. Top bits ``scan_in[4L+3:4L]`` and ``scan_out[4L+3:4L]`` reach
chains 0 to 3 of lane L directly, with no top flop on the way, and bits 16 to 19 are the top's own
chains. Whether a chain inverts from scan_in to scan_out follows from the number of flops that
store their data inverted on it; the scan shift check of the release run reports lane chains 0 to 2
as not inverted and chain 3 as inverted.

=============== ==================== ====== ====================================================
Chain           Domains in order     Flops  Lockup latch
=============== ==================== ====== ====================================================
4L              core_clk, rx_clk     1,614  ``scan_lockup_0_0`` in lane L, on core_clk
4L+1            core_clk             1,614
4L+2            core_clk             1,614
4L+3            core_clk, ring_clk   1,615  ``scan_lockup_3_0`` in lane L, on core_clk
16, 17, 18      core_clk             515
19              core_clk, ring_clk   516    ``scan_lockup_19_0`` in the top, on core_clk
=============== ==================== ====== ====================================================

A lockup latch is a DLLx1 on the clock of the flop before it, open while that clock is low. It
adds no shift cycle, so a tester shifts each chain for as many cycles as it has flops, and a full
load of the top takes 1,615 scan_clk cycles.

Test clock muxes
----------------

Every clock domain of both levels runs through a test clock mux, trg_clock_mux: three in each lane
(core_clk, rx_clk, ring_clk) and two in the top (core_clk, ring_clk). Each is an AO22x2 with the
functional clock on A1 and scan_clk on B1, selected by test_mode through an INVx1, placed at the pin
of its functional clock and kept by the flow. The chip must hold test_mode constant in each mode:
low in functional operation with scan_clk still, high in shift with core_clk, ring_clk and every
rx_clk still. A change of test_mode while both clocks run can give a short pulse, because the mux
is not glitch free. The lanes' scan_clk pins and the top's muxes take scan_clk from the top's
scan_clk pin.

Hand-off views
--------------

``make handoff`` builds these views for trg_lane and for trg_top from the routed databases of
release 1.2, the timing ECO on the routed 1.1 databases, in ``build/handoff/trg_lane/`` and
``build/handoff/trg_top/``, and they are what we deliver for the 1.0 GHz grade. ``make handoff
GRADE=1g1`` writes those of the 1.1 GHz grade into ``build/handoff_1g1/``. Both grades share one
layout, so only the SDC files differ between the two folders, but each folder holds every view so
that each part is delivered from one folder. ``make handoff-base`` writes the views of release 1.0
into ``build/handoff_base/``. They are generated, so none of them is kept in the repository.
``<level>`` stands for trg_lane or trg_top.

========= =========================== ==============================================================
View      File                        Contents
========= =========================== ==============================================================
GDS       ``<level>.gds``             the layout of each level, trg_top merged with the four lane
                                      instances
LEF       ``<level>.lef``             the abstract of each level, with pins and obstructions. The
                                      lane's leaves every third M6 track free for the top, and the
                                      top's blocks every layer it uses
Liberty   ``<level>_SS.lib``,         a timing model of each level per corner, SS (0.63 V, 100 C),
          ``<level>_TT.lib``,         TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with the propagated
          ``<level>_FF.lib``          trees and extracted wires
netlist   ``<level>.v``               the routed Verilog of each level, scan chains stitched
SPEF      ``<level>.spef``            the extracted parasitics of each level, from the platform's
                                      single set of extraction rules
SDC       ``<level>_func.sdc``,       the constraints of each level per mode, with the clocks
          ``<level>_shift.sdc``       propagated and the port budgets against reference pins of
                                      the built trees
Pin order ``<level>_pins.csv``        every signal pin with its side, position along the edge,
                                      layer and centre in um
========= =========================== ==============================================================

Each corner's model is written in a router session of its own, from the constraints without the
input drivers, because the model would otherwise add the clock port's driver to every arc. The
top's models take the lane's model of the same corner, but the SRAM has a typical view only, which
they take at every corner. The SDC files are written at SS with the input drivers and source no
other file, with core_clk and the receive clocks at the period of the grade.

The pin order files list the south and north edges west to east and the west and east edges south
to north, and leave out the supply pins. The generator fails, and ``make handoff`` with it, when
the lane's south edge, or the group of any lane on the top's south edge, differs in position or
pin from the table in Receive pin order. ``make pins-fault`` shows it failing on a routed lane
whose first two receive pins trade places.

With them we deliver the per-lane receive table from flat timing, which gives capture slack, rx_clk
skew and data spread for all four placed lanes at SS and FF.

Per-lane capture table
----------------------

The capture figures of the four lane instances come from flat timing of the routed hierarchy, in
which each instance is linked to the lane's own netlist and parasitics and the top is timed under
its delivered SDC of each mode. ``make check-capture-table`` runs flat timing as ``make
check-flat-timing`` does and writes the table below into ``doc/capture_table.rst``, also when flat
timing fails, with the figures over budget marked. At the 1.1 GHz grade (``GRADE=1g1``) it reads
that grade's hand-off constraints and writes ``doc/capture_table_1g1.rst``. It runs in ``make
checks``, so ``make signoff`` renews both tables. It fails when:

* flat timing fails, or a figure is over its budget,
* a lane instance, mode, corner or figure is missing, or the run did not finish,
* a line of the run's tables cannot be read, the runs read different parasitics or timed different
  clock periods, or
* a figure of a table differs from the log of the same run by more than 0.2 ps.

``make check-capture-table-fault`` (``rx_data2[0]`` 50 ps later at its flop, func at SS) and ``make
check-capture-table-lane-fault`` (lane 3 left out of shift at FF) show it failing.

The table below was generated from the reference build, whose layout is the one judged by the whole
sign-off in runs/signoff_full.rst. It will be generated again from the closing layout.

.. include:: capture_table.rst

Note that the data spread at SS leaves only 0.2 ps (lanes 2 and 3) and 0.3 ps (lanes 0 and 1) to
its budget. It is set by the wires from the pins to the delay cells of the bits furthest from their
capture flops, and the flow does not hold it, so any change to the lane's placement can break it.

Spare cells
-----------

Release 1.1 places spare cells at both levels so that a later fix can be made in the metal layers
alone. Each cluster holds 2 NAND2x1, 2 NOR2x1, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, 2 INVx1,
INVx4, BUFx2, BUFx4, one SDFHx1 scan flop and one TIELOx1, all LVT, at the same pitch since 1.1.
In release 1.4 the lane has 36 clusters (4 x 9, 612 cells, none in the receive band; 40 and 680 in
the larger lane of 1.1 to 1.3) and the top 14 (238 cells, in its two row bands; 16 and 272 before).
The instances are named ``spare_*``. Their inputs are held low by the cluster's tie cell, their
outputs are open, and the spare flops are clocked from the nearest core_clk leaf and left out of the
scan chains. ``make eco-metal-trial`` shows the metal-only mode mapping a small change onto them,
and ``make eco-metal-refusal-fault`` shows it refusing a change that needs a new cell
(runs/spare_cells.rst).

Read-back of the hand-off views
-------------------------------

``make check-handoff`` times the top from its delivered views alone, in a fresh session for each of
func and shift at SS and FF. A session reads the platform's LEF and the lane's LEF, the cell and
SRAM Liberty of the corner with the lane's Liberty of the same corner, and the top's netlist, SDC of
the mode and SPEF. The derates are those of the delivered SDC. The worst setup and hold slack are
compared with the figures ``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of the
top's whole sign-off report of the same grade (``build/signoff_full/trg_top/report.json``, and
``build/signoff_full_1g1/trg_top/report.json`` at 1.1 GHz).

The SDC of each mode is written in a session that reads the routed database and the delivered SPEF
before the constraints, so that ``at_mean_arrival`` picks the reference pin of each port budget on
extracted wires, and it names that pin in the file. Sign-off picks its own reference pin on its own
extraction, and at each corner apart, so a delivered file that holds one pin for all corners cannot
match it exactly. Each session therefore runs three times, with its own tolerance:

* On sign-off's own extraction of the same layout (``parasitics/SS.spef`` and ``FF.spef`` of the
  sign-off run), with a copy of the delivered SDC in which each port budget counts from the
  reference pin that sign-off's session of that mode and corner chose (its ``effective.sdc``;
  scripts/checks/swap_reference_pins.py), the figures must agree within 1 ps. This shows that the
  delivered netlist, Liberty and constraints time the layout as sign-off does.
* On the same extraction with the delivered SDC as it stands, also within 1 ps, because the
  integrators time the top with that file. The delivered choice of reference pins may move a slack
  by no more. ``make check-handoff-budget-fault`` (every late port budget of the func SDC 3 ps
  larger) shows this bound failing where 2% of the period would pass.
* On the delivered SPEF, within 2% of the period, 20 ps at 1.0 GHz and 18.2 ps at 1.1 GHz. The
  delivered SPEF is extracted from the final DEF by OpenROAD with the platform's rules, as
  sign-off's is, but with the technology's own via resistances, where sign-off sets its own. Its
  slacks are therefore a few ps higher on long paths, most on the reset paths across the top.

The check also fails when one of the 20 delivered files is missing, when the top's GDS or the lane's
LEF or Liberty differs from the file that the report lists among its inputs, or when a mode's SDC
sets no early or no late derate. ``make check-handoff-fault`` (the lane's SS model delivered as its
FF one), ``make check-handoff-missing-fault`` (no shift SDC of the top) and ``make
check-handoff-swap-fault`` (sign-off's constraints with no reference pin for core_clk) show it
failing. The
sessions run in OpenROAD, as sign-off's do, because the layout tool reads output budgets against
the early arrival at their reference pin (tools/README.rst).

In the release run of commit 56f23c1 every delivered file was present, and the read-back of the
top at 1.0 GHz gave these figures (runs/release_1_5.rst):

============ ======= ============ ============= ============= ==============
Mode, corner Slack   Sign-off     Sign-off SPEF Sign-off SPEF Delivered SPEF
                                  and pins      and delivered and SDC
                                                SDC
============ ======= ============ ============= ============= ==============
func, SS     setup   +116.05 ps   +116.05 ps    +116.05 ps    +116.43 ps
func, SS     hold    +30.48 ps    +30.48 ps     +30.48 ps     +30.60 ps
func, FF     setup   +239.31 ps   +239.31 ps    +239.31 ps    +239.74 ps
func, FF     hold    +11.85 ps    +11.85 ps     +11.85 ps     +12.12 ps
shift, SS    setup   +772.59 ps   +772.59 ps    +772.59 ps    +777.69 ps
shift, SS    hold    +30.48 ps    +30.48 ps     +30.48 ps     +30.60 ps
shift, FF    setup   +895.59 ps   +895.59 ps    +895.59 ps    +901.61 ps
shift, FF    hold    +11.85 ps    +11.85 ps     +11.85 ps     +12.12 ps
============ ======= ============ ============= ============= ==============

The delivered SDC gives sign-off's slack on sign-off's extraction in every row. The largest gap on
the delivered SPEF is 6.02 ps, on the reset path to ``u_lane0/core_rst_n`` in shift at FF, which runs
through eight buffers across the top. At 1.1 GHz the same run gave +25.05 ps of func setup at SS in
sign-off and in both runs on sign-off's extraction.

Open sign-off items
-------------------

The top's sign-off is OPEN on two rows of ``signoff/pending``, both marked as faults of the sign-off
command ('tool:'). Each comes from the receive pins of the top, which lie on the lane pins below them
and are joined to them with no wire:

* ``parasitics``: the 524 receive nets (``rx_dataN``, ``rx_validN``, ``rx_rst_nN`` and ``rx_clkN``
  of the four lanes) get no parasitics from sign-off's extraction, and the check reads them as
  unrouted.
* ``electrical:port_buffers``: the 520 receive inputs other than the clocks reach a lane pin, and the
  check counts the hardened lane as logic, so it finds no buffer behind them. The lane's own sign-off
  passes the same check with a buffer or delay cell behind each of its receive pins.

``make check-abutted`` stands in for both. It passes when each of the 524 top pins lies on its lane
pin, on the same layer, with no other load, and each of the 130 receive inputs of the lane other
than ``rx_clk`` meets one buffer or delay cell. It also reads the top's whole sign-off run at each
grade and fails unless each corner's ``parasitics`` item counts exactly the 524 receive nets and the
``port_buffers`` item exactly the 520 receive inputs, each set found again from sign-off's own SPEF
and netlist (scripts/checks/pending_items.py). The ``parasitics`` items are the corners, so the
pending row cannot name the nets itself. ``make check-pending-fault`` plants a lost wire on
``hist_data[3]`` and an unbuffered ``trig_pulse`` in copies of the run, and both are found. On the reference build at commit a1eed16 it found
524 of 524 and 130 of 130, and ``make check-abutted-fault`` (lane 1 lifted 1 um off the die edge)
found 393 of 524. The delivered SPEF gives each of these nets a small resistance and capacitance between the two
pins (7.5 ohm and 0.027 fF on ``rx_data0[0]``), so a session on the delivered views finds no
receive net without parasitics. The read-back above found two drivers without them, both unloaded
adder outputs of the top.
