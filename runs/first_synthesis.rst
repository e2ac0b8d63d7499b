First synthesis
===============

The first synthesis of the full RTL (commit 1847fa4, ``MASK_RECTS`` = 6) ran
at the slow corner with LVT as the base and SLVT where timing needed it.
Both levels meet the 1.0 ns clock by the synthesis estimate. The lane is far
over its planned size and the top far under it.

========= ====== ========= ========== ========== ======= =========
Level     Cells  Registers Area (um2) SLVT cells Planned Estimate
========= ====== ========= ========== ========== ======= =========
trg_lane  39,308 8,704     5,786.6    860 (2.2%) 27,000  met, 0 ps
trg_top   6,107  2,057     944.9      6 (0.1%)   14,000  met, 53 ps
========= ====== ========= ========== ========== ======= =========

The top counts exclude the four lanes and the twelve SRAMs. The log lines
behind these figures are kept with the tool notes in ``tools/``.

Rectangles per lane
-------------------

We synthesized copies of the RTL with each accepted value of ``MASK_RECTS``,
changing only the package default in the copy. Every rectangle costs about
950 cells and 230 registers, so the smallest value, 4, comes nearest the
planned 27,000 and still leaves the lane 39% over it.

=========== ====== ========= ==========
MASK_RECTS  Cells  Registers Area (um2)
=========== ====== ========= ==========
4           37,536 8,244     5,477.5
5           38,322 8,474     5,626.7
6           39,308 8,704     5,786.6
7           40,309 8,934     5,940.7
8           41,146 9,164     6,090.0
=========== ====== ========= ==========

Where the cells are
-------------------

A synthesis with the module borders kept (for this count only, 40,553 cells)
shows where the lane's cells go. The preamble matcher alone is nearly a third of the
lane, with about 2,250 registers.

===================== ====== ==========
Module                Cells  Area (um2)
===================== ====== ==========
trg_preamble_matcher  12,184 1,656
trg_crossing_finder   5,313  733
trg_mask_slice (x4)   10,172 1,505
trg_rx_fifo           2,532  374
trg_lane_regs         2,511  381
trg_lane (own logic)  2,602  427
trg_ui_sampler        1,744  219
trg_strobe_timer      1,674  198
others                1,821  272
===================== ====== ==========

The lane outline follows the area, so it is 70.0 x 173.3 um in place of the
planned 55 x 136 um, and the top grows with it.
