Thimbleberry-TRG interface
==========================

This note gives what is seen at the ports and registers of ``trg_top`` and
``trg_lane``. It is written so that a testbench and a reference model can be
built from it alone. Times inside a word are counted in eighths of a sample.

Conventions
-----------

* A word is the 16 samples that a lane takes in one core cycle. Sample ``s``
  of a word (0 earliest) is ``rx_data[8*s+7:8*s]``, an unsigned 8-bit code.
* The absolute sample index of sample ``s`` of word ``k`` is ``n = 16*k + s``.
  A time ``t`` in eighths is ``t = 8*n + f``, with ``f`` from 0 to 7.
* A crossing word is 64 bits, a 4-bit field ``{flag, fraction[2:0]}`` per
  sample, sample ``s`` in bits ``4*s+3:4*s``. A set flag on sample ``s``
  with fraction ``f`` reports an edge at time ``8*(16*k+s) + f``.
* A pulse is high for exactly one core cycle.
* Lane ``l`` (0 to 3) is instance ``u_laneL``; lanes are ordered west to east.

Top ports (``trg_top``)
-----------------------

===================== ===== ========== ==========================================
Port                  Dir   Clock      Function
===================== ===== ========== ==========================================
core_clk              in    -          1.0 GHz core clock
core_rst_n            in    async      core reset, active low
ring_clk              in    -          100 MHz register ring clock
ring_rst_n            in    async      ring reset, active low
ring_in[7:0]          in    ring_clk   register ring input byte
ring_out[7:0]         out   ring_clk   register ring output byte
trig_pulse            out   core_clk   trigger pulse
trig_timestamp[47:0]  out   core_clk   timestamp of the trigger
trig_lane[1:0]        out   core_clk   lane that caused the trigger
hist_data[63:0]       out   core_clk   history readout data
hist_valid            out   core_clk   history readout valid
hist_ready            in    core_clk   history readout ready
scan_clk              in    -          scan shift clock, 100 MHz
scan_en               in    -          scan shift enable
test_mode             in    -          selects scan_clk for every register
scan_in[19:0]         in    scan_clk   chain inputs; bits 4L+3:4L go to lane L,
                                       bits 19:16 are the top's chains
scan_out[19:0]        out   scan_clk   chain outputs, same order
rx_clkN               in    -          lane N receive clock, N = 0 to 3
rx_rst_nN             in    async      lane N receive reset, active low
rx_dataN[127:0]       in    rx_clkN    lane N samples, sampled on the rising edge
rx_validN             in    rx_clkN    lane N word valid
===================== ===== ========== ==========================================

In the RTL the scan outputs are tied low; the chains are stitched after
synthesis. In functional mode ``test_mode`` and ``scan_en`` are 0.

Lane ports (``trg_lane``)
-------------------------

========================= ===== ========== ======================================
Port                      Dir   Clock      Function
========================= ===== ========== ======================================
rx_clk                    in    -          receive clock (south)
rx_rst_n                  in    async      receive reset (south)
rx_data[127:0]            in    rx_clk     samples (south)
rx_valid                  in    rx_clk     word valid (south)
core_clk                  in    -          core clock
core_rst_n                in    async      core reset
ring_clk                  in    -          ring clock
ring_rst_n                in    async      ring reset
scan_clk                  in    -          scan clock
scan_en                   in    -          scan enable
test_mode                 in    -          test mode
scan_in[3:0]              in    scan_clk   chain inputs
scan_out[3:0]             out   scan_clk   chain outputs (tied low in the RTL)
strobe_in[63:0]           in    core_clk   broadcast strobe crossing word
config_apply              in    core_clk   apply pulse
align_start               in    core_clk   alignment start pulse
sample_out[127:0]         out   core_clk   aligned samples, for history
cross_out[63:0]           out   core_clk   crossing word
align_ready               out   core_clk   lane holds a valid start
burst_window[15:0]        out   core_clk   per sample: inside a qualified burst
mask_hit[15:0]            out   core_clk   per sample: mask violation
status_run                out   core_clk   lane presents valid words
ring_in[7:0]              in    ring_clk   ring input byte (west)
ring_out[7:0]             out   ring_clk   ring output byte (east)
========================= ===== ========== ======================================

Every lane input on core_clk or ring_clk is taken into a register in the lane,
and every such output leaves a register, with at most a buffer between. The
receive pins are captured in the rx_clk domain by the capture band.

Lane pipeline timing
--------------------

Once a lane is aligned, word ``k`` of its stream enters the lane pipeline in
core cycle ``A(k) = A(0) + k``, the same cycle in every running lane. At the
lane ports:

====================================== =================
Output for word k                      Core cycle
====================================== =================
sample_out, cross_out                  A(k) + 4
mask_hit, burst_window                 A(k) + 14
====================================== =================

From the rx_clk edge that captures word ``k`` at the pins to ``A(k)`` takes 4
to 8 core cycles, depending on the rx_clk phase and the lane's deskew. The
latency from the rx pins to ``trig_pulse`` is therefore 21 to 25 cycles, the
lower figure only when the rx_clk and core_clk edges coincide within their
jitter.

The strobe word that the lane needs for word ``k`` arrives on ``strobe_in``
in cycle ``A(k) + 6`` (the top's input register and one broadcast register),
and is taken into the lane's input register. For an invalid word all four
outputs are zero.

Top timing
----------

========================================= =======================
Event                                     Core cycle
========================================= =======================
lane sample and crossing words of word k
in the top's input register               A(k) + 5
lane mask and burst bits of word k in
the top's input register (Q(k))           A(k) + 15
trig_pulse for a trigger on word k        A(k) + 17
========================================= =======================

The words that stand in the top's input register in the cycle of
``trig_pulse`` and later are not written into the history, so the newest
record entry is word ``k + 11`` and the record holds words ``k - 244`` to
``k + 11``.

Receive and alignment
---------------------

Capture and FIFO
~~~~~~~~~~~~~~~~

The capture band takes ``rx_data`` and ``rx_valid`` on every rising edge of
rx_clk. Each captured word is written into a 4-entry elastic FIFO on the next
rising edge of rx_clk, together with a flag that marks a word written while the
lane's rx reset is active. Such a word always has valid 0; we call it a forced
low, as against a pin low, which the deserializer sends. Up to three words
captured after ``rx_rst_n`` rises are still forced lows.

The reader starts in the first core cycle in which the synchronized write
pointer shows one entry, and then reads one word every core cycle. A single
cycle in which the synchronized pointer shows no entry is read through, since
the word was written well before. When in the next cycle the synchronized
pointer still does not cover the word that was read through, the lane counts
an underflow: that word and every later word are invalid, the sticky
``underflow`` bit is set, and the reader waits again for one visible entry. A
pointer that keeps advancing, however late by one, never gives an underflow.
An rx_clk that stops gives an underflow in its lane. An rx reset never moves
either pointer. A core reset clears both.

Alignment
~~~~~~~~~

Words leave the reader into the lane alignment, whose state is one of:

=========== =====================================================================
State       Meaning
=========== =====================================================================
WAIT_LOW    after core reset, a forced low, an underflow or an alignment error:
            waits for a pin low word
WAIT_HIGH   has seen a pin low word; waits for the first valid word
READY       a valid word followed a pin low; ``align_ready`` is 1
RUN         presents valid words; ``status_run`` is 1
=========== =====================================================================

A lane in RUN or READY that reads a pin low goes to WAIT_HIGH; one that reads
a forced low or counts an underflow goes to WAIT_LOW. In RUN the invalid word
ends the run, and every later word of the lane is invalid until the next run.

The top sends ``align_start`` to all four lanes in one cycle. The pulse
leaves the top after the first cycle in which no lane reports ``status_run``
and either all four lanes report ``align_ready`` or one lane has reported it
for three cycles in a row. One pulse is sent each time this condition becomes
true, and the lanes that start leave READY, so the condition falls again. A
second pulse can follow two cycles after the first, when a lane that was
ready reads a pin low, and the lanes that took the first are then in RUN and
ignore it. ``TRIG_CFG.lane_en``, which selects the lanes whose violations the
trigger qualifier counts, plays no part in the start. Each lane then keeps 0
to 2 words of delay so that every lane that takes the start presents the same
word in the same cycle. Number the valid words after the pin low 0, 1, 2 and so on, in
each lane. The first word of the run (the aligned word 0, entering the pipeline
in cycle ``A(0)``) is valid word 3 of every lane.

After a core reset and the deserializers' common restart, every lane that
reaches READY within the deskew window of 2 core cycles therefore joins the
run at once, whether enabled or not. The host's later ``TRIG_CFG`` write and
apply find these lanes running (``STATE`` bits 7:4 set), and the deserializers
need not restart again.

A lane in READY takes ``align_start`` only when it has read 3 to 5 valid words
by then. At the lane ports, ``align_ready`` is 1 from the cycle after valid
word 0 is read, and ``align_start`` is taken when ``align_ready`` has been 1
for 2 to 4 cycles, the cycle in which ``align_start`` is at the port included.
``status_run`` changes one cycle later than ``align_ready`` would: it falls
at the lane port two cycles after the word that ends the run is read. A lane
with more than 5 sets its sticky ``align_error`` bit, does not start, and
returns to WAIT_LOW. This happens to a lane whose valid word 0 came more
than 2 cycles before the start was due, and to a lane left waiting in READY
when the running lanes leave RUN through a forced low or an underflow. A lane
that reaches READY one or two cycles after the start was due is found with one
or two valid words read, and fails in the same way. A lane that reads a pin
low while the start is on its way goes to WAIT_HIGH and ignores it.

A lane that reaches READY while any lane runs gets no start. It stays in READY,
out of the run, until the next common restart, in which every deserializer
drops and raises ``rx_valid`` together. ``STATE`` shows its ``align_ready`` set
with ``status_run`` clear. A lane that restarts alone thus never joins running
lanes out of step.

A deserializer that never raises ``rx_valid`` holds back no other lane. The
others start at the deskew limit, when one lane has reported ``align_ready`` for
three cycles, which is at most 2 cycles later than with all four lanes ready.
The wait comes out of the deskew, since no lane in the run then holds more than
2 words, so the latency from the receive pins to ``trig_pulse`` keeps its worst
case. With the other lanes in step, each of them then holds 2 words.

The integration rule behind this: every deserializer raises ``rx_valid`` on
the word of the same ADC instant, after a low of at least 4 words. After any
restart (core reset, a lane's rx reset or underflow) the lanes stay invalid
until the deserializers drop and raise ``rx_valid`` together.

A run starts afresh: the hysteresis state, previous sample, edge memory,
previous decision, preamble history and burst window of the lane start from
their reset values with the run's word 0.

Crossing finder
---------------

Registers ``THR_MID`` (mid), ``THR_HYST`` (lo, hi) set the thresholds. The
rules below hold for ``lo < mid < hi``; other settings give unspecified edges. The finder runs over the samples of a run in order,
``x[n]`` for n = 0, 1, 2 and so on, with a hysteresis state ``h`` that starts at
0 (low). For every n of 1 and up, with ``x0 = x[n-1]`` and ``x1 = x[n]``:

1. A rising mid crossing is on interval ``n-1`` when ``x0 < mid <= x1``; a
   falling one when ``x0 >= mid > x1``.
2. When ``h = 0`` and ``x1 >= hi``, ``h`` becomes 1 (a rising flip at n). When
   ``h = 1`` and ``x1 <= lo``, ``h`` becomes 0 (a falling flip at n).
3. A flip at n places one edge. Let ``m`` be the last mid crossing of the same
   direction on an interval ``m <= n-1``. If it exists and
   ``floor(n/16) - floor(m/16) <= 1`` (the mid crossing is in the flip's word or
   the word before), the flag goes on sample ``m`` and the fraction is taken
   against mid. Otherwise the flag goes on sample ``n-1`` and the fraction is
   taken against the threshold that flipped (hi for rising, lo for falling).
4. The fraction against a threshold ``v`` is the number of ``j`` in 1 to 7 for
   which ``8*|v - x0| >= j*|x1 - x0|``. It is 0 to 7.

A flip whose flag would fall before the run's first sample (n = 0 has no
interval) places no edge. Every flag goes on exactly one sample, and at most one
edge is placed on a sample. The crossing word of word ``k`` carries the flags
that fall on its samples; it is complete once word ``k + 1`` is known, which is
the finder's one word of look-ahead. The crossing word of the last word before
an invalid word is computed as if no later flip came.

Edges alternate in direction by construction. The direction is not carried in
the crossing word.

Strobe, UI slots and decisions
------------------------------

The strobe word is the crossing word of the lane that ``TRIG_CFG.dqs_lane``
selects, broadcast by the top to every lane, the DQS lane included. Each flag
in it is a strobe edge ``e`` (in eighths, absolute). In each strobe word the
edges are numbered in time order as UI slots 0 to 8. When a strobe word has
more than nine edges, the lane sets its sticky ``edge_overflow`` bit and ignores
the edges after the ninth.

Each kept edge starts a UI. Its centre is ``c = e + half_ui``
(``UI_TIME.half_ui``, in eighths), and its centre sample is
``floor((c + 4) / 8)``, the sample nearest the centre, ties to the later one.
The sample value ``v`` is that sample of the lane's own stream. The centre
sample is always in word ``k`` or ``k + 1`` for a strobe word ``k``; a sample of
an invalid word reads as 0.

A lane decides the edges of strobe word ``k`` only when its own word ``k`` is
valid, so that its counts describe its own samples alone. While its own word is
invalid (the lane waits, stands in READY, or has left its run after an rx
reset, an underflow or a pin low) it takes no UI: ``BITCNT``, ``BITSIG`` and
``b`` keep their values, and the word sets no ``edge_overflow``.

The one-tap DFE decides each UI in time order. With the previous decision
``b`` (0 at the start of a run) and ``tap`` (``DFE_TAP``, 0 to 127)::

    y   = v - tap   when b = 1
    y   = v + tap   when b = 0
    bit = 1 when y >= mid, else 0

``bit`` becomes ``b`` for the next UI. A cycle without edges leaves ``b``
unchanged. The DQS lane is programmed with a tap of 0.

Every decided bit is counted in ``BITCNT`` and folded into ``BITSIG``, a CRC-32
with polynomial 0x04C11DB7, shifted one bit at a time in decision order, MSB
first, initial value 0, no reflection and no final inversion::

    fb     = BITSIG[31] xor bit
    BITSIG = (BITSIG << 1) xor (fb ? 0x04C11DB7 : 0)

Both are cleared by core reset and by writing 1 to ``STATUS[15]``.

Mask tester
-----------

Every sample of a valid word is tested. For sample ``n`` (time ``8*n``), its
edge is the latest kept strobe edge ``e <= 8*n`` of the run, and its time from
the edge is ``dt = min(255, 8*n - e)``. A sample with no such edge is not
tested. The sample's UI is the one that its edge started, and its correction
uses the decision ``b`` of the UI before it (0 if there is none)::

    y = clamp(x[n] - tap, 0, 255)   when b = 1
    y = clamp(x[n] + tap, 0, 255)   when b = 0

Rectangle ``r`` (0 to ``MASK_RECTS - 1``) is hit when ``RECT_EN[r]`` is set,
``t_lo <= dt <= t_hi`` and ``a_lo <= y <= a_hi``. ``mask_hit[s]`` of word ``k``
is 1 when any rectangle is hit by sample ``16*k + s``.

Preamble matcher and burst window
---------------------------------

Every lane runs the matcher on its own edges (all of them, with no limit of
nine), and the top uses the DQS lane's. Let ``E(j)`` be the lane's edges of the
run in time order, ``d(j)`` their directions (1 rising), and ``u`` the UI
length ``UI_TIME.ui_len`` in eighths.

* The gap of edge ``j`` in UIs is ``g(j)``, the number of ``m`` in 1 to 8 for
  which ``2*(E(j) - E(j-1)) >= (2*m - 1)*u``. The first edge of a run has
  ``g = 8``.
* An 8-bit history ``H`` (bit 0 the newest UI) starts at 0. At edge ``j``,
  ``g(j)`` copies of the level before the edge, ``not d(j)``, are shifted in
  at bit 0.
* Edge ``j`` matches when ``d(j) = 1`` and ``((H xor pattern) and mask) = 0``
  after its shift, with ``PREAMBLE.pattern`` and ``PREAMBLE.mask``. Bit ``i``
  of the pattern is the level ``i + 1`` UIs before the burst's first edge.
* A match when no window is open opens a window at ``E(j)``. It spans
  ``BURST.uis`` UIs and closes at edge ``j + BURST.uis``. That closing edge is
  itself tested for a match, which opens the next window at once. With
  ``BURST.uis = 0`` no window opens.
* ``burst_window[s]`` of word ``k`` is 1 when sample time ``T = 8*(16*k + s)``
  lies in a window: ``E(open) <= T`` and either the closing edge has not come or
  ``T < E(close)``.

A window still open when the run ends closes with it. A ``config_apply``
restarts the matcher of every lane as a run start does: the history, the last
edge and any open window are cleared. Without this, a window that a DQ lane
opened on data edges could outlast a change of DQS lane and qualify the next
burst's violations.

Trigger qualifier
-----------------

In cycle ``Q(k)`` the qualifier takes the input-registered ``mask_hit`` of
every enabled lane (``TRIG_CFG.lane_en``) and the ``burst_window`` of the DQS
lane, all of word ``k``. An event is a word in which some enabled lane has a
sample with both bits set. Two lanes violating in the same word are one event,
and ``trig_lane`` gives the lowest lane number among them.

The event of word ``k`` counts when, in cycle ``Q(k)``, the state is ARMED, at
least ``HOLDOFF`` cycles have passed since ARMED began, and no ``config_apply``
reached the top's registers in cycles ``Q(k) - 31`` to ``Q(k)``.

=========== ===========================================================================
State       Meaning
=========== ===========================================================================
IDLE        history not written, no trigger; after core reset, and after a readout
            when ``CONTROL.run`` is 0
FILL        history written; no event counts until 256 words have been written since
            the arm
ARMED       history written; events count once ``HOLDOFF`` cycles have passed since
            FILL ended
READOUT     history frozen and streamed out on the readout port
=========== ===========================================================================

* Writing ``CONTROL.run = 1`` in IDLE arms (IDLE to FILL). Writing
  ``CONTROL.run = 0`` stops: FILL or ARMED return to IDLE; a READOUT finishes
  and then goes to IDLE.
* In ARMED, the ``EVENT_COUNT``-th counted event (0 counts as 1) triggers:
  ``trig_pulse``, ``trig_timestamp`` and ``trig_lane`` at the port in the same
  cycle, then READOUT. ``trig_timestamp`` is the timestamp counter's value in
  the cycle of ``trig_pulse``. ``trig_timestamp`` and ``trig_lane`` hold until
  the next trigger. ``TRIG_COUNT`` counts triggers.
* Two cycles after the last readout word moves, the qualifier goes to FILL
  when ``CONTROL.run`` is 1, else to IDLE.
* The apply guard of 32 cycles covers the words that the lanes' pipelines
  hold at an apply, which are processed partly under the old settings.
* The timestamp counts core cycles from 0, starting in the first cycle after
  the core reset is released inside the top, and wraps after 2^48 cycles (about
  78 hours).

History and readout
-------------------

Each lane has three 256 x 64 SRAMs: samples 0 to 7 (``sample_out[63:0]``),
samples 8 to 15 (``sample_out[127:64]``) and the crossing word. In FILL and ARMED
every cycle's words of all four lanes are written at one shared 8-bit pointer,
whether the lanes are valid or not (an invalid word is all zeros). On a trigger
the writing stops and the record is the 256 newest entries.

The readout then streams 3,072 words on ``hist_data`` with ``hist_valid`` and
``hist_ready``: buffer ``b = 3*lane + j`` for lane 0 to 3 and ``j`` = samples
0-7, samples 8-15, crossings, each buffer oldest entry first. A word moves when
``hist_valid`` and ``hist_ready`` are both 1 at a rising edge. ``hist_valid``
never falls before its word moves, and ``hist_data`` holds while it waits.

Register ring
-------------

The ring runs on ring_clk: ``ring_in`` of the top, the top's ring master, then
lanes 0 to 3 west to east, back to the ring master, and out on ``ring_out``.
Byte 0x00 is idle. A command is four bytes on consecutive ring cycles:

====== =================================================================
Byte   Content
====== =================================================================
0      header: bit 7 = 1, bits 6:4 = opcode, bits 3:0 = node
1      register address
2      data bits 15:8
3      data bits 7:0
====== =================================================================

Node 0 is the top and node ``1 + L`` is lane L. Opcodes: 1 write, 2 read,
3 apply (any node field), 4 read response.

* A node forwards every command that is not addressed to it unchanged.
* A write is forwarded after the node's core side has taken it into the shadow
  register (a four-phase request and acknowledge into core_clk).
* A read is answered in place: the node forwards a read response, with the
  same header node and address, that carries the register's value.
* An apply travels through every lane. When it returns, the ring master sends
  ``config_apply`` into core_clk, and forwards the apply on ``ring_out`` once the
  pulse has been sent. ``config_apply`` reaches the top's own registers and all
  four lanes in the same core cycle, where every active register takes its
  shadow value.
* A command addressed to a node that does not exist comes back unchanged.
* A byte with bit 7 clear outside a command is dropped, and idle goes on in
  its place. A command with opcode 0, 5, 6 or 7 is forwarded unchanged by
  every node.

The host keeps one command in the ring: it sends the next command only after
the previous one has come back on ``ring_out``. A node drops bytes that reach it
while it holds a command, and such a command is lost. Because every write and
read completes before it is forwarded, and apply goes round the ring, every
earlier write has reached its shadow register when ``config_apply`` is sent.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

====== ============= ====== ============ ============================================
Addr   Name          Access Reset        Fields
====== ============= ====== ============ ============================================
0x00   CONTROL       RW     0x0000       [0] run; takes effect at once, no apply
0x01   TRIG_CFG      RW/A   0x0000       [3:0] lane_en, [5:4] dqs_lane
0x02   HOLDOFF       RW/A   0x0000       [15:0] core cycles
0x03   EVENT_COUNT   RW/A   0x0001       [15:0] events per trigger
0x10   STATE         RO     -            [1:0] 0 IDLE, 1 FILL, 2 ARMED, 3 READOUT;
                                         [7:4] lanes with status_run;
                                         [11:8] lanes with align_ready
0x11   TRIG_COUNT    RO     0x0000       [15:0] triggers since core reset, wraps
                                         after 65,535
====== ============= ====== ============ ============================================

Lane registers (node 1 + L)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========= ============= ====== ======= ==============================================
Addr      Name          Access Reset   Fields
========= ============= ====== ======= ==============================================
0x00      THR_MID       RW/A   0x0080  [7:0] mid
0x01      THR_HYST      RW/A   0x9070  [7:0] lo, [15:8] hi
0x02      UI_TIME       RW/A   0x1008  [5:0] half_ui, [15:8] ui_len (eighths)
0x03      DFE_TAP       RW/A   0x0000  [6:0] tap
0x04      PREAMBLE      RW/A   0x0F02  [7:0] pattern, [15:8] mask
0x05      BURST         RW/A   0x0010  [5:0] uis
0x06      RECT_EN       RW/A   0x0000  [MASK_RECTS-1:0] enables
0x10+2r   RECT_TIME r   RW/A   0x0000  [7:0] t_lo, [15:8] t_hi
0x11+2r   RECT_AMP r    RW/A   0x0000  [7:0] a_lo, [15:8] a_hi
0x20      STATUS        RW1C   0x0000  [0] status_run, [1] align_ready; sticky
                                       [8] edge_overflow, [9] underflow,
                                       [10] align_error; write 1 to [8], [9] or
                                       [10] to clear it; write 1 to [15] to clear
                                       BITCNT and BITSIG; [15] reads 0
0x21      BITCNT_LO     RO     0x0000  [15:0]; reading it holds bits 31:16
0x22      BITCNT_HI     RO     0x0000  [15:0] the held bits 31:16; a clear by
                                       STATUS[15] leaves the held bits
0x23      BITSIG_LO     RO     0x0000  [15:0]; reading it holds bits 31:16
0x24      BITSIG_HI     RO     0x0000  [15:0] the held bits 31:16; a clear by
                                       STATUS[15] leaves the held bits
========= ============= ====== ======= ==============================================

RW/A registers are written into a shadow copy and used from the next
``config_apply``; a read returns the shadow copy. Writes to read-only or
unlisted addresses are ignored, and reads of unlisted addresses return 0.
Field bits that are not listed read as 0.

Where requests meet
-------------------

==================================================== ===========================================
Case                                                 Outcome
==================================================== ===========================================
apply while a ring access is in flight               cannot happen: one command in the ring
apply while armed                                    settings change in one core cycle at every
                                                     node; the apply guard drops events for 32
                                                     cycles; the state, the events counted and
                                                     the cycles since ARMED began are kept; an
                                                     ``EVENT_COUNT`` at or below the events
                                                     already counted makes the next counted
                                                     event trigger
``CONTROL.run = 1`` during READOUT                   the readout finishes, then FILL
a trigger during READOUT                             none: events are not counted in READOUT
two lanes violate in the same word                   one event; ``trig_lane`` is the lowest
more than nine strobe edges in a word                the first nine are kept, ``edge_overflow``
write and read of one register in one cycle          cannot happen: accesses are serial
core reset during a ring access                      the access completes after the reset ends;
                                                     a write may land in the shadow register; a
                                                     read returns the value from before the
                                                     reset or the reset value
ring reset during a ring access                      the command is lost; a write may or may not
                                                     reach the shadow register
ring reset in an apply before its request rises      nothing is applied; the command is lost
ring reset in an apply after its request rose        the apply takes effect once, at every node in
                                                     the same core cycle; the command is lost
rx reset while a lane runs                           forced low words end the run (WAIT_LOW)
``align_start`` while a lane is not in READY         ignored by that lane
``align_start`` as a lane reads an invalid word      a lane outside its window of 3 to 5 words
                                                     sets ``align_error`` (WAIT_LOW); otherwise
                                                     the word decides (WAIT_HIGH after a pin low,
                                                     WAIT_LOW after a forced low or underflow)
                                                     and the lane does not run, though with a
                                                     deskew of 1 or 2 words the words already in
                                                     its delay line enter its pipeline
``STATUS[15]`` clear while decisions arrive          ``BITCNT`` and ``BITSIG`` restart together
                                                     between two words; which word is free
==================================================== ===========================================

An apply is carried from the ring master to the core side by its own
request and acknowledge. The request rises once the whole apply command has
come back round the ring to the ring master, and it is held for at least one
ring_clk cycle. The core side of the apply takes it whatever the ring reset
pin does, so a ring reset that comes later cannot take the apply back. In the
bench's command timing the request rises 205 core cycles after the first byte
of the command at ``ring_in``. A ring reset that falls within one ring_clk
cycle of that rise may give either outcome. Reads return the shadow copy, so
the host cannot see whether a cut apply took effect: it sends the apply again
after any ring reset, which is harmless because an apply only copies the
shadow registers.

Resets
------

Each reset is asynchronous at the pin and released through a reset
synchronizer in each domain that it clears. Functional registers use
synchronous reset, so the clocks named below must run during the reset.
No port accepts a transfer while the logic behind it is in reset: ring bytes
that arrive while ``ring_rst_n`` is low are dropped and ``hist_valid`` is 0. The
ring input passes two stages before the node's state machine, so a command whose
first byte arrives in the first ring cycle after ``ring_rst_n`` rises is taken.

============ ============================================================ ============================
Reset        What it clears                                               Minimum low time
============ ============================================================ ============================
core_rst_n   every core_clk register of the top and lanes (state, shadow  8 core_clk cycles and 8
             and active registers, history pointer, timestamp, counters,  rx_clk cycles of every lane
             alignment), and each lane's FIFO write pointer in rx_clk
rx_rst_nN    lane N's rx_clk capture of rx_valid; words written meanwhile 8 rx_clkN cycles
             are forced lows; the FIFO pointers run on
ring_rst_n   every ring_clk register of the top and lanes; the core side  8 ring_clk cycles
             of a cut register access returns at once and takes no
             access while the pin is low; an apply request that has
             risen is still taken
============ ============================================================ ============================

After core reset ``trig_pulse``, ``trig_timestamp``, ``trig_lane``,
``hist_valid`` and ``hist_data`` are 0. After ring reset ``ring_out`` is 0.

The minimum covers the two-stage reset synchronizer, the synchronous clear and
a handshake return (a core side finishes its return to zero in under 4 core
cycles, far inside a ring reset). Scan shift is not a reset.

Integration rules
-----------------

* Every deserializer raises ``rx_valid`` on the word of the same ADC instant,
  after a low of at least 4 words, and drops and raises it together after any
  restart. After a core reset, and after an rx reset, the common low of
  ``rx_valid`` holds at least four words after the last release.
* The rx clocks may differ from each other and from core_clk in phase by any
  amount, at the same frequency. The word of one ADC instant reaches the
  receive pins of all lanes within one rx_clk period, so that every lane's
  valid word 0 is read within 2 core cycles of the others. A lane whose valid
  word 0 comes more than 2 core cycles after the first lane's is left out of
  the run, enabled or not. It sets ``align_error`` if it is in READY with one
  or two valid words when the start comes, and otherwise waits in READY until
  the next common restart.
* An rx clock keeps its phase against core_clk through an rx reset. A new
  phase needs a core reset.
* A lane whose deserializer is faulty is kept out of every start by holding
  its ``rx_rst_n`` low, which keeps it in WAIT_LOW.
* When ``STATE`` shows a lane with ``align_ready`` and without ``status_run``,
  or a lane sets ``underflow``, the lane stays out of the run until the host
  has every deserializer restart together.
* The host sends the apply again after any ring reset.
* The host keeps one ring command in flight.
