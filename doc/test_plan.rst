Test plan
=========

The top-level testbench drives ``trg_top`` from files that the reference
model writes, and compares what comes out exactly: the trigger list, every
readout word and every returned ring command. The model in ``model/`` is
written from the Thimbleberry-TRG interface note alone and works word by
word at the ports of both levels.

Reference model
---------------

``model/trg_model.py`` holds two classes.

* ``Lane`` takes the aligned words of a run with the active settings and the
  strobe words, and gives for every word ``sample_out``, ``cross_out``,
  ``mask_hit``, ``burst_window`` and the decided bits, with the sticky flags,
  ``BITCNT`` and ``BITSIG``. It also keeps the alignment state of the lane.
* ``Top`` holds four lanes, the strobe broadcast, the alignment start, the
  qualifier, the history record and the registers of every node as the host
  sees them through the ring (shadow and active copies, apply, read values).

The model counts time in words. The port latencies (``A(k) + 4``,
``A(k) + 14`` and ``A(k) + 17``) are constants in the model, and the
testbench only bounds them.

Stimulus
--------

``model/gen_cases.py`` builds every run from analog waveforms sampled at
16 GS/s and quantized to 8 bits. The DQS lane carries DDR5 reads: a preamble
of 1 to 4 tCK, BL16 bursts (up to four seamless), a postamble and then the
terminated idle level. The DQ lanes carry random bits that change on the
strobe edges, with a Gaussian edge, a slow exponential tail that gives
inter-symbol interference, and noise. The strobe is either locked to the
sample clock or 100 ppm fast with edge jitter, at 8000 or 4800 MT/s. For
the throughput figure one read carries several hundred seamless bursts, so
the strobe toggles in every UI for thousands of words.

Violations are made on purpose:

* a runt bit near mid on a DQ lane, which rectangle 0 (the eye centre box)
  catches,
* an overshoot on a high DQS bit, which rectangle 1 (240 to 255) catches.

Note that a DQ lane sits at mid while the strobe runs its preamble and
postamble, so every burst also gives mask hits just outside its window. A
window that is one sample off therefore triggers in every run.

Preambles are also bent on purpose. A near miss flips one UI of the
programmed preamble and carries a runt inside the window it would have
opened, so a matcher that ignores a pattern bit triggers.

Exact outcomes
--------------

Some times are not fixed by the interface and depend on the testbench and the
ring. The generator gives each of them an earliest and a latest bound. It
runs the model with every bound early, with every bound late and with a
seeded mix of the two, and stops with an error when the trigger list, a
record or a compared ring return differs between them.

=============================== ========================================= ==========================
Time                            Earliest                                  Latest
=============================== ========================================= ==========================
ring command takes effect       30 cycles after it is sent                399 cycles after
ring command comes back         150 cycles after it is sent               400 cycles after
readout ends                    3,072 cycles after ``trig_pulse``         1.1 x 3,072 / (1 - stall)
                                                                          + 100 cycles after, or
                                                                          3,136 without stalls
words lost to a core reset      from 20 words before the event            from 2 words after
forced lows of an rx reset      from the event word                       from 2 words after
arm to ARMED at traffic start   set-up long enough for FILL and HOLDOFF   FILL starts at word 0
=============================== ========================================= ==========================

This is why the runs keep stretches of valid words with no strobe edges around
every apply, every ``CONTROL`` write that matters and every read of a live
value, and why a restart is always a valid low of at least 8 words on every
lane with a common rise. The ``BITCNT`` reads that time the throughput are the
exception. They are taken while the strobe runs, so only their response header
is compared, and the generator checks that each ``BITCNT_LO`` read is sent and
back inside the seamless read even at the late bounds. A command whose outcome
the interface leaves open (a write cut by a ring reset) is compared with a
mask of 0, and the register it wrote is written again straight after.

Reset and start state
---------------------

Gate-level runs start every register, memory and uninitialised testbench
variable from random values or from all ones. The testbench therefore judges
no output until the core reset has been low for three core cycles, and a
``trig_pulse`` seen while the core reset is low is not taken as a trigger.
From the fourth cycle of every core reset until its release,
``trig_pulse``, ``trig_timestamp``, ``trig_lane``, ``hist_valid`` and
``hist_data`` must be 0. In the eight cycles after the release, before the
readout checks take over, ``hist_valid`` and ``trig_pulse`` must stay 0.
From the third ring cycle of a ring reset until its release, ``ring_out``
must be 0. Every testbench variable gets its value where it is declared or
is written before it is read.

The power-on reset holds all resets for 20 core cycles and then 9 ring cycles.
``resets_min`` sets flag bit 2 instead, and each reset then rises after its
own minimum (8 cycles of each clock that it clears), with the first set-up
command in the first ring cycle after the ring reset ends. The sign-off
bench starts every register from 0. Random start states are run by ``make
check-random-start``, which takes ``resets_min`` through the simulator's
two-state run with every register of ``trg_top`` drawn from seeds 1 to 48.

Case files
----------

Each run has a folder ``tests/cases/NAME`` with ``$readmemh`` files, one entry
a line, each file opened by a comment line that names the generator.

=============== ==============================================================================
File            Entries
=============== ==============================================================================
``meta.hex``    32 bits: rx words N, ring commands R, triggers T, reset events E, rx_clk phase
                of lanes 0 to 3 in ps, rx_clk jitter in ps, ``hist_ready`` stall percent,
                flags (bit 0 workload, bit 1 random start state allowed, bit 2 power-on
                reset at the minimum of each reset, bits 15:8 the first ring_clk edge in
                tenths of a ns, 0 for the phase drawn from the run name), last word index
``rxL.hex``     N entries of 129 bits: ``rx_valid`` then ``rx_data``, one per rx_clk edge
``ring.hex``    R entries of 128 bits: send word W (all ones before traffic), command,
                expected return, compare mask
``trig.hex``    T entries of 64 bits: word index of the triggering word, ``trig_lane``
``hist.hex``    T x 3,072 readout words in readout order
``events.hex``  E entries of 128 bits: word, kind, low time, offset into a ring command, flags
=============== ==============================================================================

Reset kinds are 1 (core), 2 (ring), 16 + N (rx of lane N), 32 (all at
once), 33 (all at once, each released after its own minimum, which the
low time gives in cycles of its own clocks) and 34 (ring, with the next
command sent in its last four ring cycles). An event with an offset starts
that many core cycles after the first byte of the next command is sent, and
flag bit 0 sends the command after the event in the first ring cycle after
the reset ends. Flag bit 1 lets a core reset cut a readout. The testbench
then compares the words that came out before the reset and drops the rest
of that record.

Runs
----

All twelve runs are generated by ``python3 model/gen_cases.py`` from the
repository root with fixed seeds. The sign-off command takes twelve runs at
most, so later reset cases are added as further sections of
``resets_alone`` and ``resets_min``, each built by a function of its own in
the generator.

================ ========================================== ============== ====== =================================
Run              Covers                                     Answers        Words  Checks
================ ========================================== ============== ====== =================================
workload         every lane valid every cycle, DQS lane 0   throughput     9,600  2 records (the second with lanes
                 at 8000 MT/s locked, DQ lanes with ISI                           1 and 3 in one word), a violation
                 and tap 20, seamless reads, violations                           in FILL after the first readout,
                 during READOUT and outside the window,                           ``BITSIG`` of every lane, FIGURE
                 2,700 words of unbroken strobe between                           lines
                 two ``BITCNT`` reads of each DQ lane
rx_phases        phases 996, 4, 2 and 500 ps, 20 ps jitter, DR-01, case 2  5,200  ``BITCNT`` and ``BITSIG`` of
                 five restarts, 8000 then 4800 MT/s                               every lane, no ``underflow``
strobe_drift     strobe 100 ppm fast with jitter, 75 words  DR-02          12,000 ``BITSIG``, a record, no
                 with nine strobe edges, ``BURST`` 32, then                       ``edge_overflow``, no trigger
                 held DQ levels with boxes beside them, a                         from the boxes
                 late centre on lane 0 and lane 0 stopping
                 alone (see below)
lane_violations  4 tCK preambles, DQS-only and DQ-only      DR-03, case 4  5,600  triggers on lanes 0 and 2,
                 violations, an overshoot glitch 7 words                          no trigger from a near miss or
                 before a burst, a runt in the first UI                           a runt after a window,
                 after a window, a 12-edge glitch during                          ``edge_overflow`` in every lane
                 READOUT, 48 near misses (six pattern bits                        and cleared by a write
                 with the first data edge in every UI
                 slot), 8 seamless pairs with a runt in
                 the first UI after the window
slow_edges       DQS lane 3, 150 ps edges at 4800 MT/s,     DR-04, case 5  3,000  a record of crossing words,
                 strobe idling at 136 between mid and hi,                         ``BITSIG``
                 thresholds 111 and 145, 1 tCK preambles,
                 flips across word boundaries
role_change      DQS lane 0 to 2 and 8000 to 4800 MT/s      DR-05, case 3  5,600  no trigger at the change, a later
                 while armed, apply right after a lane 3                          record, ``BITSIG``
                 write, no restart after the change
rearm_stalls     DQS lane 3, a violation in every burst     DR-07          5,900  2 records, ``TRIG_COUNT``
                 once armed, 25 % stalls, ``HOLDOFF`` 200,
                 ``EVENT_COUNT`` 2
reset_defaults   all resets together after programming,     DR-08          3,900  STATE, STATUS and reset values,
                 then traffic with every default                                  no trigger
resets_alone     ring, core and lane 2 rx reset alone, the  DR-06, case 1  15,300 first access after each reset,
                 last two with ``rx_valid`` held high;                            STATE after each rx reset, lanes
                 while a record streams out, a ring reset                         idle after each core reset until
                 cutting a read and the rx resets of lanes                        the common restart, 2 records
                 0 and 1, each alone, and of lane 3 ending                        (the second cut by the core
                 on the first word of a restart; a core                           reset)
                 reset with ``rx_valid`` rising inside it;
                 a core reset cutting a readout, rx words
                 restarting in the first word after it
resets_min       power-on with each reset at its own        DR-06          94,000 every reset value before the
                 minimum and the first ring edge at 9.5 ns;                       first write, returns, read-back
                 resets at minimum length inside ring                             of every write that follows a
                 writes (4 offsets), rx resets in 4                               ring reset and of the two dropped
                 successive FIFO slots with a read while                          writes, ``BITSIG`` after each
                 the lanes wait, core reset inside a write,                       restart, STATE and STATUS after
                 all resets together; core resets at 19                           all resets, a record after the
                 points of a node 0 write, 11 of an apply                         last reset
                 and 19 of a lane 0 read, ring resets at 11
                 points of an apply, 9 of a node 0 write
                 and 8 of a lane 3 write; two writes sent
                 during a ring reset; every reset at its
                 own minimum inside a lane write and alone
rate_4800        4800 MT/s, 4 tCK preamble, DQS lane 1,     DR-01          5,000  a record under stalls, ``BITSIG``
                 ``EVENT_COUNT`` 3, 50 % stalls, the
                 counted violations in the last UI of
                 their window
ring_order       reads and writes of every node, field      case 3         6,300  every returned command,
                 masks, read-only and missing addresses,                          ``BITSIG`` before an apply that
                 a missing node, apply after a lane 3                             has large taps waiting, and
                 write, ``CONTROL.run`` cleared in ARMED                          after each apply, STATE
================ ========================================== ============== ====== =================================

The second half of ``strobe_drift`` holds lane 1 at 220 and lane 2 at 37
with no noise, and gives each a box one code wide just beside its corrected
level (192 and 56 with a tap of 20). A slip of one bit in the correction of
any sample is then a hit. Lane 3 gets a second box from 64 to 255 eighths
after the edge, which no sample inside a window reaches while the strobe
toggles. Lane 0 takes its UI centre 28 eighths after the edge, and at the end
it stops alone while lanes 1 to 3 run on. Lane 3 then hits its far box in
every word, but with lane 0 invalid no window is open, so nothing in this
stretch may trigger.

The testbench takes the first two ``BITCNT_LO`` and ``BITCNT_HI`` pairs of
each DQ lane in the workload run and divides the difference of the counts
by the core cycles between the two ``BITCNT_LO`` headers. With the strobe
toggling in every UI this gives exactly 8.0 UIs per cycle at 8000 MT/s.

Reset rules
-----------

The rules are those of Thimbleberry-TRG interface, sections Resets and Where
requests meet. Each run compares every returned command, trigger and record
with the model, whose windows for a core reset (words lost) and an rx reset
(forced lows) are given under Exact outcomes.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Rule
     - Runs
   * - core_rst_n clears every core_clk register and the FIFO write pointer
       of each lane
     - ``reset_defaults`` (every reset value after all resets),
       ``resets_alone`` (STATE after each core reset), ``resets_min``
       (every reset value after the power-on at the minimum, core resets at
       each step of a handshake)
   * - rx_rst_nN alone forces lows and ends the run of lane N, whose
       pointers run on
     - ``resets_alone`` (lane 2 with ``rx_valid`` high, lanes 0 and 1 each
       alone during a readout, lane 3 up to a restart), ``resets_min``
       (each lane in a successive FIFO slot)
   * - ring_rst_n alone loses the command in flight, and the core side of a
       cut handshake returns by itself
     - ``resets_alone`` (a read cut), ``resets_min`` (writes cut at 4
       offsets, and at each step of a node 0 write, a lane 3 write and an
       apply, with the write after each one read back)
   * - Minimum low times: 8 core_clk and 8 rx_clk cycles for a core reset,
       8 rx_clk cycles for an rx reset, 8 ring_clk cycles for a ring reset
     - ``resets_min``, alone, together (kind 32 and kind 33) and at
       power-on
   * - No port accepts a transfer while the logic behind it is in reset
     - every run (``hist_valid`` and ``ring_out`` in reset),
       ``resets_alone`` (a core reset cuts a readout), ``resets_min`` (a
       write to node 0 and one to lane 3 sent in the last four cycles of a
       ring reset must not land)
   * - A command whose first byte comes in the first ring cycle after
       ring_rst_n rises is taken
     - every reset event with flag bit 0, in ``reset_defaults``,
       ``resets_alone`` and ``resets_min``
   * - Outputs are 0 after a core reset, and ``ring_out`` after a ring reset
     - every run, also in the first eight cycles after each release
   * - A ring access cut by a core reset completes after the reset, and a
       write may land
     - ``resets_min`` (core resets at 19 points of a node 0 write, 11 of an
       apply and 19 of a lane 0 read, each command must come back, each read
       with its value)
   * - After any restart the lanes wait for a common drop and rise of
       ``rx_valid``
     - ``resets_alone`` (``rx_valid`` held high after a core and an rx
       reset, ``rx_valid`` rising inside a core reset)
   * - rx words, a ring command and a readout word in the first cycle after
       each reset
     - ``resets_alone`` (restarts that begin in the first word after a core
       reset and an rx reset, a readout that runs across a ring reset and
       two rx resets, ``hist_ready`` high after the core reset that cut a
       readout), flag bit 0 for the ring command

The handshake points were placed from the times seen in the RTL, counted in
core cycles from the first byte of the command. At node 0 the request rises
at 65, the acknowledge at 70, the request falls at 95 and the acknowledge
is seen low in the ring domain at 115. Each lane node is 30 cycles later.
The apply request of the ring master rises at 205, ``config_apply`` comes at
208 and the handshake ends at 255. Core resets are asserted every 4 cycles
from 50 to 122 in a node 0 write, every 4 from 80 to 152 in a lane 0 read
and every 6 from 196 to 256 in an apply, so that with 8 cycles of low time
each step sees an assertion and a release. Ring resets act on ring
edges and are asserted every 8 cycles from 54 to 118 in a node 0 write, and
every 10 from 176 to 246 in a lane 3 write and from 190 to 290 in an apply,
the last ones while the apply leaves on ``ring_out``.

Left unchecked:

* Whether an apply cut by a ring reset takes effect. The RTL applies it once
  the ring master has raised its request (``config_apply`` at 208 and the
  ring reset at 210, seen with the RTL's signals traced in ``resets_min``),
  while the interface says that nothing is applied. The runs keep the
  shadow and active settings equal at such an apply, so either outcome
  passes.
* Which value a write cut by a ring or core reset leaves in its register.
  The interface leaves it open, so the runs compare the write after it.
* Resets in shift mode, and resets shorter than their minimum.
* Stray bytes on ``ring_out`` after a ring reset. The testbench counts them
  and does not judge them.
* Random start states in the sign-off bench, which starts every register
  from 0. Only ``make check-random-start`` runs them.

Listed miss: minimum power-on from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-random-start`` fails. From a random start state with every
reset at its own minimum, the core side of a ring node can take a register
write that no command carried. The core reset ends inside the top about
11 ns after the start. The ring side clears its request and write flag only
on a ring edge at which its own reset is already high, which in these runs
is the second ring edge (19.5 ns, the first at 9.5 ns). Until then the
two-flop request synchronizer still shows the random request, and the node
writes its random held data to its random held address. At the normal power-on of 20 core cycles the ring side has been
cleared before the core reset ends.

Seeds 1 to 48 gave the same three failures at commits 21cf25c and 774b2ac. Each is the read of a
reset value that comes back with data that a node's core side wrote in the
first cycles after the core reset ended, before any command was sent
(lane 1 took 0xd9a7 at ``BURST``, the top 0xd29b at ``TRIG_CFG`` and lane 2
0x79ea at ``RECT_AMP`` 2).

===== ==================================== ============ ========
Seed  Read (ring command, core cycle)      Expected     Seen
===== ==================================== ============ ========
17    lane 1 ``BURST`` (a2050000, 8984)    0x0010       0x0027
25    top ``TRIG_CFG`` (a0010000, 734)     0x0000       0x001b
40    lane 2 ``RECT_AMP`` 2 (a3150000,     0x0000       0x79ea
      16574)
===== ==================================== ============ ========

In seed 25 the node 0 core side takes a write of 0xd29b to address 0x01
(``reg_access`` and ``reg_write`` high at core cycle 13, with the signals
traced as above).

The RTL is frozen, so the check stays out of ``make checks`` and ``make ci``
as a listed miss.

Review cases
------------

The cases below were worked through the design before the RTL. Each has a run
that would fail if the hazard came back.

1. Core reset or one-lane restart with ``rx_valid`` held high. After the
   reset the lanes must wait for a pin low, and a lane that waits must not
   present words. In ``resets_alone`` the lanes stay out of RUN through a
   re-programming with ``rx_valid`` high, and runts on lane 2 while it waits
   must not trigger.
2. False underflow when rx_clk and core_clk edges nearly coincide.
   ``rx_phases`` places lanes 2 ps and 4 ps from a core edge and straddles
   the edge with another pair. ``STATUS[9]`` must stay 0 and every decided
   bit must match.
3. An apply overtaking earlier lane writes. ``role_change`` and
   ``ring_order`` send the apply straight after a write to lane 3, whose new
   value changes the decisions that ``BITSIG`` folds in.
4. Burst window position within a cycle. Every burst gives DQ mask hits in
   the same word just before the window opens and just after it closes, and
   ``lane_violations`` adds a runt in the first UI after the window.
5. A strobe idling between mid and the hysteresis thresholds. In
   ``slow_edges`` the DQS idles at 136, so a flip more than a word after the
   mid crossing falls back to the hi threshold, and one within a word goes
   back to the old mid crossing. The record shows every flag and fraction.

Model self-test
---------------

``python3 -m pytest model`` checks the model against examples worked by hand
from the interface note: the flag on sample 14 with fraction 7 for samples
60, 136 and 200 across a word boundary, a strobe idling between mid and hi
with and without the fallback, nine and ten strobe edges in one word, the DFE
recurrence, the ``BITSIG`` CRC against the standard check value, the mask
correction by the previous decision, a burst window from a 2 tCK preamble,
a window that outlasts an apply unless the matcher restarts, alignment on
valid word 3, and a trigger with its record and re-arm. Each
check was seen to fail on a changed input.

Mutants and coverage
--------------------

The sign-off tool draws mutants at both levels and runs every run on the
top for each. Drawn over the whole top, the runs catch 26 of 30 mutants over
all modules and 15 of 20 in the control logic. Drawn inside ``trg_lane``
alone, where a mutant changes all four lanes and shows only through the
top's ports, they catch 27 of 30 and 16 of 20. The survivors of the top draw
are listed first.

==================================== ===========================================================
Survivor                             Why no run catches it
==================================== ===========================================================
lane 3 rx clock inverted             Capture moves by half a cycle. Under the port timing the
                                     word is already stable at the falling edge, and the latency
                                     stays inside its bound.
``all_ready_last`` held at 0         ``align_start`` then stays high while every enabled lane is
                                     ready. This differs only for a lane that is not enabled and
                                     becomes ready a cycle later, which the model cannot place
                                     because it counts words, not rx phases.
lane 3 fraction against hi, bit 0    The changed difference is used only for a flag on the first
                                     sample of a run when that sample is already above hi.
lane 3 on-sample flag of sample 10   It needs a DQS edge with fraction 0 exactly on sample 10 at
                                     a window boundary, together with a mask hit there.
``fill_count`` bit 6 inverted        The count still reaches 255 after 255 cycles, so the mutant
                                     is equivalent.
top ``apply`` set during reset       The extra apply copies reset values onto reset values.
lane 0 ring position after reset     The idle bytes that reach the node after the release walk
                                     the position back to 0 before any command arrives.
lane 2 FIFO write reset, one stage   The release comes one rx cycle earlier, which alignment on
                                     valid words absorbs.
lane 1 ring node ``held_write``      It shows only when a second command reaches a node that
                                     holds one, and the testbench keeps one command in the ring.
==================================== ===========================================================

Most lane survivors of the first draw changed a constant bit in the mask
slices or the burst window. They are caught now by the second half of
``strobe_drift``, by the ``edge_overflow`` clear in ``lane_violations`` and
by the last-UI violations of ``rate_4800``. The lane survivors left are
these.

==================================== ===========================================================
Survivor                             Why no run catches it
==================================== ===========================================================
``s8_edges`` bit 3 of the second     It needs eight strobe edges in samples 8 to 15 of one word
half held at 0                       while a window has more than eight edges left. Only a glitch
                                     that toggles on every sample gives that, and no window is
                                     open at such a glitch.
``half_open`` of quarter 0 or 2      It changes the window bit of the one sample after a quarter
forced for one entry state           in which the window closes, and for one entry state only,
                                     so a hit must fall on exactly that sample. The eight
                                     seamless pairs of ``lane_violations`` close the window in
                                     every slot, but their runts miss that sample.
``s8_left`` of the second half,      One entry state into the second half gains 16 edges, which
bit 4 of one entry state             keeps a window open. The closing sweep of
                                     ``lane_violations`` did not reach that state, and we did
                                     not find which state the flattened bit stands for.
``valid_delay`` without reset        The words that it marks valid after a core reset are
                                     cleared by the same reset, so only zeros pass.
slices 2 and 3 never load the        It drops the test of samples 8 to 15 that have no strobe
distance from an edge (two draws)    edge before them in their word. Inside a window the strobe
                                     toggles at least every 3.4 samples, so such samples lie
                                     only outside windows, where a hit does not count.
lane FIFO ``running`` held at 1      The reader then presents the stale entry 0 in the few
in ``deliver``                       cycles between a core reset and the first visible write.
                                     This differs only when that entry is a pin low and
                                     ``rx_valid`` rises while the core is in reset, which no run
                                     does.
==================================== ===========================================================

``resets_alone`` now raises ``rx_valid`` inside a core reset. On the RTL with
``deliver`` no longer waiting for ``running``, its STATE read after that
reset returns 0x0F00 against 0x0000 (a local build of the testbench, commit
21cf25c). The table keeps the survivors of the last sign-off draw.

The runs reach 99.8 % of the RTL lines and 98.6 % of its branches. The
branches left are the scan clock select, a deskew of two words, the else of
the gated shadow register clock, the ``HOLDOFF`` count at 65,535, and
``CONTROL.run`` cleared in FILL or during READOUT. A ring command takes about
330 cycles on the RTL, so a stop sent right after an arm lands after FILL.

Open points
-----------

* The interface does not say whether a lane decides strobe edges while its
  own word is invalid. The model decides none, and no run reads ``BITCNT``
  or ``BITSIG`` of a lane where this would matter.
* The ring bounds above are estimates. A ring slower than 400 cycles a
  command would show as a mismatch in a read of a live value.
