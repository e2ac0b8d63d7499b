Thimbleberry-TRG specification
==============================

Thimbleberry-TRG is the DDR5 read-preamble and eye-mask trigger of a four-channel scope acquisition
ASIC, built in ASAP7 for a 1.0 GHz core clock. Each of its four lanes takes 16 8-bit ADC samples per
core cycle (16 GS/s) from its deserializer and finds the threshold crossings in them. A lane
decides up to eight UIs per cycle with a one-tap DFE (DDR5 up to 8000 MT/s), matches the DDR5 read
preamble to qualify a burst, and tests each corrected sample against a two-dimensional eye mask.
The top broadcasts the strobe edges of the lane chosen as DQS to all four lanes, triggers on a mask
violation inside a qualified burst, keeps 256 cycles of history per lane in 12 SRAMs and streams the
record out after a trigger.

What is seen at the ports and registers is fixed in Thimbleberry-TRG interface and is not repeated
here. Figures marked (est.) are planning estimates, which the first synthesis and placement will
replace.

Levels and names
----------------

========================= ========== ==================== ===================== ==========
Level                     Module     Instances            Cells                 Sign-off
========================= ========== ==================== ===================== ==========
lane partition, hardened  trg_lane   u_lane0 to u_lane3,  27,000 each (est.)    trg_lane
                                     west to east
top                       trg_top    1                    14,000 own (est.)     trg_top
                                                          and 12 SRAMs
========================= ========== ==================== ===================== ==========

The design is about 122,000 cells in all (est.). The package trg_pkg holds the two sizing constants,
MASK_RECTS (rectangles per lane, 4 to 8, planned 6) and UI_SLOTS (9). A hardened block takes no
parameter override, and MASK_RECTS is changed in the package only. Mask area scales with it and
throughput does not.

Kit cells and macros are used only behind wrappers.

================= =========================================================================
Wrapper           Contains
================= =========================================================================
trg_sram_256x64   the kit's fakeram_256x64 (16.72 x 42 um, typical-only Liberty, pins on one
                  vertical M4 edge, 218 ps clock to output, 50 ps setup and hold)
trg_clock_gate    ICGx1 with its SE pin on scan_en
trg_clock_mux     the functional clock or scan_clk, selected by test_mode
trg_sync          two-flop synchronizer
trg_reset_sync    reset asserted asynchronously and released after two clock edges
================= =========================================================================

The kit's SRAM simulation model ORs a write into the old contents. We simulate the SRAM with a
model written for the project.

Clocks, modes and resets
------------------------

=================== ============================== ============================ =====================
Clock               Source                         Period                       Drives
=================== ============================== ============================ =====================
core_clk            top north pin, chip PLL        1.0 ns                       all lane processing
                                                                                and the top
rx_clk0 to rx_clk3  lane south pin (port rx_clk),  1.0 ns, same reference as    capture band and FIFO
                    forwarded by the deserializer  core_clk, any phase          write side
ring_clk            top north pin                  10 ns                        register ring in the
                                                                                top and the lanes 
scan_clk            top north pin                  10 ns                        all registers in
                                                                                shift mode
=================== ============================== ============================ =====================

The four kinds of clock have no fixed phase relation, and each crossing between them is
synchronized. There are two modes, func (test_mode 0,
scan_en 0) and shift (test_mode 1, scan_en 1). In shift all registers run on scan_clk through the
trg_clock_mux of its domain.

The resets core_rst_n, ring_rst_n and rx_rst_n0 to rx_rst_n3 are asynchronous at the pins. Each
level releases them through a trg_reset_sync in each domain that they clear. Functional registers
use synchronous reset, because no ASAP7 scan flop has an asynchronous one, and a clock gate is held
open while its domain is in reset so that the registers behind it see the reset. What each reset
clears on its own, its minimum low time and the ports that refuse transfers meanwhile are tabled in
Thimbleberry-TRG interface, section Resets. The choices behind that table are these:

* An rx reset never moves the FIFO pointers. While rx_rst_n is low the capture band keeps writing
  words marked as forced lows (valid 0). The reader sees neither a pointer jump nor stale entries.
* A core reset clears the read side and, through a reset synchronizer in rx_clk, the write pointer.
  Its minimum length is therefore counted in rx_clk cycles of each lane as well as in core cycles.
* A register access crosses from ring_clk into core_clk by a four-phase request and acknowledge into
  core-domain shadow registers, and read data comes back the same way. A ring reset alone can cut an
  access but does not apply a setting, and the core side finishes its return to zero by itself.

Settings take effect on one apply. The ring master synchronizes the apply command once and sends a
single core-cycle pulse, config_apply, which reaches the top's registers and the active registers
of all four lanes in the same core cycle. The top delays its copy by one register to match the
lanes' input registers. The only role state is the top's strobe select (TRIG_CFG.dqs_lane). A
change of DQS lane together with new lane settings is therefore atomic.

Lane
----

The lane's units follow the data from the south edge to the north edge. Stage counts are core
cycles. The last column gives the cycle in which a unit's result for word ``k`` stands in its output
register, counted from ``A(k)``, the cycle in which word ``k`` enters the lane pipeline
(Thimbleberry-TRG interface, Lane pipeline timing).

.. list-table::
   :header-rows: 1
   :widths: 20 26 12 12 40

   * - Unit
     - Module
     - Stages
     - Word k
     - Function
   * - capture
     - trg_rx_capture
     - rx_clk
     -
     - 129 capture flops behind equal delay cells, in a band along the south edge
   * - elastic FIFO
     - trg_rx_fifo
     - see below
     -
     - 4 entries of data, valid and forced flag, Gray write pointer, read-through stage
   * - lane alignment
     - trg_lane_align
     - 0 to 2 words
     - A(k)
     - holds the first valid word until the common align_start
   * - crossing finder
     - trg_crossing_finder
     - 3
     - A(k)+3
     - hysteresis, flag placement with one word of look-ahead, 1/8-sample fraction
   * - output register
     - trg_lane
     - 1
     - A(k)+4
     - sample_out, cross_out
   * - strobe input register
     - trg_lane
     - 1
     - A(k)+7
     - strobe_in, which arrives in A(k)+6
   * - strobe timer
     - trg_strobe_timer
     - 1
     - A(k)+8
     - nine UI slots, centre samples, each sample's edge and time offset
   * - UI sampler
     - trg_ui_sampler
     - 1
     - A(k)+9
     - centre sample of each slot from a 32-sample window
   * - DFE
     - trg_dfe
     - 2
     - A(k)+11
     - speculative slicers, then the decision prefix
   * - mask tester
     - trg_mask_tester, four trg_mask_slice
     - 3
     - A(k)+13
     - each sample against MASK_RECTS rectangles, first stage in parallel at A(k)+9
   * - preamble matcher
     - trg_preamble_matcher
     - 3, then 7 words of delay
     - A(k)+13
     - UI levels from the lane's edges, masked preamble match, burst window per sample
   * - output register
     - trg_lane
     - 1
     - A(k)+14
     - mask_hit, burst_window
   * - register file
     - trg_lane_regs
     - core_clk
     -
     - shadow and active registers, STATUS, BITCNT and BITSIG
   * - ring node
     - trg_ring_node
     - ring_clk
     -
     - register access for this lane, forwarding of other commands

trg_lane itself holds the port registers, the sample delay line that feeds the UI sampler and the
mask tester, the clock muxes, the reset synchronizers and the clock gates. A lane port on
core_clk or ring_clk is registered in the lane with at most a buffer between pin and flop. The
receive pins are the exception (see Receive capture).

Front end
~~~~~~~~~

The capture band takes rx_data and rx_valid on each rising edge of rx_clk, and the next rx_clk edge
writes the word into the FIFO with its valid and forced flags. The write pointer is Gray-coded and
crosses into core_clk through a trg_sync.

The reader starts in the first core cycle in which the synchronized write pointer shows one entry,
and from then on reads one word every cycle. A word therefore stays two to three cycles in the FIFO
at any phase and is read at least one cycle before it is overwritten. When the rx_clk and core_clk
edges nearly coincide, the synchronizer can show a pointer update one cycle late. The reader reads
through a single cycle without a visible entry, because that word was written well before, and only
two such cycles in a row count as underflow. The read-through stage is the register that holds each
word for that one cycle of decision.

Alignment waits for a pin low word followed by a valid word and then reports align_ready. A forced
low does not count as the pin low. A lane that restarts alone therefore cannot align against lanes
that keep running. trg_align_control in the top raises align_start in all lanes in one cycle once
all enabled lanes are ready. Each lane then keeps 0 to 2 words of delay so that all lanes present
their valid word 3 as aligned word 0 in the same cycle ``A(0)``. The states and the align_error rule
are in Thimbleberry-TRG interface, section Alignment.

============================================= ===========
Front end, from the capture edge of word k    Core cycles
============================================= ===========
capture register (one rx_clk edge)            1
FIFO write (one rx_clk edge)                  1
two synchronizer flops                        2
phase of core_clk against rx_clk              0 to 1
read-through stage                            1
deskew into stage A(k)                        0 to 2
rx pin to A(k)                                5 to 8
============================================= ===========

The phase row includes the cycle lost when an edge pair falls inside the synchronizer's window. The
deskew is largest in the lane whose word arrives first.

Crossing finder
~~~~~~~~~~~~~~~

The finder implements the rules of Thimbleberry-TRG interface, section Crossing finder, in three
stages after ``A(k)``.

1. In ``A(k)+1`` each sample is compared with mid, hi and lo, the mid crossings are found on all 16
   intervals (the first one reaching back to the previous word's last sample), and both candidate
   fractions of each interval are formed, against mid and against the threshold that would flip.
   A fraction is the count of ``j`` in 1 to 7 with ``8*|v - x0| >= j*|x1 - x0|``, which takes seven
   comparisons against constant multiples and no divider.
2. In ``A(k)+2`` the hysteresis state and the flips of all samples come out of the prefix below.
3. In ``A(k)+3`` each flip places its flag. It goes on the last mid crossing of its direction in the
   flip's word or the word before, and otherwise on the interval before the flip with the fraction
   against the threshold.

The look-ahead lets a flip in word ``k+1`` place its flag in word ``k``. With ``lo < mid < hi`` only
the first flip of word ``k+1`` can reach back that far, because a later flip has a mid crossing of
its direction after the first one. The first flip follows from the stage-1 threshold bits of word
``k+1`` and the final state of word ``k``, both held in registers during the third stage of word
``k``. The look-ahead therefore costs no extra stage.

The fallback to the threshold interval serves a strobe that idles between mid and hi. Its last
rising mid crossing can lie many words before the preamble's first rising flip, and without the
fallback that first edge would be lost.

The hysteresis state is a serial recurrence across the 16 samples. We compute it as a parallel
prefix in the manner of a carry look-ahead adder (J. Park, H. C. Ngo, J. A. Silberman and S. H.
Dhong, 470ps 64bit Parallel Binary Adder, section Adder Architecture and Design). Each sample is a
function of the state before it. It sets the state when ``x >= hi``, clears it when ``x <= lo`` and
passes it otherwise, in the roles of generate, kill and propagate. With ``lo >= hi`` programmed, a
sample can meet both conditions and its function becomes invert. We keep invert in the encoding so
that any setting matches the reference model. Four levels of composition cover the 16 samples, and
only the final selection by the previous word's last state lies in the path of the state register.
Sample 0 of a run has no interval and does not flip.

Strobe timer and UI slots
~~~~~~~~~~~~~~~~~~~~~~~~~

The strobe word for word ``k`` stands in the lane's input register in ``A(k)+7``. The strobe timer
numbers its edges in time order into nine UI slots and gives each slot its centre sample
``floor((e + half_ui + 4) / 8)``. Since ``e <= 127`` and ``half_ui <= 63``, the centre sample is at
most 24. It lies in word ``k`` or ``k+1``, and the UI sampler works on a 32-sample window. The
strobe timer also finds for each sample the latest kept edge at or before it, carried across words,
with the time offset ``dt`` and the slot whose UI holds the sample. An edge after the ninth sets
edge_overflow and is dropped.

We use nine slots because eight is only the average. At 8000 MT/s a UI is 16 eighths, one eighth
of a word. A strobe 100 ppm fast slips one UI against the word grid every 1,250 cycles, and
where it passes a word boundary one word holds nine edges (the first at 0+1/8, the ninth at 15+7/8).
Edge jitter near a boundary does the same at 0 ppm. With eight slots a UI would be dropped and the
next decision would apply the tap for the wrong bit. Ten edges need nine UIs within 127 eighths,
UIs at least 11.8% short, which is far outside DDR5 timing.

The UI sampler takes each slot's centre sample from the lane's sample stream, delayed to meet the
strobe word. It is nine 32-to-1 byte multiplexers, with empty slots marked.

DFE
~~~

The one-tap DFE is the second serial recurrence and uses the same prefix. In ``A(k)+10`` each slot
gets two speculative decisions, ``s0 = (v + tap >= mid)`` for a previous bit of 0 and
``s1 = (v - tap >= mid)`` for a previous bit of 1. The pair makes the slot a function of the
previous decision, namely set (1, 1), clear (0, 0) or invert (1, 0). The pair (0, 1) cannot occur
with a tap of 0 or more, and an empty slot passes. In ``A(k)+11`` a prefix of four levels composes
the nine functions (nine needs four levels of two-input merges), and each decision is the selection
of its prefix by the last decision of the previous cycle. That selection is the only logic in the
loop register's path, and we estimate the loop at about 150 ps at SS in LVT (est.).

BITCNT and BITSIG take the decisions one cycle later. The CRC-32 over up to nine bits per cycle is
a single XOR network and stays off the pipeline path.

Mask tester
~~~~~~~~~~~

Each of the 16 time offsets meets 2 x MASK_RECTS time bounds, and each bound meets all 16 samples.
Built flat, each amplitude bound would drive 32 comparators (two candidates for each of 16 samples)
spread over the whole width of the lane. We build four slices of four samples (trg_mask_slice),
placed west to east in sample order. Each slice keeps a registered copy of the active
rectangle bounds, loaded on config_apply, and a registered copy of its four time offsets. No
net then drives more than 2 x MASK_RECTS comparators, 16 at the largest size.

1. In ``A(k)+9`` the time offsets enter the slices, and the time-window hit of each sample against
   each rectangle is registered.
2. In ``A(k)+12`` each sample's correction is chosen. Both clamped candidates, ``x - tap`` and
   ``x + tap``, are compared with the amplitude bounds of all rectangles while the DFE runs, and this
   stage selects the result that belongs to the decision of the UI before the sample.
3. In ``A(k)+13`` the amplitude and time hits are combined with RECT_EN and ORed over the
   rectangles. A sample with no edge yet is not tested.

Preamble matcher
~~~~~~~~~~~~~~~~

Each lane runs the matcher on the edges of its own stream, with no limit of nine, taking the
crossing word and the edge directions from the finder in ``A(k)+3``. Its three stages find each
edge's gap in UIs (eight comparisons of ``2*(E(j) - E(j-1))`` against ``(2*m - 1)*u``), the history
``H`` after each edge (which depends on at most the eight previous edges, since a gap is at least
one UI), the match, and the window edges by counting edges. A delay of seven words then brings
burst_window to ``A(k)+13`` so that it leaves the lane with mask_hit.

The window and the mask result are kept per sample (burst_window[15:0] and mask_hit[15:0]), and the
qualifier needs both bits on the same sample. A violation in the word of a burst's first or last
edge is therefore judged by its position.

Register file and ring node
~~~~~~~~~~~~~~~~~~~~~~~~~~~

trg_ring_node serves the lane's register accesses and forwards all other commands. A write is
forwarded only after the core side has taken it into the shadow register, and a read is answered in
place. trg_lane_regs holds the shadow and active copies, the sticky STATUS bits and the bit counters.
The lane nodes count the node field down as they forward a command. The four lane instances
therefore stay identical, and no lane needs to know its number.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 20 24 14 42

   * - Unit
     - Module
     - Word k
     - Function
   * - lane input registers
     - trg_top
     - A(k)+5, A(k)+15
     - sample and crossing words, then mask_hit, burst_window, align_ready and status_run
   * - strobe broadcast
     - trg_strobe_broadcast
     - A(k)+6
     - selects the DQS lane's crossing word from the input register and registers it in one copy
       per lane, each placed in the spine over its lane
   * - lane alignment
     - trg_align_control
     -
     - align_start to all lanes in one cycle once all enabled lanes report align_ready
   * - trigger qualifier
     - trg_trigger_qualifier
     - A(k)+16
     - event from the input-registered bits of ``Q(k) = A(k)+15``, holdoff, apply guard, event
       count, state, trigger lane
   * - trigger port register
     - trg_trigger_qualifier
     - A(k)+17
     - trig_pulse, trig_timestamp, trig_lane
   * - timestamp
     - trg_timestamp
     -
     - 48-bit core-cycle count in two 24-bit halves
   * - history writer
     - trg_history_writer
     - A(k)+6
     - write register, SRAM written on the next edge at one shared 8-bit pointer, frozen on trigger
   * - readout
     - trg_readout
     -
     - the 12 frozen buffers in order, 64-bit valid and ready with a skid buffer
   * - ring master
     - trg_ring_master
     -
     - node 0, ring to the lanes west to east and back, apply and config_apply

The timestamp's low half flags its all-ones state one cycle early. The high half then increments on a
registered enable and neither half has a 48-bit carry chain.

On a trigger the history writer drops its write enable for the word that stands in the input
register in the trig_pulse cycle and for all later ones. The record then ends with word ``k+11``,
as Thimbleberry-TRG interface states.

The readout takes four stages (est.): the SRAM read, a 2-to-1 selection registered at each of the six
pin channels, a 6-to-1 selection registered in the north band, and a two-word skid buffer ahead of
the hist_data register.

Latency from rx pin to trigger port
-----------------------------------

================================================= ============ ===========
Step                                              Word k in    Cycles
================================================= ============ ===========
front end, capture edge to A(k)                   A(k)         5 to 8
crossing finder                                   A(k)+3       3
lane output register (cross_out)                  A(k)+4       1
top input register                                A(k)+5       1
broadcast register (strobe_in)                    A(k)+6       1
lane strobe input register                        A(k)+7       1
strobe timer                                      A(k)+8       1
UI sampler                                        A(k)+9       1
DFE                                               A(k)+11      2
mask tester, after the DFE                        A(k)+13      2
lane output register (mask_hit, burst_window)     A(k)+14      1
top input register                                A(k)+15      1
trigger qualifier                                 A(k)+16      1
trigger port register (trig_pulse)                A(k)+17      1
rx pin to trigger port                                         22 to 25
================================================= ============ ===========

The worst case leaves one cycle within the target of 26 cycles. The testbench counts from the rx_clk
edge that captures the violating word to the cycle in which trig_pulse is high, and prints the worst
case over triggers and rx_clk phases as ``FIGURE trigger_latency_cycles N``.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane outline follows from the synthesized standard-cell area ``A``, scan flops included, at the
starting utilization ``u = 0.54`` and the aspect ratio ``r = 2.5``::

    W = sqrt(A / (u * r))        H = r * W

For the planned ``A = 4,000 um2`` (est.) this gives W = 54.4 um and H = 136.1 um. We round it to
55.08 x 136.08 um (1,020 sites by 504 rows, est.), which is 53.4% at the planned area. The first
synthesis sets the real outline by the same formula.

From south to north the lane holds the capture band and FIFO, the alignment and crossing finder, the
matcher, strobe timer, UI sampler and DFE, the four mask slices, and at the north edge the output
registers, the register file and the ring node. Samples keep their west-to-east order through the
lane, as on both pin edges.

At the south pin pitch of 0.384 um a 1.35 um scan flop spans 3.5 pins. The 129 capture flops stand
in four rows directly above their pins with their delay cells in between. The pin-to-flop wires then
differ by a few microns at most, and the 40 ps spread is left almost entirely to the delay cells.

===== ========================================== ======= ====== ============================
Edge  Pins                                       Count   Layer  Pitch
===== ========================================== ======= ====== ============================
south rx pins, deserializer order                131     M5     8 tracks (0.384 um), centred
north core-side pins                             307     M5     3 tracks (0.144 um), centred
west  ring_in[7:0], near the north corner        8       M4     tracks of the layer
east  ring_out[7:0], near the north corner       8       M4     tracks of the layer
===== ========================================== ======= ====== ============================

The south order is given in Thimbleberry-TRG integration notes, section Receive pin order. The north
edge carries 230 outputs (sample_out, cross_out, burst_window, mask_hit, align_ready, status_run,
scan_out) and 77 inputs (strobe_in, config_apply, align_start, scan_in and seven clock, reset and
test pins). At three tracks each the 307 pins take 44.1 um of the 1,147 M5 tracks across 55.08 um.
They are grouped by sample, 18 pins each (8 of sample_out, 4 of cross_out, 4 of strobe_in, mask_hit
and burst_window), samples 0 to 7 west and 8 to 15 east of a middle group of the 19 clock, control
and scan pins.

The lane routes on M1 to M6. The top reserves every third M6 track over each lane for its readout
and broadcast buses. Of the 2,126 M6 tracks over 136.08 um, 708 stay free in the lane's abstract
and the lane keeps 1,418. The lane's M6 power straps sit on the tracks that it keeps.

Top outline
~~~~~~~~~~~

The lanes abut the south die edge west to east, with wire-only channels of 12 um between them and
margins of 12 um west of lane 0 and east of lane 3 for the ring hops (est.). The die width is::

    2 x 12 + 4 x 55.08 + 3 x 12 = 280.32 um   (est.)

Three bands lie above the lanes:

* The spine holds the lane input registers over each lane's north pins, the history write
  registers, the broadcast copies and the hold buffers of the SRAM inputs.
* The SRAM row holds the 12 SRAMs in six facing pairs. The west SRAM of each pair is mirrored, so
  that both M4 pin edges face a 9 um wire-only channel between them. With a halo of 2 um (est.) the
  row takes 12 x 16.72 + 6 x 9 + 5 x 4 + 2 x 2 = 278.64 um of the die width and 46 um of height.
  Each lane's three SRAMs stand as close north of it as the pairs allow.
* The north band holds the readout, the trigger qualifier, the timestamp, the ring master, the
  port registers and the top's north pins.

A channel that holds cells must be at least 14 um wide or get taps by script, because rows narrower
than that beside a macro get no taps. Six such pin channels would need a row of 332.6 um and widen
the die by 52 um beyond the lanes. We keep the pin channels for wires only (9 um gives 187 M5 and
140 M7 tracks for the 278 signal pins of a pair) and place the SRAM hold buffers in the spine rows at
the channel mouths.

Top utilization is the top's standard-cell area over the area of the tapped standard-cell rows of
the top itself. The lanes, the channels and margins beside them, the SRAMs with their halos and the
pin channels hold no rows and are left out. Only the spine and the north band count, both at full
die width. The die height follows from the starting utilization of 52%.

================================================= ======================================
Quantity                                          Value
================================================= ======================================
top cells, with about 890 SRAM hold buffers       14,000 (est.)
standard-cell area at about 0.17 um2 per cell     2,400 um2 (est.)
tapped rows needed at 52%                         2,400 / 0.52 = 4,615 um2
band height at 280.32 um                          16.46 um, rounded to 61 rows (16.47 um)
spine and north band                              30 rows (8.10 um) and 31 rows (8.37 um)
die height                                        136.08 + 8.10 + 46 + 8.37 = 198.55 um
die                                               280.32 x 198.55 um, 0.0557 mm2 (est.)
================================================= ======================================

The top's cells average more than the lane's 0.15 um2 because flops make up a larger share. The top
routes on M1 to M7 and keeps M8 and M9 for power. It crosses the lanes on M7 and on the reserved M6
tracks. The 768 history bits per cycle run north from the spine through the pin channels, and the
SRAM outputs go on north the same way, over the SRAMs on M5 and M7 where needed.

Power grid and IR drop
----------------------

The lane has M1 rails, M5 and M6 straps, and its supply pins on the M6 straps. The top has M1 rails
in its rows, M5 and M6 straps over the SRAM row to reach the SRAMs' M4 supply pins, M7 straps over
the whole die that join the lanes' M6 pins, and an M8 and M9 mesh. The feed is the chip's bump
array. VDD and VSS bumps each sit on a 50 um pitch (est.), and each bump is modelled as feed points
spread over the footprint of its pad on M9, not as a source on each strap.

========== ============== ==================
Level      Share of 2%    At 0.70 V
========== ============== ==================
top        1.6%           11.2 mV
lane       0.4%           2.8 mV
========== ============== ==================

The drops of the two levels add, and the limit is shared between them. The lane is fed over its
whole M6 grid and has the least room to strengthen it, which is why it gets the smaller share, and
its scaled estimate is about 0.2% (est.). Power is about 103 mW (est.), of which the 12 SRAMs take
48 mW at 4 mW each and each lane about 11 mW (est.). On 0.0557 mm2 that is 1.85 W/mm2 (est.). For
the top, feed points spread over each pad give about 1.5% (est.), close to its share, where a single
point per bump at the same pitch gives about 3.2% (est.).

Timing plan
-----------

Setup and hold are met at SS (0.63 V, 100 C) and hold also at FF (0.77 V, 0 C), in both modes. OCV is
5% on cells and nets and 10% on the SRAM, whose Liberty is typical-only. Setup uncertainty is 3% of
each period (30 ps on the 1 GHz clocks, 300 ps on ring_clk and scan_clk), and hold uncertainty is
10 ps.

Receive capture
~~~~~~~~~~~~~~~

The receive pins are timed against the rx_clk pin with an input delay of 450 ps max and 120 ps min.
Hold sets the design, because at SS the clock insertion grows while the 120 ps does not.

======================================================== =========== ===========
SS hold at the capture flop                              Time        Slack
======================================================== =========== ===========
clock, late (1.05 x 150 ps insertion)                    157.5 ps
plus hold uncertainty and flop hold (10 + 5.5 ps, est.)  173 ps
data through one buffer (120 + 0.95 x 27 ps)             145.7 ps    -27 ps
data through the delay cell, 90 ps path (est.)           205.5 ps    +32.5 ps
======================================================== =========== ===========

Zero hold slack needs ``(173 - 120) / 0.95 = 56 ps`` from pin to flop at an insertion of 150 ps, but
277 ps at the 350 ps limit, which is why we keep rx_clk insertion near 150 ps. With the 90 ps path,
setup at SS has data at ``450 + 1.05 x 90 = 544.5 ps`` against a clock at
``1000 + 0.95 x 150 - 30 - 20 = 1092.5 ps`` (setup time 20 ps, est.), a slack of about 548 ps. At FF
(insertion about 90 ps and path about 50 ps, est.) hold has about 58 ps of slack.

This is the case of Thimbleberry-TRG design review, DR-09. All rx data and valid bits therefore
pass the same delay cell of the kit's HB family. The flow's dont-use list excludes those cells, and
the exception is made for these 129 instances only. The rx
pins are also exempt from the rule of at most one buffer between pin and flop. The targets per lane
are an rx_clk insertion near 150 ps (limit 350 ps), a skew across the 129 capture flops within 80 ps,
and a spread of the 129 pin-to-flop delays within 40 ps.

Port budgets
~~~~~~~~~~~~

A core_clk port of the lane gets 300 ps inside the lane and the rest of the period, 700 ps, in the
top, counted from the mean clock arrival. The ring and scan ports of the lane get 4 ns inside. The
lane's budgets are tabled in Thimbleberry-TRG integration notes, section Lane port budgets. The top's
ports are these:

========================================= =========== ==================== ==========
Top ports                                 Clock       Outside              Inside
========================================= =========== ==================== ==========
trig_pulse, trig_timestamp, trig_lane     core_clk    400 ps output delay  600 ps
hist_data, hist_valid                     core_clk    500 ps output delay  500 ps
hist_ready                                core_clk    500 ps input delay   500 ps
ring_in, ring_out                         ring_clk    4 ns                 6 ns
scan_in, scan_out (shift)                 scan_clk    4 ns                 6 ns
========================================= =========== ==================== ==========

These budgets are also counted from the mean clock arrival. The scan port budget is our choice,
since no target names one. test_mode and scan_en are constant in each mode and are set by case
analysis.

Clock trees
~~~~~~~~~~~

========= =============================== ================ ======= ============== =======
Clock     Measured                        Insertion target Limit   Skew target    Limit
========= =============================== ================ ======= ============== =======
core_clk  inside a lane                   250 ps (est.)    350 ps  80 ps          80 ps
core_clk  top pin to any register         500 ps (est.)    600 ps  100 ps         100 ps
          of the hierarchy
core_clk  top's own registers                                      80 ps          80 ps
rx_clk    capture flops of a lane         150 ps (est.)    350 ps  80 ps          80 ps
========= =============================== ================ ======= ============== =======

The top's tree reaches each lane's core_clk pin early by the insertion inside the lane (about 250
ps, est.), so that lane and top registers see the same edge within the 100 ps. Flat timing of the
whole hierarchy measures that skew. The SRAM clock pins hang on the register tree. ring_clk and
scan_clk have no insertion target beyond hold.

Timing exceptions
~~~~~~~~~~~~~~~~~

The domains are not declared asynchronous as a whole. Each crossing gets a constraint of its own,
with the reason written beside it:

* reset pins into their synchronizers, false path, because assertion is asynchronous and the
  release is timed inside the synchronizer
* Gray write pointer into the first trg_sync flop, max delay 1.0 ns without clock skew, so that at
  most one pointer step is in flight
* FIFO entries into the read register, max delay 1.0 ns without clock skew, because an entry is
  visible to the reader only after the pointer has passed two flops
* ring and core handshake, request and acknowledge into their trg_sync and the held access data,
  max delay of one core period without clock skew

SLVT
~~~~

At most 35% of the cells at each level are SLVT. LVT is the base. Synthesis may pick SLVT only where
LVT misses, and a recovery step after routing swaps SLVT cells back to LVT wherever slack allows. The
likely users are the two prefixes, the fraction comparators and the mask amplitude comparators. Our
own script counts the share at each level.

Scan
----

All functional flops are scan flops. The chains are stitched by location after the first global
placement, each inside one clock domain.

=========== ========= ================================= ================
Level       Chains    Domain                            Flops per chain
=========== ========= ================================= ================
lane        0         rx_clk                            700 (est.)
lane        1, 2      core_clk, south and north half    2,100 (est.)
lane        3         ring_clk                          100 (est.)
top         16 to 18  core_clk                          800 (est.)
top         19        ring_clk                          150 (est.)
=========== ========= ================================= ================

Top bits ``scan_in[4L+3:4L]`` feed chains 0 to 3 of lane L, and ``scan_in[19:16]`` the top's chains
in order. In shift, test_mode puts all domains on scan_clk and scan_en opens the clock gates
through its SE pin. A chain that enters a lane from the top's pins crosses from the top's scan_clk
tree into the lane's, and meets timing by hold repair in shift. scan_en gets a buffer tree.

Verification
------------

* A reference model in Python, written from Thimbleberry-TRG interface, generates the stimulus and
  the expected results of each run.
* A self-checking testbench of trg_top, written from the interface by someone other than the RTL's
  author, runs twelve cases. The workload run prints ``FIGURE samples_per_cycle`` (16),
  ``FIGURE uis_per_cycle`` (8) and ``FIGURE trigger_latency_cycles`` (26 at most).
* A short four-state simulation from reset with the default settings shows no unknown control
  output.
* A scan shift simulation passes a pattern through each chain of the netlist.
* Each synthesized and routed netlist is checked equivalent to the RTL.
* Flat timing of the whole hierarchy gives the cross-hierarchy skew and, for all four placed lanes
  at SS and FF, the receive table of capture slack, skew and data spread.
* Project scripts measure utilization, the SLVT share, clock insertion and skew.

Both levels are signed off with the sign-off command. Each run and what it checks is given in Test
plan, section Runs, and Thimbleberry-TRG design review names the run or check that covers each
finding of the plan's reviews.

Open for the implementation
---------------------------

* The lane outline from the synthesized area, and the pin pitches and top die width that follow.
* The delay cell for the receive pins, sized for positive hold at SS and FF.
* The split of core_clk insertion between lane and top.
* The SRAM halo, the 9 um pin channels and their escape routing.
* The split of rows between the spine and the north band.
* Strap pitches for the IR shares, and the bump pad footprint of the feed model.
* Whether the crossing finder's third stage, the qualifier and the readout selection close at SS in
  LVT or need SLVT.
* The finder's look-ahead for settings outside ``lo < mid < hi``, which the reference model defines
  and the RTL must match.
* Chain lengths after synthesis.
