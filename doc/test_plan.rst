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

Case files
----------

Each run has a folder ``tests/cases/NAME`` with ``$readmemh`` files, one entry
a line, each file opened by a comment line that names the generator.

=============== ==============================================================================
File            Entries
=============== ==============================================================================
``meta.hex``    32 bits: rx words N, ring commands R, triggers T, reset events E, rx_clk phase
                of lanes 0 to 3 in ps, rx_clk jitter in ps, ``hist_ready`` stall percent,
                flags (bit 0 workload, bit 1 random start state allowed), last word index
``rxL.hex``     N entries of 129 bits: ``rx_valid`` then ``rx_data``, one per rx_clk edge
``ring.hex``    R entries of 128 bits: send word W (all ones before traffic), command,
                expected return, compare mask
``trig.hex``    T entries of 64 bits: word index of the triggering word, ``trig_lane``
``hist.hex``    T x 3,072 readout words in readout order
``events.hex``  E entries of 128 bits: word, kind, low time, offset into a ring command, flags
=============== ==============================================================================

Reset kinds are 1 (core), 2 (ring), 16 + N (rx of lane N) and 32 (all at
once). An event with an offset starts that many core cycles after the first
byte of the next command is sent, and flag bit 0 sends the command after the
event in the first ring cycle after the reset ends.

Runs
----

All twelve runs are generated by ``python3 model/gen_cases.py`` from the
repository root with fixed seeds.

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
strobe_drift     strobe 100 ppm fast with jitter, 61 words  DR-02          6,000  ``BITSIG``, a record, no
                 with nine strobe edges, ``BURST`` 32                             ``edge_overflow``
lane_violations  4 tCK preambles, DQS-only and DQ-only      DR-03, case 4  5,600  triggers on lanes 0 and 2,
                 violations, an overshoot glitch 7 words                          no trigger from a near miss,
                 before a burst, a runt in the first UI                           ``edge_overflow`` in every lane
                 after a window, a 12-edge glitch during
                 READOUT, 48 near misses (six pattern bits
                 with the first data edge in every UI slot)
slow_edges       DQS lane 3, 150 ps edges at 4800 MT/s,     DR-04, case 5  3,000  a record of crossing words,
                 strobe idling at 136 between mid and hi,                         ``BITSIG``
                 thresholds 111 and 145, 1 tCK preambles,
                 flips across word boundaries
role_change      DQS lane 0 to 2 and 8000 to 4800 MT/s      DR-05, case 3  5,600  no trigger at the change, a later
                 while armed, apply right after a lane 3                          record, ``BITSIG`` (a listed
                 write, no restart after the change                               miss, see below)
rearm_stalls     DQS lane 3, a violation in every burst     DR-07          5,900  2 records, ``TRIG_COUNT``
                 once armed, 25 % stalls, ``HOLDOFF`` 200,
                 ``EVENT_COUNT`` 2
reset_defaults   all resets together after programming,     DR-08          3,900  STATE, STATUS and reset values,
                 then traffic with every default                                  no trigger
resets_alone     ring, core and lane 2 rx reset alone, the  DR-06, case 1  5,700  first access after each reset,
                 last two with ``rx_valid`` held high                             lane 2 idle until the common
                                                                                  restart, a record
resets_min       resets at minimum length inside ring       DR-06          6,850  returns, read-back of every
                 writes (4 offsets), rx resets in 4                               write that follows a ring reset,
                 successive FIFO slots with a read while                          ``BITSIG`` after the restart,
                 the lanes wait, core reset inside a                              STATE and STATUS after all
                 write, all resets together                                       resets
rate_4800        4800 MT/s, 4 tCK preamble, DQS lane 1,     DR-01          5,000  a record under stalls, ``BITSIG``
                 ``EVENT_COUNT`` 3, 50 % stalls
ring_order       reads and writes of every node, field      case 3         6,300  every returned command,
                 masks, read-only and missing addresses,                          ``BITSIG`` before an apply that
                 a missing node, apply after a lane 3                             has large taps waiting, and
                 write, ``CONTROL.run`` cleared in ARMED                          after each apply, STATE
================ ========================================== ============== ====== =================================

The testbench takes the first two ``BITCNT_LO`` and ``BITCNT_HI`` pairs of
each DQ lane in the workload run and divides the difference of the counts
by the core cycles between the two ``BITCNT_LO`` headers. With the strobe
toggling in every UI this gives exactly 8.0 UIs per cycle at 8000 MT/s.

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

Listed misses
-------------

A listed miss is a run whose expected files hold what the requirement asks
for, where the interface note gives something else. The generator writes it
from the model with the proposed fix switched on, and stops if the interface
model no longer shows the miss. The run fails on the RTL until the design
changes.

=============== ================================================================================
Run             Miss
=============== ================================================================================
role_change     Every lane runs its matcher on its own edges, and an apply does not restart
                it. Before the change lane 2 carries data, and random data match the 2 tCK
                pattern often enough that its window is open at the apply (here with 2 of 16
                edges counted). With no edges in the idle stretch the window stays open until
                the first read on the new DQS lane. The DQ lanes sit at mid during that
                preamble, so lane 0 hits rectangle 0 inside the stale window and the design
                triggers on word 3700 (lane 0). The RTL does the same, with the same record.
                The proposed fix restarts the matcher (history, last edge and window) of every
                lane on ``config_apply``, as a run start does. Any burst that this cuts short
                lies inside the 32-cycle apply guard, because a window spans at most 63 UIs.
=============== ================================================================================

Mutants and coverage
--------------------

The mutant draw of the sign-off tool runs every run on the top. Note that it
needs every run to pass without a mutant, so it cannot run while
``role_change`` fails. With ``role_change`` written to the interface outcome
instead, the runs catch 26 of 30 mutants over all modules and 15 of 20 in the
control logic. The survivors are listed below.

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
