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
here. Figures marked (est.) are planning estimates. Where the first synthesis or placement has
measured a figure, it stands beside the estimate with the run and commit that gave it.

Levels and names
----------------

======================== ======== =================== ======================== ========
Level                    Module   Instances           Planned cells            Sign-off
======================== ======== =================== ======================== ========
lane partition, hardened trg_lane u_lane0 to u_lane3, 37,500 synthesized and   trg_lane
                                  west to east        40,800 routed, each
top                      trg_top  1                   6,100 synthesized and    trg_top
                                                      12,000 routed, own
                                                      cells, and 12 SRAMs
======================== ======== =================== ======================== ========

The requirements estimated 27,000 cells for each lane and 14,000 for the top, about 122,000 in
all. The planned sizes above are those of the frozen RTL and come to about 156,000 cells
synthesized and 175,000 routed. They are derived in Planned sizes below. The package trg_pkg
holds the two sizing constants, MASK_RECTS (rectangles per lane) and UI_SLOTS (9). A hardened
block takes no parameter override, and MASK_RECTS is changed in the package only. Mask area
scales with it and throughput does not.

MASK_RECTS may be 4 to 8. It was planned at 6 and is set to 4, the smallest value, from the first
synthesis, where the lane came to 39,308 cells at 6 and to 37,536 at 4. Each rectangle costs
about 950 cells.

Planned sizes
~~~~~~~~~~~~~

We plan each level at the size of its RTL with four rectangles. The synthesized counts are those
of the flat synthesis of each level. The routed counts are the standard cells of the routed level
without tap and fill cells, which is what sign-off reports as placed cells. The table gives the
RTL of release 1.4 (release run of commit 6fe815f) and the frozen RTL of 1.0.

========= ============ ============= ============= ============= ========== =====================
Level     Requirements 1.4 synthesis 1.4 routed    1.0 synthesis 1.0 routed Locked limit files
========= ============ ============= ============= ============= ========== =====================
trg_lane  27,000       32,593        37,655        37,461        40,795     54,000
trg_top   14,000       6,139 own     10,304 own    6,110 own     12,023 own 28,000
========= ============ ============= ============= ============= ========== =====================

The locked limit files give planned sizes of 54,000 and 28,000 cells, twice the requirements'
figures. Sign-off's size check allows 1.5 times the planned size and counts 37,455 lane cells and
6,104 top cells (buffers and ties aside). It passes against the locked figures, the requirements'
figures and the sizes planned here alike.

Lane area in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 takes out the lane registers that the function does not need, on the same ports,
registers and clock gates (runs/area_1_3.rst). The four mask slices share one copy of the strobe
edges, the word flags, the carried edge distance and the settings, held in the tester, where 1.3
kept one in each slice (666 registers). The preamble matcher takes the gaps and UI counts in one
stage, the history prefix in one and the four window steps of a quarter in one, and reads the window
state straight from the quarter tables (1,113 registers). The lane synthesizes to 32,593 cells
and 6,467 registers (1.3: 37,636 and 8,246). ``make unit-sizes`` on the release build of commit
6fe815f gives the units below, beside those of the 1.0 tables that follow.

=============================== ====== ========= ============ ================
Lane unit                       Cells  Registers 1.0 cells    1.0 registers
=============================== ====== ========= ============ ================
preamble matcher                8,692  1,141     12,467       2,254
mask tester with its 4 slices   6,957  1,182     7,931        1,848
crossing finder                 5,388  711       5,311        711
elastic FIFO                    2,477  798       2,456        798
register file                   2,242  536       2,242        536
the rest, others                7,525  2,099     7,519        2,097
sum of the units                33,281 6,467     37,926       8,244
flat synthesis                  32,593 6,467     37,461       8,244
=============================== ====== ========= ============ ================

The routed lane of the release run has 37,655 cells in 5,605.7 um2 (1.3: 42,662 in 6,574.0
um2), with 6,505 flops (spare flops included) in 2,378.9 um2, 19,089 other logic cells in
2,449.0 um2 and 3,226 hold cells in 250.9 um2 (``make routed-area``, runs/area_1_3.rst for 1.3).

Each unit was also synthesized on its own with the same libraries, dont-use list and register
policy, and with every port given a whole cycle of each of its clocks. The rest of a level is the
level synthesized with its units as black boxes and with its own constraints. A third run
synthesizes the level with the unit borders kept, so that nothing is optimized across them.
The tables are the figures of release 1.0 (make unit-sizes on its RTL). The align control of
release 1.1 adds 8 registers and a few gates to the top, which the tables do not show.

=============================== ======================= ====== ========= =====
Lane unit                       Module                  Cells  Registers Share
=============================== ======================= ====== ========= =====
preamble matcher                trg_preamble_matcher    12,467 2,254     32.9%
mask tester with its 4 slices   trg_mask_tester         7,931  1,848     20.9%
crossing finder                 trg_crossing_finder     5,311  711       14.0%
elastic FIFO                    trg_rx_fifo             2,456  798       6.5%
register file                   trg_lane_regs           2,242  536       5.9%
UI sampler                      trg_ui_sampler          1,464  81        3.9%
strobe timer                    trg_strobe_timer        1,414  118       3.7%
lane alignment                  trg_lane_align          709    267       1.9%
DFE                             trg_dfe                 405    50        1.1%
ring node                       trg_ring_node           391    104       1.0%
capture band                    trg_rx_capture          260    130       0.7%
the rest                        trg_lane                2,876  1,347     7.6%
sum of the units                                        37,926 8,244     100%
flat synthesis                  trg_lane                37,461 8,244
=============================== ======================= ====== ========= =====

=============================== ======================= ====== ========= =====
Top unit                        Module                  Cells  Registers Share
=============================== ======================= ====== ========= =====
readout                         trg_readout             1,886  453       29.8%
strobe broadcast                trg_strobe_broadcast    647    256       10.2%
ring master with node 0         trg_ring_master         631    166       10.0%
trigger qualifier               trg_trigger_qualifier   472    104       7.5%
register file                   trg_top_regs            418    109       6.6%
timestamp                       trg_timestamp           244    50        3.9%
history writer, 12 SRAMs aside  trg_history_writer      59     8         0.9%
lane alignment                  trg_align_control       12     2         0.2%
the rest                        trg_top                 1,965  909       31.0%
sum of the units                                        6,334  2,057     100%
flat synthesis                  trg_top                 6,110  2,057
=============================== ======================= ====== ========= =====

The rest of the lane holds its own registers, 1,024 of them in the eight-word sample delay line
and most others in the port registers, with the three clock muxes and four reset synchronizers.
The rest of the top is mostly the lane input registers (904 of its 909), with two clock muxes and
two reset synchronizers.

The registers add up exactly at both levels, because the register policy keeps every register. The
whole difference lies in the logic:

* The flat lane is 1,163 cells (3.0%) smaller than the lane with its unit borders kept (38,624),
  and the flat top 192 smaller (6,302). That is logic which flat synthesis shares or removes
  across unit ports.
* The units alone add up to 465 cells more than the flat lane and 224 more than the flat top.
  Alone, every port has the whole cycle, where kept borders get a guessed share of it. The
  largest gap is the strobe timer, whose slot logic lies right behind its input port (1,414
  alone, 1,720 with kept borders).
* Glue logic, clock muxes and synchronizers are counted once, in the rest.

Flops and inverters make up 43% of the lane's cells. The flat lane has 8,244 flops and 7,743
inverters, 4,930 of those on a flop output. The dont-use list leaves only flops with an inverted
output, and synthesis keeps each register's polarity, so most registers need an inverter.

The preamble matcher is large because it takes every edge of a 16-sample word in one cycle. Three
recurrences that run serially over the edges are built as parallel prefixes or run speculatively:

* the gap of each edge from the one before it, through a four-level prefix of the latest earlier
  edge
* the history after each edge, through a four-level prefix of shift and fill steps, which first
  needs the gap in UIs from 128 comparisons of 12 bits (16 samples against the eight limits
  ``(2*m - 1)*u``)
* the burst window, run for every state that it can enter with, each quarter for 5 states, each
  half for 9 and the word for 17 (the 17 results take 374 registers in one stage)

Its ten stages carry this state for every sample. That gives 2,254 registers, 27% of the lane's.

The layout adds 3,334 cells to a lane and 5,913 to the top. At the top most of them are hold
cells, for the SRAM inputs and the lane buses.

============================== ======= =======
Routed cells                   Lane    Top
============================== ======= =======
from synthesis                 37,203  6,093
hold repair                    2,146   3,616
other timing and slew repair   798     2,129
clock trees                    284     133
receive delay cells            129     0
port buffers                   85      51
tie cells                      150     1
routed                         40,795  12,023
============================== ======= =======

Of the synthesized cells, 258 in the lane and 17 at the top are not in the routed levels, since
repair removed or rebuilt them. The unit figures come from ``make unit-sizes`` and the routed ones
from ``make routed-sizes``, both at commit 055271d, and the counts of the size check from
sign-off's size group on the build of the same commit (runs/unit_sizes.rst).

Kit cells and macros are used only behind wrappers.

================= =========================================================================
Wrapper           Contains
================= =========================================================================
trg_sram_256x64   the kit's fakeram_256x64 (16.72 x 42 um, typical-only Liberty, pins on one
                  vertical M4 edge, 218 ps clock to output, 50 ps setup and hold)
trg_clock_gate    ICGx1 with its SE pin on scan_en
trg_clock_mux     AO22x2 with the functional clock on A1 and scan_clk on B1, and INVx1 from
                  test_mode (B2) to A2, so that each clock enters on one pin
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
  access and never applies a setting by itself, and the core side finishes its return to zero by
  itself. An apply whose request had risen before the ring reset still takes effect.

Settings take effect on one apply. The ring master synchronizes the apply command once and sends a
single core-cycle pulse, config_apply, which reaches the top's registers and the active registers
of all four lanes in the same core cycle. The top delays its copy by one register to match the
lanes' input registers. The only role state is the top's strobe select (TRIG_CFG.dqs_lane). A
change of DQS lane together with new lane settings is therefore atomic.

The same apply also restarts the preamble matcher of every lane, as a run start does. The
role_change run found why this is needed. A DQ lane that matched the preamble on random data could
hold its window open across a change of DQS lane. The lanes sit at mid during the new DQS lane's
first preamble, so their mask hits fell inside that stale window and triggered falsely. Any burst
that the restart cuts short lies inside the 32-cycle apply guard, because a window spans at most
63 UIs, which keeps it inside the guard for UI_TIME.ui_len up to about 65 eighths, every DDR5 rate.
With longer UIs the rest of a cut burst is not qualified.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

Each crossing that its protocol does not hold stable passes a two-flop synchronizer: the three Gray
write pointer bits of each FIFO, the request and acknowledge of each ring node and of the ring
master's apply, and the first stage of each reset synchronizer, whose release can fall near a clock
edge. Synthesis maps the data synchronizers to SDFHx1, which repair may upsize to SDFHx2, and the reset
synchronizers to DFFASRHQNx1 with the reset on SETN. The MTBF is ``exp(t_r / tau) / (T0 f_clk f_data)``, with tau and T0 fitted
to transient runs of the kit's schematic cell netlists and ``t_r`` the stage-one to stage-two setup
slack of the routed layout at SS, which still holds the setup uncertainty and the derates. The data
rates are bounds: half and a quarter of rx_clk for the pointer bits, half of ring_clk for a
four-phase request or acknowledge, and one reset release per millisecond. The chip figure adds the
failure rates of four lanes and the top.

========================================= =========== ============== ========== ============ ============
Synchronizer                              Cell        f_data         Least t_r  MTBF at      MTBF at
                                                                     at 1.1 GHz 1.0 GHz, SS  1.1 GHz, SS
========================================= =========== ============== ========== ============ ============
FIFO write pointer bit, rx_clk to core    SDFHx1      250 or 500 MHz 770 ps     1e71 years   1e62 years
ring request into core_clk                SDFHx1      50 MHz         761 ps     1e71 years   1e62 years
acknowledge into ring_clk                 SDFHx2      50 MHz         9,546 ps   1e876 years  1e876 years
reset release into core_clk or rx_clk     DFFASRHQNx1 1 kHz          727 ps     1e54 years   1e47 years
reset release into ring_clk               DFFASRHQNx1 1 kHz          9,603 ps   1e729 years  1e729 years
chip, four lanes and the top                                                    1e54 years   1e47 years
========================================= =========== ============== ========== ============ ============

The fits at SS give tau 4.46 ps and T0 1.62 ps for SDFHx1 on D, tau 4.67 ps and T0 1.26 ps for
SDFHx2, and tau 5.66 ps and T0 6.74 ps for DFFASRHQNx1 on the release of SETN. The cell column
gives the first stage of the worst synchronizer of each row. The figures are those of the release run
of 1.5 at SS, and TT was last worked out for 1.3 (1e91 years at 1.0 GHz and 1e80 years at 1.1 GHz).
A core-rate synchronizer would reach
1,000 years with about 170 ps of resolution time at SS. The figures assume a uniform phase between
rx_clk and core_clk; a phase that stays at the window, which the common reference allows, raises the
pointer bits' failure rate by about 400 for 1 ps rms of jitter. The fits use the schematic netlists
without extracted wiring, and the FF corner and the second stage's own metastability are left out
(Thimbleberry-TRG run record Synchronizer MTBF at 1.0 and 1.1 GHz).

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
     - delays the valid words from word 3 on by 0 to 2 words, chosen at align_start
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
     - nine UI slots with edge position and centre sample, edge_overflow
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
     - 5
     - A(k)+13
     - time from edge, time windows, corrected amplitude, amplitude windows, in parallel with
       the UI sampler and DFE from A(k)+9
   * - preamble matcher
     - trg_preamble_matcher
     - 10
     - A(k)+13
     - gaps in UIs, history prefix, masked preamble match, burst window per sample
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
mask tester, a second apply register that loads the mask slices, the clock muxes and the reset
synchronizers. A lane port on
core_clk or ring_clk is registered in the lane with at most a buffer between pin and flop. The
receive pins are the exception (see Receive capture).

Front end
~~~~~~~~~

The capture band takes rx_data and rx_valid on each rising edge of rx_clk, and the next rx_clk edge
writes the word into the FIFO with its valid and forced flags. The write pointer is Gray-coded and
crosses into core_clk through a trg_sync.

The reader starts in the first core cycle in which the synchronized write pointer shows one entry,
and from then on reads one word every cycle. A word therefore stays two to three cycles in the FIFO
at any phase, one cycle less when the rx_clk and core_clk edges coincide within their jitter (see
the front end table below), and is read at least one cycle before it is overwritten. When the rx_clk and core_clk
edges nearly coincide, the synchronizer can show a pointer update one cycle late. The reader then
reads through the cycle without a visible entry, because that word was written well before.

The read-through stage is the register that holds each word for one cycle after it is read. In
that cycle the reader checks the word against the synchronized pointer. An underflow is counted only
when the pointer still does not cover the word that was read through, that is when the fill
computed from the two pointers has gone negative. The word is then dropped, the sticky underflow
bit is set and the reader waits again for one visible entry. A pointer that keeps advancing, however
late by one cycle, never gives an underflow.

Alignment waits for a pin low word followed by a valid word and then reports align_ready. A forced
low does not count as the pin low. trg_align_control in the top raises align_start in all four lanes
in one cycle while no lane reports status_run, once all four lanes are ready or one of them has been
ready for three cycles. It keeps align_ready of each lane for two cycles to tell. TRIG_CFG.lane_en
takes no part, so every lane that is ready within the deskew joins the run and records its history
in step with the others, and a lane that never becomes ready delays the start by at most 2 cycles,
which the deskew absorbs. A lane that becomes ready while others run gets no start and waits for the
next common restart, so a lane that restarts alone cannot join running lanes out of step. Each lane
then keeps 0 to 2 words of delay so that all lanes present their valid word 3 as aligned word 0 in
the same cycle ``A(0)``. The states and the align_error rule are in Thimbleberry-TRG interface,
section Alignment.

============================================= ===========
Front end, from the capture edge of word k    Core cycles
============================================= ===========
capture register (one rx_clk edge)            1
FIFO write (one rx_clk edge)                  1
two synchronizer flops                        2
phase of core_clk against rx_clk              0 to 1
read-through stage                            1
deskew into stage A(k)                        0 to 2
rx pin to A(k)                                4 to 8
============================================= ===========

The phase row includes the cycle lost when an edge pair falls inside the synchronizer's window. The
lower figure of 4 occurs only when the rx_clk and core_clk edges coincide within their jitter. Their
order then changes from edge to edge, the reader can start on a pointer seen one cycle early, and a
later word whose rx edge falls just after its core edge takes one cycle less. The deskew is largest
in the lane whose word arrives first.

Crossing finder
~~~~~~~~~~~~~~~

The finder implements the rules of Thimbleberry-TRG interface, section Crossing finder, in three
stages after ``A(k)``.

1. In ``A(k)+1`` each sample is registered with its three compare bits against mid, hi and lo.
2. In ``A(k)+2`` the hysteresis state and the flips of all samples come out of the prefix below,
   and the mid crossings are found on the 15 intervals inside the word. The interpolation operands
   are registered as well: ``|x1 - x0|`` of each interval, ``|mid - x0|``, and ``|v - x0|`` against
   the threshold that would flip from the sample's state. Interval 15 takes its ``x1`` from the
   first sample of the next word, which stands at the finder's input in this cycle.
3. In ``A(k)+3`` each flip places its flag. It goes on the last mid crossing of its direction in the
   flip's word or the word before, and otherwise on the interval before the flip with the fraction
   against the threshold. Only the fraction that the flag needs is formed, as the count of ``j``
   in 1 to 7 with ``8*|v - x0| >= j*|x1 - x0|``. That takes seven comparisons against constant
   multiples and no divider.

The look-ahead lets a flip in word ``k+1`` place its flag in word ``k``. With ``lo < mid < hi`` only
the first flip of word ``k+1`` can reach back that far, because a later flip has a mid crossing of
its direction after the first one. The first flip follows from the stage-1 compare bits of word
``k+1`` and the final state of word ``k``, both held in registers during the third stage of word
``k``. The same compare bits give the mid crossing on interval 15. The look-ahead therefore costs no
extra stage.

The fallback to the threshold interval serves a strobe that idles between mid and hi. Its last
rising mid crossing can lie many words before the preamble's first rising flip, and without the
fallback that first edge would be lost.

The hysteresis state is a serial recurrence across the 16 samples. We compute it as a parallel
prefix in the manner of a carry look-ahead adder (J. Park, H. C. Ngo, J. A. Silberman and S. H.
Dhong, 470ps 64bit Parallel Binary Adder, section Adder Architecture and Design). Each sample is a
function of the state before it. It sets the state when ``x >= hi``, clears it when ``x <= lo`` and
passes it otherwise, in the roles of generate, kill and propagate. With ``lo >= hi`` programmed, a
sample can meet both conditions and its function becomes invert. The interface leaves the edges
unspecified for such settings, and we keep invert in the encoding only so that the prefix stays
well defined. Four levels of composition cover the 16 samples, and only the final selection by the
previous word's last state lies in the path of the state register.
Sample 0 of a run has no interval and does not flip.

Strobe timer and UI slots
~~~~~~~~~~~~~~~~~~~~~~~~~

The strobe word for word ``k`` stands in the lane's input register in ``A(k)+7``. The strobe timer
numbers its edges in time order into nine UI slots and registers, for each slot, a valid bit, the
edge position in eighths within the word and the centre sample ``floor((e + half_ui + 4) / 8)``.
Since ``e <= 127`` and ``half_ui <= 63``, the centre sample is at most 24. It lies in word ``k`` or
``k+1``, and the UI sampler works on a 32-sample window. An edge after the ninth sets
edge_overflow and is dropped. The timer does slots only and keeps no state across words. The time
of each sample from its edge is worked out in the mask slices.

The slot assignment is the deepest logic behind the lane's strobe input register, and it was the
worst lane path of the first placement (+70.4 ps at SS, commit 99c9beb).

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

The register file registers each cycle's decisions as a frame, moved to the end of nine bits, and
updates BITCNT and BITSIG in the cycle after. A CRC run from 0 stays 0 over leading zeros, so the
frame adds one fixed XOR network, and only the shift of the old signature depends on the number of
bits. None of this lies on the pipeline path.

Mask tester
~~~~~~~~~~~

Each of the 16 samples meets 2 x MASK_RECTS time bounds and 2 x MASK_RECTS amplitude bounds. We
build four slices of four samples (trg_mask_slice), placed west to east in sample order. The tester
keeps one registered copy of the UI slots, the word's valid and run-start bits, the distance carried
from the last edge, and the settings that the slices use (RECT_EN, DFE_TAP and the rectangle
bounds), and all four slices read it. A bound therefore drives 16 comparators, one per sample, the
fan-out that the plan allows, and a sample's offset or amplitude drives 2 x MASK_RECTS. Release 1.3
kept one copy in each slice, 666 registers more for the same values (Lane area in release 1.4
below). A slice tests every sample once, against the one corrected amplitude that the DFE
selects.

================ ======================================================================================
Word k in        Slice stage
================ ======================================================================================
A(k)+9           the tester's copies of the slot valid bits and positions, valid and run start, and the
                 slice's copy of its four samples
A(k)+10          ``dt`` of each sample and the number of edges of its word at or before it
A(k)+11          time-window hit of each sample against each rectangle, with RECT_EN
A(k)+12          corrected amplitude, ``x - tap`` or ``x + tap`` clamped, chosen by the decision of
                 the UI before the sample
A(k)+13          amplitude windows compared, ANDed with the time hits and ORed over the rectangles
================ ======================================================================================

The slice works out ``dt`` from the tester's copy of the slot positions. A sample takes the latest slot
edge of its word at or before its time. If there is none, it takes the distance carried from the
last edge of earlier words, which grows by 128 eighths a word and saturates at 255. A sample with no
edge since the run start is not tested. The number ``m`` of edges of the word at or before the
sample gives its UI, and the correction takes the decision of the UI before that one:

* with ``m = 0`` the sample lies in the last UI of the previous word and takes the decision before
  it, the second to last of the previous word
* with ``m = 1`` it takes the last decision of the previous word
* with ``m >= 2`` it takes the decision of slot ``m - 2``

The DFE registers the previous word's last two decisions beside the nine new ones for this.

The tester's copy of the settings loads one cycle after the active bank, from a second register of
config_apply in trg_lane. They are clocked through a gate of their own that is open only on that
load and during reset. Words that are in the slices at an apply are tested partly under the old
settings, which the 32-cycle apply guard of the qualifier covers.

Preamble matcher
~~~~~~~~~~~~~~~~

Each lane runs the matcher on the edges of its own stream, with no limit of nine, taking the
crossing word and the edge directions from the finder in ``A(k)+3``. It holds the word for two
cycles, runs it through four stages and a window state register, and brings burst_window to
``A(k)+13``, the cycle of the mask result.

================ ======================================================================================
Word k in        Matcher stage
================ ======================================================================================
A(k)+4, A(k)+5   crossing word, edge directions, valid and start held
A(k)+6           gap of each edge in eighths from the edge before it, through a prefix over the word
                 and a distance carried from earlier words (saturating at 2,047), and the gap in UIs,
                 eight comparisons of ``2*(E(j) - E(j-1))`` against ``(2*m - 1)*u``, as a shift
                 count and fill for the history
A(k)+7           history ``H`` after each edge, a prefix of the shift steps over the word in four
                 levels
A(k)+8           masked match of each rising edge, history carried to the next word
A(k)+9           matches held
A(k)+10          burst window over each quarter of four samples, for every entry state 0 to 4
A(k)+11          window state after the word, through the four quarters in turn, and the window of
                 each sample
A(k)+12          window held
A(k)+13          burst_window
================ ======================================================================================

The window state register reads the quarter tables of its word in series: the state after the
previous word picks the entry of the first quarter, whose end state picks the entry of the second,
and so on, and an entry state above 4 only counts down by the quarter's edges. Release 1.3 joined
the quarters into halves and the halves into a 17-entry word table in two more stages, and took the
gaps, the UI counts and the history prefix in four stages.

Each stage reads its setting in the cycle in which the 1.3 stage that it replaces read it, so an
apply acts on exactly the words that it acted on in 1.3. The gap stage reads the products of a
one-cycle copy of UI_TIME's UI length, the match reads PREAMBLE, and the quarter steps read BURST
for the last two edges of a quarter and a one-cycle copy of it for the first two, where 1.3 took
those in an earlier stage. That is why the word is held ahead of the gap stage and the matches
ahead of the quarter steps, rather than the window at the end. The pipeline holds 1,113 registers
fewer than in 1.3.

The products ``(2*m - 1)*u`` are registered from UI_TIME on their own and stay off the pipeline. A
history depends on at most the eight previous edges, since a gap is at least one UI, so a shift
count saturates at 8.

A run start or an apply restarts the matcher. The lane's registered config_apply marks the word that
enters the first stage in that cycle as a start, so the gap, the history and any open window are
cleared for it as for the first word of a run.

The window and the mask result are kept per sample (burst_window[15:0] and mask_hit[15:0]), and the
qualifier needs both bits on the same sample. A violation in the word of a burst's first or last
edge is therefore judged by its position.

Register file and ring node
~~~~~~~~~~~~~~~~~~~~~~~~~~~

trg_lane_regs holds the shadow and active banks, the sticky STATUS bits and the bit counters. Each
bank is clocked through its own gate, which is open during reset so that the bank sees its clear.

trg_ring_node serves the lane's register accesses. It holds an addressed write or read, passes it
into core_clk by a four-phase request and acknowledge, and sends the command on only when the core
side has finished. A write goes on with its content unchanged, and a read goes on as a read
response with the register value.

The hardened lane takes no parameter, so all four lane nodes are the same and address relative to
themselves inside the ring:

* A lane node serves a write or read whose node field is 1.
* It decrements every other node field as it forwards the command, except 0, 15 and the field of
  an apply.
* It sends a command that it served with node field 15, so that no later lane serves it again.
* The ring master notes the node field of each command that leaves node 0 toward lane 0. It puts
  that field back into the header of the command that returns from lane 3, so the host sees its own
  header. A command for a missing node also returns unchanged in this way.

Node 0 in the ring master is the same node with absolute addressing, so it serves node field 0 and
passes the other fields through. An apply passes every node unchanged. The master takes it off the
return path, sends config_apply into core_clk by a four-phase handshake of its own and forwards the
apply on ring_out after the pulse.

The ring input of every node passes two registers without reset before the node's state machine.
A command whose first byte arrives in the first ring cycle after ring_rst_n rises therefore reaches
the state machine after its reset synchronizer has released it, and is taken. The minimum ring reset
of 8 ring cycles flushes those two registers with idle bytes. The held address and data keep
their values through a ring reset, while the write flag is cleared. A core side that is still
taking an access therefore sees either the whole command or a read of the same address.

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
     - sample and crossing words, then mask_hit and burst_window; align_ready and status_run, which
       follow the lanes' alignment state and no word, are registered for STATE, while the align
       control takes them straight from the lane ports
   * - strobe broadcast
     - trg_strobe_broadcast
     - A(k)+6
     - selects the DQS lane's crossing word from the input register and registers it in one copy
       per lane, each placed in the spine over its lane
   * - lane alignment
     - trg_align_control
     -
     - align_start to all four lanes in one cycle while no lane runs, once all four report
       align_ready or one has reported it for three cycles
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
     - 48-bit core-cycle count in three 16-bit parts
   * - history writer
     - trg_history_writer
     - A(k)+6
     - SRAMs written from the lane input registers at one shared 8-bit pointer, frozen on trigger
   * - readout
     - trg_readout
     -
     - the 12 frozen buffers in order, 64-bit valid and ready behind a four-word queue
   * - ring master
     - trg_ring_master
     -
     - node 0, ring to the lanes west to east and back, apply and config_apply

The timestamp counts one cycle ahead, so a register loaded from it holds the count of its own
cycle. Each 16-bit part increments on a carry registered one cycle early from the parts below it,
and no path carries across 48 bits.

On a trigger the history writer drops its write enable for the word that stands in the input
register in the trig_pulse cycle and for all later ones. The record then ends with word ``k+11``,
as Thimbleberry-TRG interface states.

The readout issues addresses into a register ahead of the SRAMs, reads one SRAM, registers a single
12-to-1 selection of the SRAM outputs and passes the word through a four-word queue into the
hist_data register. Credits keep at most five words in flight, which covers the loop from issue to
the port and back. The stream therefore runs at one word per cycle while hist_ready stays high, and
the queue never overflows.

Latency from rx pin to trigger port
-----------------------------------

================================================= ============ ===========
Step                                              Word k in    Cycles
================================================= ============ ===========
front end, capture edge to A(k)                   A(k)         4 to 8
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
rx pin to trigger port                                         21 to 25
================================================= ============ ===========

The lower figure occurs only when the rx_clk and core_clk edges coincide within their jitter (see
Front end). The worst case leaves one cycle within the target of 26 cycles. The testbench counts
from the rx_clk edge that captures the violating word to the cycle in which trig_pulse is high, and
prints the worst case over triggers and rx_clk phases as ``FIGURE trigger_latency_cycles N``. The
workload run gives 23 at commit 166e32c.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane outline follows from the synthesized standard-cell area ``A``, scan flops included, at the
starting utilization ``u = 0.54`` and the aspect ratio ``r = 2.5``::

    W = sqrt(A / (u * r))        H = r * W

The flow counts every flop at the size of the scan flop that replaces it, rounds W to whole sites
and H to pairs of rows, and adds a core margin of 0.54 um on each side.

=========================== ===================== ============================= ==============================
Figure                      Planned (est.)        Releases 1.0 to 1.3           Release 1.4
=========================== ===================== ============================= ==============================
cell area ``A``             4,000 um2             6,075.0 um2                   5,116.3 um2
core, W x H                 55.08 x 136.08 um     67.068 x 167.940 um           61.560 x 153.900 um
lane outline                55.08 x 136.08 um     68.148 x 169.020 um,          62.640 x 154.980 um,
                                                  11,518 um2                    9,708 um2
=========================== ===================== ============================= ==============================

The 1.4 lane synthesizes to 32,593 cells, which is 5,116.3 um2 with every flop counted as its scan
flop. Then ``W = sqrt(5116.3 / (0.54 x 2.5)) = 61.56 um``, rounded to 1,140 sites of 0.054 um
(61.560 um), and ``H = A / (u x W) = 153.91 um``, rounded to pairs of 0.27 um rows (153.900 um).
The margin of 0.54 um on each side gives the outline of 62.640 x 154.980 um, 16% less area than
the outline of releases 1.0 to 1.3, which all kept the outline derived from the 1.0 RTL. Release 1.4 derives it from its own
synthesis in every build, and sign-off holds the die area to the figure above.

From south to north the lane holds the capture band and FIFO, the alignment and crossing finder, the
matcher, strobe timer, UI sampler and DFE, the four mask slices, and at the north edge the output
registers, the register file and the ring node. Samples keep their west-to-east order through the
lane, as on both pin edges.

The 131 south pins are spread evenly over the core width, each on the nearest M5 track, which gives
a pitch of 0.470 um (pins 0.432 or 0.480 um apart on the M5 tracks) at the 1.4 width. A 1.35 um
scan flop then spans about 2.9 pins. The delay cells fill the bottom row, each over its pin, and
the 129 capture flops stand in the four rows above, each over its pin (see Capture band).

===== ========================================== ======= ====== ====================================
Edge  Pins                                       Count   Layer  Placement
===== ========================================== ======= ====== ====================================
south rx pins, deserializer order                131     M5     core width / 131, on the nearest
                                                                track, centred
north core-side pins                             307     M5     in the order of 1.3, at the 1.3
                                                                position scaled to the width, on
                                                                the nearest track at least two
                                                                tracks from the pin before
west  ring_in[7:0]                               8       M4     from 12 um below the north edge
                                                                down, four tracks apart
east  ring_out[7:0]                              8       M4     at the heights of ring_in
===== ========================================== ======= ====== ====================================

The south order is given in Thimbleberry-TRG integration notes, section Receive pin order. The north
edge carries 230 outputs (sample_out, cross_out, burst_window, mask_hit, align_ready, status_run,
scan_out) and 77 inputs (strobe_in, config_apply, align_start, scan_in and seven clock, reset and
test pins). At two tracks each the 307 pins need 29.5 um of the 62.64 um edge. The pin placer
ordered them by wire length in release 1.0, and every release since keeps that order, because the
top's spine and the chip expect it. The floorplan takes the order and the 1.3 positions from the pin
reference of 1.2 (signoff/frozen, unchanged in 1.3) and scales the positions to the new width. ring_in and ring_out stand at the same heights so
that a hop between abutting lanes runs straight across the channel.

The lane routes signals on M2 to M6, with M1 for the rails. The top reserves every third M6 track
over each lane for its readout and broadcast buses. In the routed 1.3 lane 880 M6 tracks were
reserved in this way (807 in the 155.0 um high lane of 1.4) and left free in the lane's abstract. The lane's 298 M6 supply straps, each one
track wide, sit on the tracks that it keeps.

Top outline
~~~~~~~~~~~

The lanes abut the south die edge west to east, with wire-only channels between them and margins
west of lane 0 and east of lane 3 for the ring hops. We planned 12 um for both. The flow uses
channels of 6.48 um and margins of 8.64 um, which still leave the ring hop nearly all of its 1.7 ns.
Each lane's origin is then moved to a multiple of 0.432 um, so that its pins and tracks fall on the
top's, which leaves channels of 6.588, 6.588 and 6.156 um. The die width is::

    2 x 12 + 4 x 55.08 + 3 x 12 = 280.32 um        (est.)
    2 x 8.64 + 4 x 68.148 + 3 x 6.48 = 309.312 um  (release 1.3)
    2 x 8.64 + 4 x 62.640 + 3 x 6.48 = 287.280 um  (release 1.4)

Three bands lie above the lanes:

* The spine holds the lane input registers over each lane's north pins, which also drive the SRAM
  write data, the broadcast copies and the hold buffers of the SRAM inputs.
* The SRAM row holds the 12 SRAMs in six facing pairs. The west SRAM of each pair is mirrored, so
  that both M4 pin edges face a wire-only channel between them. We planned 9 um channels and a
  2 um halo (est.), which take 12 x 16.72 + 6 x 9 + 5 x 4 + 2 x 2 = 278.64 um of the die width and
  46 um of height. The flow keeps a 1.08 um halo and gives the channels all the width that the lanes
  leave, 17.93 um each in 1.3 and 14.26 um in 1.4. Below a lane width of about 60.5 um the row of
  SRAMs with 9 um channels would set the die width. Each lane's three SRAMs stand as close north of it as
  the pairs allow.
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

================================= ======================================== ======================== ========================
Quantity                          Planned (est.)                           Releases 1.0 to 1.3      Release 1.4
================================= ======================================== ======================== ========================
top cells                         14,000, with about 890 SRAM hold buffers 6,113 synthesized,       6,154 synthesized
                                                                           12,105 routed
standard-cell area                2,400 um2 at about 0.17 um2 per cell     1,094.7 um2 with scan    1,100.1 um2 with scan
                                                                           flops                    flops
tapped rows needed at 52%         2,400 / 0.52 = 4,615 um2                 2,105 um2                2,116 um2
spine and north band              8.10 um and 8.37 um                      3.24 um and 3.78 um      3.78 um and 3.78 um
die height                        136.08 + 8.10 + 46 + 8.37 = 198.55 um    221.94 um                208.44 um
die                               280.32 x 198.55 um, 0.0557 mm2           309.312 x 221.94 um,     287.280 x 208.44 um,
                                                                           0.0686 mm2               0.0599 mm2
================================= ======================================== ======================== ========================

In 1.4 the spine takes half of the 2,116 um2 of rows, 1,058 / 287.280 = 3.68 um, which rounds to
3.78 um in pairs of rows (14 rows), and the north band the rest, 3.78 um (14 rows). The rows start
at 154.98 + 1.08 = 156.06 um, above the lanes and their halo, so the SRAM row starts at 156.06 + 3.78
+ 1.08 = 160.92 um and ends at 202.92 um. The north band starts at the next row pair above its
halo, 204.12 um, and ends at 207.90 um, and the die reaches 0.54 um further so that the supply
straps stop short of the north pins. The top's north pins keep the order of 1.3 and are placed as
the lane's are, at their 1.3 positions scaled to the new width. Each lane's receive pins lie on the
die edge over the lane's own pins, as before.

The top came out at less than half its estimated size, so its bands are thin and the die is set by
the lanes and the SRAM row. The top routes signals on M2 to M7, with M1 for the rails, and keeps M8
and M9 for power. It crosses the lanes on M7 and on the reserved M6
tracks. The 768 history bits per cycle run north from the spine through the pin channels, and the
SRAM outputs go on north the same way, over the SRAMs on M5 and M7 where needed.

Power grid and IR drop
----------------------

The lane has M1 and M2 rails, M5 straps at 2.7 um, M6 straps, and its supply pins on the M6 straps.
The top has M1 and M2 rails in its rows, M5 straps at 2.7 um and M6 straps over the rows and the
SRAM row to reach the SRAMs' M4 supply pins, M7 straps at 5.4 um over the whole die that join the
lanes' M6 pins, and an M8 and M9 mesh of 2.0 um straps at 6.0 um, the widest straps at the least
pitch that the kit allows. The M2 rails keep an end-cap on
every V1 cut of the supply stacks (V1.S.3). The feed is the chip's bump array. VDD and VSS bumps
each sit on a 50 um pitch (est.), VDD at (25 + 50i, 25 + 50j) um on the top's die and VSS offset by
25 um both ways, and each bump is modelled as three feed points on each M9 strap of its rail under
its 16 um pad, not as a source on each strap. scripts/bump_sources.py writes those points from the
routed top, and the sign-off target checks the committed list against them.

========== ============== ==================
Level      Share of 2%    At 0.70 V
========== ============== ==================
top        1.6%           11.2 mV
lane       0.4%           2.8 mV
========== ============== ==================

The drops of the two levels add, and the limit is shared between them. The lane is fed over its
whole M6 grid and has the least room to strengthen it, which is why it gets the smaller share, and
its scaled estimate is about 0.2% (est.). The whole sign-off of the flow of commit a9003a7 read 0.27%
in the lane. The top reads 1.17% with the bumps where they are assumed and 1.42% at most with the
bump grid moved by half a pitch (``make ir-bump-shifts`` on the flow of commit 77baf9a), the worst
at the SRAMs at the two ends of the SRAM row, the furthest from a bump of their rail. Thimbleberry-TRG
integration notes, section Power feed, gives the bump positions that this holds for. Power was planned at about 103 mW (est.), of which the 12 SRAMs take
48 mW at 4 mW each and each lane about 11 mW (est.). Release 1.3 reads 98.1 mW at TT on the workload with the SRAMs at 4 mW, and 11.3 mW in each lane. On 0.0557 mm2 that is 1.85 W/mm2 (est.). For
the top, feed points spread over each pad give about 1.5% (est.), close to its share, where a single
point per bump at the same pitch gives about 3.2% (est.).

Clock gating
------------

Release 1.3 gates the clocks of the lane's datapath registers, which 1.2 clocked in every cycle. The
workload holds a valid word in a lane in about half of its cycles (rx_valid high in 50.3% of them, in
one run of about 9,600 words after the settings are written), and between runs the datapath only
reloads idle words, which the alignment forces to zero. Each gate is an ICGx1 behind
trg_clock_gate, enabled by a condition that the logic already has, and opened by scan_en in shift
mode as the settings gates are. The ports and the register file of both levels behave exactly as in
1.2 in every cycle, so the interface is unchanged.

================================ ============================= ===== ======================= ========
Gated group                      Registers                     Flops Enable                  Open on
                                                                                             workload
================================ ============================= ===== ======================= ========
receive FIFO data register       rd_data                       128   the held word's valid   50.3%
alignment delay line             delay_data[1:2]               256   valid_word or           50.3%
                                                                     delay_valid[1]
lane word delay line             data_delay[1:8]               1,024 datapath_busy           50.3%
crossing finder                  stage 1 and 2 data            622   datapath_busy           50.3%
preamble matcher                 word delay and stages         958   datapath_busy           50.3%
mask tester                      slot positions                63    datapath_busy           50.3%
mask tester, each of 4 slices    samples, offsets, counts,     224   datapath_busy           50.3%
                                 time hits, levels
================================ ============================= ===== ======================= ========

The flop counts are those of the 1.4 synthesis (1.3 gated 2,117 matcher flops and 287 in each
slice, with the slot positions in every slice). The receive FIFO's entries, each written one rx_clk
cycle in four, keep the free clock. Behind gates of their own at their write select they arrived
about 80 ps after the capture band at SS, and as 520 of the lane's 656 rx_clk registers they moved
the mean rx_clk arrival 72 ps away from the band's flops, where sign-off allows its port registers
5% of the period. The share of workload cycles in which a gate is open
is taken from the 1.2 workload's activity, where datapath_busy follows rx_valid to within the 14
cycles of each run's tail. A run of L valid words keeps the busy gates open for L + 14 cycles, so
traffic in short runs saves less than the workload does (a third less at L = 30).

datapath_busy is ``rst | word_valid | (|valid_delay[13:1])``, from registers that the lane already
has. It opens with the first valid word of a run and stays open until the invalid word behind the
last one has reached the deepest gated stages, the slices' levels, which hold word k in cycle
A(k)+12. The matcher's last gated stage holds it in A(k)+10. Each gated stage therefore ends a run holding
an invalid word, whose flags and valid bits are zero, as in 1.2. Registers that carry state from word
to word (the matcher's gap counter, history and window state, the crossing finder's hysteresis state
and crossing flags, the slices' edge distance), the valid, start and test flags of the crossing
finder and the slices, and every output register keep the free clock, so they evolve as in 1.2 on
the zero words. The matcher's valid, start and flag bits travel with its stage data and are gated
with it. Every read of a gated register is behind a valid, start or test flag that is loaded in the
same cycle, and every run begins with run_start, which the matcher, the crossing finder (hysteresis
state 0) and the mask slices use in place of what they held from the run before. A gated register can
therefore hold another value than in 1.2 only in cycles in which nothing reads it. Settings that
change between runs reach the gated stages with the first word of the next run, as the new word's own
compares and windows are computed from the settings of that cycle.

An apply restarts the matcher through the start bit of the word that enters its stage 1. With the
gate closed between runs, an apply in that time marks no word, and one in the last cycles of a run's
tail can leave its start bit in a middle stage until the next run. In 1.2 such a start bit cleared
the history and window state during the idle time. From 1.3 on the next run's own start clears them
before its first word reaches the window state register, and burst_window stays masked by
valid_delay[13] until then, so no port sees the difference.

The reset term of datapath_busy keeps the rule that a clock gate is open while its domain is in
reset, for the gated registers that have a reset. The FIFO data and alignment gates have no reset
term, since their registers have none. Of the lane's 7,529 registers, 5,295 are behind the new gates
and 954 behind the settings gates of the register file and the slices, which load on an apply as
before. The 1,280 that keep the free clock are the capture band, the FIFO entries, pointers and hold
register, the strobe timer, the UI sampler, the DFE, the valid and start pipeline, the carried state
and the output registers. Each gate carries an assertion that it passes an edge only in reset, in
shift or when its registers must load, written from signals apart from its enable.

The prediction for the lane at TT on the workload was about 5 mW less, a third of its 1.2 power: the
clock-pin power of the gated flops 3.5 mW less for the datapath groups and 0.5 mW for the FIFO
entries, and the tree below the gates about 1 mW. Without the FIFO entries it is about 4.5 mW, and the release reads 3.97 mW less (11.29 mW). The top's own registers are not gated, since its
history writer already enables the SRAMs only on a write or a selected read.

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

Capture band
~~~~~~~~~~~~

Every rx data and valid bit has the same two cells and nearly the same wires. The flow places the
band before global placement and fixes it there:

* The delay cell (HB4xp67, RVT) stands in the bottom row over its pin.
* The capture flop (SDFHx1, LVT) stands over its pin in one of the four rows above, taken in turn
  along the pin order, so that flops four bits apart share a row (2.05 um apart at a pin pitch of
  0.512 um, for a 1.35 um flop).
* The pin net and the net from delay cell to flop take no buffer, and the flop keeps its size
  from the repair stage on. Hold at the capture flop is met by the delay cell alone.
* The 129 capture flops hang on five rx_clk leaf buffers of their own, in runs along the band,
  so that their skew does not depend on where placement puts the FIFO. The five leaves share a
  feed buffer beside the root, which brings the band to within about 20 ps of the mean rx_clk
  arrival of the lane. The sign-off allows 50 ps there for port registers.

Before, the band was placed over its pins too, but nothing held it. Hold repair on the global
routes put a buffer behind the delay cell of 20 bits at the west end of the band, where the leaf
buffer shared with the FIFO was late, and those bits took 35 ps more than the others.

Every layout stage from placement on checks the band and reports the spread of the pin-to-flop
delays at each corner in its log. A stage stops when a bit has another cell between pin and flop,
a cell of another type, or a cell more than 2 um from its spot, and when the spread passes 32 ps.
That keeps 8 ps of the specification's 40 ps for the top's side. The routed build of commit 4db3929
gives these figures in every lane (flat timing, runs/rx_capture_band.rst):

=============================== ========== ==========
Figure                          SS         FF
=============================== ========== ==========
pin-to-flop spread              3.4 ps     1.4 ps
rx_clk skew at the capture band 3.2 ps     3.7 ps
rx_clk insertion                151.9 ps   89.4 ps
capture hold slack              36.9 ps    57.5 ps
=============================== ========== ==========

Port budgets
~~~~~~~~~~~~

A core_clk port of the lane gets 300 ps inside the lane and the rest of the period, 700 ps (609 ps
at the 1.1 GHz grade), in the top, counted from the mean clock arrival. The ring and scan ports of the lane get 4 ns inside. The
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
whole hierarchy measures that skew. The SRAM clock pins hang on the register tree, each on a buffer
of its own fed three levels above the leaf beside it, so that an SRAM sees the clock 110 to 140 ps
(SS) before the registers that drive it. Its inputs need 50 ps of hold, and its outputs come 218 ps
after its clock, so this costs no hold on its outputs and leaves setup on its inputs to spare.
ring_clk and scan_clk have no insertion target beyond hold.

The routed build measures 12.6 ps of skew and up to 322.3 ps of insertion inside a lane, 26.9 ps of
skew among the top's registers, and 82.4 ps of skew and 516.0 ps of insertion over the hierarchy,
and rx_clk reaches the capture flops with 157.1 ps of insertion and 17.1 ps of skew, all at SS.

Test clock muxes
~~~~~~~~~~~~~~~~

Each of the five test clock muxes (three in each lane, two in the top) is a trg_clock_mux of two
kit cells, an AO22x2 and an INVx1 on test_mode. Each clock enters the AO22 on one pin and reaches
the tree through one arc. Left to synthesis, the mux was an OA222 with each clock on two pins,
and its rise and fall delays differed so much that the rx_clk high pulse at the capture flops came
to 441.8 ps at SS.

The flow places each mux before global placement at the pin of its functional clock and fixes it
there, with its inverter kept beside it. Neither cell is resized. The lane's rx_clk mux stands in
the bottom row beside the rx_clk pin, between the delay cells of rx_valid and rx_data[64]. Where
the SRAM clock buffers of the top climb the tree as far as the mux output, they hang on a buffer of
their own beside the mux, so that the mux drives two buffers next to it and nothing else.

Flat timing of the routed builds before (flow of commit a9003a7) and after (commit 4db3929) gives
these figures at SS. The capture band changed in the same build. A trial with the band alone and
the OA222 kept gave 324.4 ps inside a lane, so the drop in insertion is the mux's
(runs/rx_clock_mux.rst).

================================================ ============ ============
Figure (ps)                                      OA222        AO22 and INV
================================================ ============ ============
rx_clk high and low pulse at the capture flops   441.8, 455.1 480.6, 471.3
core_clk insertion inside a lane                 322.3        284.9
core_clk skew and insertion over the hierarchy   82.4, 516.0  47.8, 459.1
================================================ ============ ============

Timing exceptions
~~~~~~~~~~~~~~~~~

No pair of clocks is declared asynchronous as a whole, and there is no false path or multicycle
path inside one clock. The resets and the clock crossings are bounded from the start point with a
maximum delay of one core period (1.0 ns, or 909 ps at the 1.1 GHz grade) that ignores clock
latency, and only their hold check is cut. No setup path
is false. The SDC gives the reason beside each of these:

* reset pins into their synchronizers, because assertion needs no clock and the release is
  resolved inside the synchronizer, while the bound keeps the spread across a level within one core
  cycle
* rx_clk to core_clk, the Gray write pointer into its trg_sync, so that at most one pointer step is
  in flight, and the FIFO entries into the read register, because a word is read only after the
  pointer has passed two flops
* ring_clk to core_clk, the requests of the ring nodes and the apply request of the ring master,
  whose command bytes are held until the acknowledge returns
* core_clk to ring_clk, the acknowledges, whose read data are held until the ring side has taken
  them

The only path from core_clk to rx_clk is the scan path through the lockup latch of lane chain 0,
which has no exception. The paths and the reason for each bound are tabled in
Thimbleberry-TRG timing constraints, section Exceptions.

SLVT
~~~~

At most 35% of the cells at each level are SLVT. LVT is the base. Synthesis may pick SLVT only where
LVT misses, and a recovery step after routing swaps SLVT cells back to LVT wherever slack allows. The
likely users are the two prefixes, the fraction comparators and the mask amplitude comparators. Our
own script counts the share at each level. After placement repair it was 0.8% of the lane cells and
0.9% of the top cells (first placement, commit 99c9beb).

1.1 GHz grade
~~~~~~~~~~~~~

A second part of the acquisition ASIC reads DDR5-8800. Its core_clk and rx_clk0 to rx_clk3 run
at 1.1 GHz and the ADC at 17.6 GS/s, so that a lane still takes 16 samples and decides 8 UIs per
core cycle. ring_clk, scan_clk and the shift mode are unchanged, and so are the function, the
registers, the outline, the pins and the pin order. One layout is signed off at both grades, so
that one GDS serves both parts. The constraints take the grade from ``CLOCK_PERIOD`` (1000 or
909 ps), and every other figure below follows from it.

============================================= ======================= =======================
Figure                                        1.0 GHz grade           1.1 GHz grade
============================================= ======================= =======================
core_clk and rx_clk period                    1000 ps                 909 ps
setup uncertainty on them                     30 ps                   30 ps
hold uncertainty                              10 ps                   10 ps
OCV, cells and nets, and on the SRAM          5%, 10%                 5%, 10%
receive input delay at the pins               450 ps max, 120 ps min  the same
trigger port output delay                     400 ps                  the same
readout output and ready input delay          500 ps                  the same
ring ports                                    4 ns                    the same
lane core_clk port, inside the lane           300 ps                  300 ps
lane core_clk port, outside (input or output  700 ps                  609 ps
delay of the lane)
rx capture skew, insertion, data spread       80, 350, 40 ps          the same
core_clk skew, lane and hierarchy             80 ps, 100 ps           the same
core_clk insertion, lane and top pin          350 ps, 600 ps          the same
SLVT share at each level                      35%                     35%
SRAM power for the drop analysis              4 mW each               4.4 mW each
static IR drop, top and lane                  1.6%, 0.4%              the same
rx pins to trigger port                       26 core cycles          26 core cycles
============================================= ======================= =======================

The setup uncertainty stays at 30 ps, because 3% of 909 ps is 27.3 ps and the 1.0 GHz figure is
kept as the floor. The interface and clock budgets are absolute, so they stay in picoseconds and
the core logic loses the 91 ps. The SRAM power scales with frequency from the requirements' 4 mW at
1 GHz. The latency bound stays in core cycles, which are 9% shorter, so the pipeline depth is
unchanged and the bound is met by the same register count. The maximum delays on the resets and
the clock crossings follow the period (see Timing exceptions).

Setup is met at SS and hold at SS and FF, in both modes, at each level and in flat timing of the
hierarchy, at both grades. At 1.1 GHz we aim at +10 ps of setup or more at each level and flat,
so that the readings of the flow and of sign-off stay clear of zero, and at least +5 ps of hold at
FF at each level.

The 1.1 layouts leave 80.2 ps of setup in the lane and 89.7 ps in the top at 1.0 GHz, and 72.3 ps
in flat timing (release run of 1.1, commit 1e866a0), so the grade needs about 20 to 30 ps more on
the worst paths than the routed 1.1 databases give. Timed at 909 ps with no change to the layout,
15 lane ends, 2 top ends and 63 ends in flat timing fail, the worst by 21.0 ps, and every class
fails by cell choice, not by logic depth that only a retiming could cure (runs/grade_1g1_start.rst). The plan is a timing ECO on those databases (release 1.2), as a scripted stage like
that of 1.1, with the frozen check against 1.1 (outline, pins, pin order, the lane's abstract and
its spare cells kept):

* setup repair on the extracted wires at 909 ps with threshold swaps to SLVT allowed up to the cap,
  sizing, buffering and the clocks of late registers moved a little at the leaves
* hold repair at both corners after that, since faster cells shorten hold paths at FF
* an RTL retiming only where a path misses by logic depth in one cycle, with the same cycle
  behaviour at every port, so that the testbench and its cases pass unchanged

The 1.0 GHz grade is signed off on the same layout with the constraints of 1.0.

Scan
----

All functional flops are scan flops. The chains are stitched by location after the first global
placement. Each level has four chains of its own, equal in length to within one flop, because the
shift time follows the longest chain. A chain may be at most 10% longer or shorter than the mean of
its level, and the placed check of each level fails otherwise.

Each chain ends in one domain, whose clock is the one its scan output is timed against in func.
A domain with fewer flops than its chain takes core_clk flops ahead of its own. Within a domain the
flops run west to east and back in bands of 20 rows. core_clk hands out its flops south to north,
to its own chains and to the pieces it gives away, in the order of the mean height of the other
domain in each chain, so that a piece lies near the flops it joins. A piece runs in the direction
that ends nearer the first flop of the domain after it.

From release 1.4 the clock tree stage orders each chain again once the trees are built
(flow/scan_by_leaf.tcl). A shift path has no logic on it, so wherever two neighbours of a chain hang
on different leaves of the tree, the skew between the leaves needed hold cells on the scan input: in
the 1.4 layout before this step, 1,924 of the lane's hold cells were added at the clock tree stage,
most of them on scan inputs. Each piece of a chain between two fixed points (a port, a lockup latch,
a kept capture flop, or the chain's first and last flop) keeps its flops, and the flops between its
ends are ordered by the leaf net at their clock pins, the leaves in the mean position that the
order by place gave their flops and the flops of one leaf in that order. Chains, their lengths, their
domains, the lockup latches and the chain ends are unchanged. In the lane this takes the changes of
leaf along the chains from 2,737 to 223 and the hold cells of the clock tree stage from 1,924 to 534;
in the top, from 220 to 98 changes (trial build of the commit that adds the step,
runs/layout_1_4.rst).

=========== ====== ==================== ================ ===============
Level       Chain  Domains in order     Flops            Lockup latches
=========== ====== ==================== ================ ===============
lane        0      core_clk, rx_clk     958 + 656        1
lane        1      core_clk             1,614            0
lane        2      core_clk             1,614            0
lane        3      core_clk, ring_clk   1,558 + 57       1
top         16     core_clk             515              0
top         17     core_clk             515              0
top         18     core_clk             515              0
top         19     core_clk, ring_clk   401 + 115        1
=========== ====== ==================== ================ ===============

The figures are those of release 1.4 (stitch logs of the layout, with 6,457 lane flops and 2,061
top flops). The means are 1,614.25 flops in the lane and 515.25 in the top. Top bits ``scan_in[4L+3:4L]`` feed
chains 0 to 3 of lane L, and ``scan_in[19:16]`` the top's chains in order. In shift, test_mode puts
all domains on scan_clk and scan_en opens the clock gates through their SE pins. scan_en gets a
buffer tree.

Lockup latches
~~~~~~~~~~~~~~

In shift each domain runs on scan_clk through its own trg_clock_mux and has its own tree after it,
so two flops on either side of a domain change see the same scan_clk edge at different times. A
chain therefore passes a lockup latch wherever it leaves one tree for another. The latch is DLLx1,
which is open while its clock is low, and its clock is the clock net of the flop before it. It is
stitched before the tree is built, so the tree builder takes it as a sink of that flop's tree.

The flop before the latch launches on a rising edge, and the latch passes the bit on the falling
edge of the same tree and holds it through the next rising edge. The flop after it can therefore
clock up to half a shift period (5 ns) earlier or later than the flop before it without a hold or
setup fault, and no delay cells are needed at the change. DHLx1, open while its clock is high,
would pass the bit in the half cycle of the launching edge and give no such margin. The latch adds
no shift cycle, so a chain's length in shift cycles is its flop count. The latch is placed beside
the flop after it, because the wire from the flop before it then adds to the hold margin at the
latch, where launch and capture share one edge.

The latch's D input is a load in every mode, where a flop's scan input is cut off by scan_en in
func. The flop before a latch is therefore never the first stage of a synchronizer, which must feed
its second stage and nothing else: where a piece of a domain would end on one, the stitch moves the
nearest other flop of the piece to its end (flow/scan_stitch.tcl). In release 1.4 this moves
``u_timestamp.high[14]`` ahead of the top's latch, which the order by place had put behind
``u_ring_master.u_request_sync.stage1``; sign-off's crossings check failed that order in the top's
release run of commit 812870a (runs/release_1_4.rst).

Every domain change in the chains runs from core_clk into a smaller domain, so every latch is a
sink of a core_clk tree and the receive clock tree keeps its own sinks. Chain ends keep the
domains they had, so the func budgets of the scan outputs are unchanged. In func scan_en holds
each scan input off, so the latch output reaches no functional path, and the latches stand in the
sign-off configurations as allowed latches (``scan_lockup_*``). Static timing still times the path
from the latch into the next domain in func, which from core_clk into rx_clk has half a period. A chain that enters a
lane from the top's pins crosses from the top's scan_clk tree into the lane's with no flop before
it in the top, and meets timing by hold repair in shift.

Verification
------------

* A reference model in Python, written from Thimbleberry-TRG interface, generates the stimulus and
  the expected results of each run.
* A self-checking testbench of trg_top, written from the interface by someone other than the RTL's
  author, runs twelve cases. The workload run prints ``FIGURE samples_per_cycle``,
  ``FIGURE uis_per_cycle`` and ``FIGURE trigger_latency_cycles`` (26 at most).
* A short four-state simulation from reset with the default settings shows no unknown control
  output.
* A scan shift simulation passes a pattern through each chain of the netlist.
* Each synthesized and routed netlist is checked equivalent to the RTL.
* Flat timing of the whole hierarchy gives the cross-hierarchy skew and, for all four placed lanes
  at SS and FF, the receive table of capture slack, skew and data spread.
* Project scripts measure utilization, the SLVT share, clock insertion and skew.

Both levels are signed off with the sign-off command. Each run and what it checks is given in Test
plan, section Runs, and Thimbleberry-TRG design review names the run or check that covers each
finding of the plan's reviews. The whole sign-off runs on the flow of commit a9003a7 and the project
checks of commit c71ebbe give these results:

============================================ ================================================
Check                                        Result
============================================ ================================================
sign-off of trg_lane                         PASS, 27 checks
sign-off of trg_top                          OPEN, 27 checks pass, parasitics and
                                             electrical open as faults of the command on the
                                             abutted receive nets
twelve testbench runs, both levels           all pass
samples_per_cycle                            16
uis_per_cycle                                8
trigger_latency_cycles                       23
mutants, all modules                         lane 27 of 30, top 26 of 30
mutants, control logic                       lane 16 of 20, top 15 of 20
line and branch coverage                     lane 99.9% and 99.0%, top 99.8% and 98.6%
equivalence of the routed netlists           both levels proved equal to the RTL
gate-level runs                              all runs pass from random and all-ones starts
four-state simulation                        10 of 10 outputs never unknown after reset
scan shift                                   4 of 4 lane chains and 20 of 20 top chains
flat timing, func                            setup +32.1 ps at SS, hold +6.9 ps at FF
flat timing, shift                           setup +439.9 ps at SS, hold +6.9 ps at FF
receive table, every lane at SS              capture setup +468.2 ps and hold +31.1 ps,
                                             rx_clk skew 17.1 ps and insertion 157.1 ps,
                                             data spread 39.8 ps
============================================ ================================================

Flat timing reads the top's per-mode constraints as they are delivered, so that each port budget
keeps the reference pin that the top's own timing chose, and one extraction corner serves SS and FF.

RTL freeze
----------

The RTL is frozen at commit a169ed0, whose rtl/ folder both levels were routed and signed off from
(the lane with SIGNOFF PASS, the top OPEN on the two items above).
A later RTL change needs a reason from a sign-off or project report, a review finding or a failing
test, and its commit message names it. Two changes followed, each with the whole flow and sign-off
again: the test clock mux as one AO22 with each clock on one pin (review finding R3-4), and the
ring node's core side held off while the ring reset pin is low (run finding RUN-3). Neither moved
the outline. The outline that the utilization targets give for the frozen
netlists is derived in the Floorplan section and is this:

========== ===================== ====================== ==============================
Level      Die, W x H            Area                   Set by
========== ===================== ====================== ==============================
trg_lane   68.148 x 169.020 um   11,518 um2             6,075.0 um2 of cells at 54%,
                                                        aspect 2.5
trg_top    309.312 x 221.94 um   68,649 um2 (0.0686     four lanes with channels and
                                 mm2)                   margins, 1,094.7 um2 of own
                                                        cells at 52%
========== ===================== ====================== ==============================

Decided in the implementation
-----------------------------

* The receive pins take an HB4xp67 delay cell each (RVT) and an SDFHx1 capture flop, both fixed
  over the pin. rx_clk has a root buffer at its mux and leaf buffers of at most 32 registers. Five
  of them serve the capture flops alone, on a feed buffer of their own, with about 152 ps of
  insertion at SS.
* core_clk reaches each lane pin at about 140 to 165 ps at SS, and the lane's own tree adds 320 to
  326 ps. The SRAM clocks are fed three tree levels ahead of their registers, 110 to 140 ps before
  them at SS, so that their 50 ps input hold needs few delay cells.
* The SRAM pin channels carry wires only, 17.93 um wide.
* The grids and the bump model of the drop analysis are those of the Power grid and IR drop
  section.
* Both levels close setup at SS in LVT with 0.8% (lane) and 3.5% (top) SLVT.

Open for the implementation
---------------------------

* The lane is planned at the size of its frozen RTL, 39% over the requirements' 27,000 cells. Only
  a smaller preamble matcher, which is an RTL change, would bring it nearer.
