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
its step, moved to the nearest M5 track. Each pin is 0.024 um wide and 0.384 um deep. In the routed
build of commit 69cc18f the core is 67.068 um wide inside a 0.54 um margin, so the lane is 68.148 um
wide. The step is 0.512 um (10 or 11 tracks, 0.480 or 0.528 um from pin to pin), position 0 is
0.780 um from the lane's west edge and rx_clk is 34.092 um from it, on the M5 track nearest the
centre at 34.074 um.

The top's receive pins (rx_dataN, rx_validN, rx_clkN and rx_rst_nN) are placed on the die's south
edge directly over the matching pins of lane N, on the same layer and at the same x, so the order
above holds on the die as well.

The lane of width ``w`` starts at ``8.64 + L x (w + 6.48)`` um from the die's west edge, with a
margin of 8.64 um west of lane 0 and channels of 6.48 um between lanes. Each start is then rounded
to the nearest multiple of 0.432 um (nine M5 tracks, eight sites), so that the lane's pins fall on
the top's tracks. rx_clkN lies ``w / 2`` further east, to within one M5 track. In the routed build
of commit 69cc18f, with the lane of 68.148 um, the rounding leaves channels of 6.588, 6.588 and
6.156 um and a margin of 8.748 um east of lane 3, and the positions are these:

====== ================================ ===========================
Lane   West edge of the lane on the die rx_clkN on the die
====== ================================ ===========================
0      8.640 um                         42.732 um
1      83.376 um                        117.468 um
2      158.112 um                       192.204 um
3      232.416 um                       266.508 um
====== ================================ ===========================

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
   * - scan_out[0] (functional mode)
     - rx_clk
     - 700 ps
     - 300 ps
   * - scan_out[1], scan_out[2] (functional mode)
     - core_clk
     - 700 ps
     - 300 ps
   * - scan_out[3] (functional mode)
     - ring_clk
     - 6 ns
     - 4 ns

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

Each lane has four chains of 2,059 flops, and the top four of its own of 513 or 514. Top bits
``scan_in[4L+3:4L]`` and ``scan_out[4L+3:4L]`` reach chains 0 to 3 of lane L directly, with no top
flop on the way, and bits 16 to 19 are the top's own chains. Every chain is inverted from scan_in to
scan_out except chain 19, which has an even number of flops.

=============== ==================== ====== ====================================================
Chain           Domains in order     Flops  Lockup latch
=============== ==================== ====== ====================================================
4L              core_clk, rx_clk     2,059  ``scan_lockup_0_0`` in lane L, on core_clk
4L+1            core_clk             2,059
4L+2            core_clk             2,059
4L+3            core_clk, ring_clk   2,059  ``scan_lockup_3_0`` in lane L, on core_clk
16, 17, 18      core_clk             513
19              core_clk, ring_clk   514    ``scan_lockup_19_0`` in the top, on core_clk
=============== ==================== ====== ====================================================

A lockup latch is a DLLx1 on the clock of the flop before it, open while that clock is low. It
adds no shift cycle, so a tester shifts each chain for as many cycles as it has flops, and a full
load of the top takes 2,059 scan_clk cycles.

Hand-off views
--------------

``make handoff`` builds these views for trg_lane and for trg_top from the routed build, in
``build/handoff/trg_lane/`` and ``build/handoff/trg_top/``, and they are what we deliver. They are
generated, so none of them is kept in the repository. ``<level>`` stands for trg_lane or trg_top.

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
other file.

The pin order files list the south and north edges west to east and the west and east edges south
to north, and leave out the supply pins. The generator fails, and ``make handoff`` with it, when
the lane's south edge, or the group of any lane on the top's south edge, differs in position or
pin from the table in Receive pin order. ``make pins-fault`` shows it failing on a routed lane
whose first two receive pins trade places.

With them we deliver the per-lane receive table from flat timing, which gives capture slack, rx_clk
skew and data spread for all four placed lanes at SS and FF.
