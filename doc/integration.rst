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

The pins are spaced evenly and centred on the edge, at the largest whole number of M5 tracks that
fits 131 pins across the lane. For the planned outline of 55.08 um that is 8 tracks (0.384 um), with
position 0 about 2.6 um from the lane's west edge and rx_clk at the centre (est.).

The top's receive pins (rx_dataN, rx_validN, rx_clkN and rx_rst_nN) are placed on the die's south
edge directly over the matching pins of lane N, on the same layer and at the same x, so the order
above holds on the die as well.

====== ================================ ===========================
Lane   West edge of the lane on the die rx_clkN on the die
====== ================================ ===========================
0      12.00 um (est.)                  39.54 um (est.)
1      79.08 um (est.)                  106.62 um (est.)
2      146.16 um (est.)                 173.70 um (est.)
3      213.24 um (est.)                 240.78 um (est.)
====== ================================ ===========================

These positions follow from the planned lane width, 12 um channels and a 12 um margin west of lane
0. They move with the lane outline that the first synthesis sets, and the delivered LEF gives the
final ones.

Integration rules
-----------------

The design relies on these rules at the chip level:

* Each deserializer raises rx_valid on the word of the same ADC instant, after a low of at least
  four words. After any restart (core reset, a lane's rx reset or an underflow) all deserializers
  drop rx_valid and raise it again together. A lane aligns only after a low on its rx_valid pin
  followed by a valid word. A lane whose deserializer keeps rx_valid high stays out of the run.
* The rx clocks may differ in phase from each other and from core_clk by any amount, at the same
  frequency.
* The receive pins meet an input delay of 450 ps max and 120 ps min against the lane's rx_clk pin.
* The clocks named for each reset in Thimbleberry-TRG interface, section Resets, run while that reset
  is low, for at least the minimum low time given there.
* The host keeps one ring command in flight. It sends the next command only after the previous one
  has come back on ring_out.

Lane port budgets
-----------------

Lane port budgets are counted from the mean clock arrival at the lane's registers, except for the
receive pins, which are timed against the rx_clk pin.

.. list-table::
   :header-rows: 1
   :widths: 34 12 22 32

   * - Lane ports
     - Clock
     - Outside the lane
     - Inside the lane
   * - strobe_in, config_apply, align_start
     - core_clk
     - 700 ps
     - 300 ps
   * - sample_out, cross_out, align_ready, burst_window, mask_hit, status_run
     - core_clk
     - 700 ps
     - 300 ps
   * - rx_data, rx_valid
     - rx_clk
     - input delay 450 ps max, 120 ps min at the pin
     - capture band, hold met by the delay cells
   * - ring_in, ring_out
     - ring_clk
     - 6 ns
     - 4 ns
   * - scan_in, scan_out (shift mode)
     - scan_clk
     - 6 ns
     - 4 ns

A ring hop runs from one lane's ring_out register to the next lane's ring_in register. The two lanes
share the 10 ns period, less 0.3 ns of uncertainty, with 4 ns inside each, which leaves 1.7 ns for
the wire across the 12 um channel. The resets are asynchronous at the lane pins, and test_mode and
scan_en are constant in each mode.

Hand-off views
--------------

The Makefile builds these views for trg_lane and for trg_top, and they are what we deliver.

================ ==================================================================================
View             Contents
================ ==================================================================================
GDS              the merged layout of each level, trg_top with the four lane instances
LEF              the abstract of each level, with pins and obstructions, the lane's leaving every
                 third M6 track free for the top
Liberty          a timing model of each level per corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
netlist          the routed Verilog of each level, scan chains stitched
SPEF             the extracted parasitics of each level, per corner
SDC              the constraints of each level per mode, func and shift
================ ==================================================================================

With them we deliver the receive pin order above and the per-lane receive table from flat timing,
which gives capture slack, rx_clk skew and data spread for all four placed lanes at SS and FF.
