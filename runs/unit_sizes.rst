Cells by unit
=============

The requirements estimated 27,000 cells for each lane and 14,000 for the
top. The frozen RTL synthesizes to 37,461 lane cells and 6,110 top cells, and
the split by module quoted in mask_rects_4.rst (preamble matcher about 12,200,
four mask slices about 10,200, crossing finder about 5,300) came from a
synthesis with the module borders kept at six rectangles
(first_synthesis.rst). It was not repeated at four.

``make unit-sizes`` now synthesizes every unit of both levels on its own
with the level's libraries, dont-use list and register policy. Each unit
gets a clock SDC generated into its build folder, with the level's periods,
uncertainties, drivers, loads and derates, and a whole cycle of each of its
clocks at every port. The rest of a level is the level itself with its units
as black boxes and its own constraints. A third run synthesizes each level
with its unit borders kept. The target writes ``build/sizes/unit_sizes.rst``
and ``.csv`` and compares the sums with the flat synthesis of the level.
``make routed-sizes`` splits the routed cells of both levels by where they
came from. Both ran at commit 055271d on a build of that commit. Its lane
netlist and the DEFs of both levels are byte for byte those of the main
branch's build.

The summary lines of the unit run::

    PASS unit_sizes trg_lane: flat 37,461 cells and 8,244 registers, units alone 37,926
    (flat -465) and 8,244, borders kept 38,624 (flat -1,163); flat 8,244 flops and 7,743
    inverters, 4,930 of them on a flop output
    PASS unit_sizes trg_top: flat 6,110 cells and 2,057 registers, units alone 6,334
    (flat -224) and 2,057, borders kept 6,302 (flat -192); flat 2,057 flops and 1,969
    inverters, 1,726 of them on a flop output

========================= =============== ============= =========== =============
Lane unit                 Earlier split,  Alone, cells  Registers   Borders kept,
                          6 rectangles                              cells
========================= =============== ============= =========== =============
trg_preamble_matcher      12,184          12,467        2,254       12,566
trg_mask_tester           10,172          7,931         1,848       7,977
trg_crossing_finder       5,313           5,311         711         5,439
trg_rx_fifo               2,532           2,456         798         2,540
trg_lane_regs             2,511           2,242         536         2,282
trg_ui_sampler            1,744           1,464         81          1,460
trg_strobe_timer          1,674           1,414         118         1,720
trg_lane_align                            709           267         706
trg_dfe                                   405           50          422
trg_ring_node                             391           104         376
trg_rx_capture                            260           130         260
trg_lane, rest            2,602           2,876         1,347       2,876
others                    1,821
sum                       40,553          37,926        8,244       38,624
flat synthesis            39,308          37,461        8,244
========================= =============== ============= =========== =============

========================= ============= =========== =============
Top unit                  Alone, cells  Registers   Borders kept,
                                                    cells
========================= ============= =========== =============
trg_readout               1,886         453         1,882
trg_strobe_broadcast      647           256         647
trg_ring_master           631           166         589
trg_trigger_qualifier     472           104         484
trg_top_regs              418           109         419
trg_timestamp             244           50          243
trg_history_writer        59            8           56
trg_align_control         12            2           17
trg_top, rest             1,965         909         1,965
sum                       6,334         2,057       6,302
flat synthesis            6,110         2,057
========================= ============= =========== =============

The earlier figure for the mask slices was taken at six rectangles. At four
they hold 7,931 cells, so the three large units now give 25,709 of the
lane's cells, not 27,700. The registers add up exactly at both levels, since
the register policy keeps every register, so the differences lie in the
logic alone. Flat synthesis saves 1,163 lane cells and 192 top cells against
the same level with its unit borders kept, by sharing or removing logic
across unit ports. The lane's units alone come to 698 cells fewer than with
kept borders, because a unit alone has a whole cycle at each port where a
kept border gets a guessed share of it, so their sum is only 465 over the
flat lane. At the top the two runs differ by 32 cells. Glue logic, clock
muxes and reset synchronizers sit in the rest. The synthesis notes behind the
summary are in tools/log_excerpts.rst, section Cells by unit.

The routed run splits the cells that the layout adds::

    trg_lane: 37,461 cells synthesized, 40,795 routed (+3,334), 258 synthesized cells gone
      hold repair              2,146
      other repair               798
    trg_top: 6,110 cells synthesized, 12,023 routed (+5,913), 17 synthesized cells gone
      hold repair              3,616
      other repair             2,129

The routed totals equal sign-off's placed cells of the whole sign-off
(signoff_full.rst). Sign-off's size group on the same build
(``--only size``, one run for each level) reads::

    37455 cells (at most 81000), buffers and ties aside; 54000 planned
    6104 cells (at most 42000), buffers and ties aside; 28000 planned

With 1.5 times the planned size as its bar, the check passes against the
locked 54,000 and 28,000 as well as against the requirements' 27,000 and
14,000 (40,500 and 21,000). The specification now plans the lane at about 37,500
cells synthesized and 40,800 routed, and the top at about 6,100 and 12,000.

The three targets fail as they should. ``make unit-sizes-fault`` takes the
cell count out of the matcher's report, ``make unit-sizes-synthesis-fault``
cuts the end off trg_dfe, and ``make routed-sizes-fault`` drops one hold
buffer from the lane's component list::

    FAIL unit_sizes: build/sizes/fault/trg_lane/trg_preamble_matcher/cells.rpt has no cell
    count for trg_preamble_matcher
    FAIL unit_sizes: synthesis of trg_dfe failed, see build/sizes/synthesis_fault/trg_dfe/synth.log
    FAIL unit_sizes: build/sizes/routed_fault/trg_lane.def: 214529 components read, 214530 declared

On a build that holds the routed lane, the 23 syntheses of ``make
unit-sizes`` took 42 s on four threads (at commit a3efe16, with the same
figures). On a clean build the target first
takes the lane to its routed views, because the flat top is synthesized
against them.

Not checked: the unit netlists were not proved equal to their RTL, and no
unit was taken through layout. The port budget of a unit alone is a choice of
this target and not a figure of the design, so the per-unit counts can move
by a few percent with it. The split of the routed cells goes by the names
that the layout gives its cells, and a cell with a name the script does not
know would show as "other". The fault targets are not part of ``make
check-faults``.
