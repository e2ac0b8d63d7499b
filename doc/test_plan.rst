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

The model counts time in core cycles, one word per cycle. The port latencies
(``A(k) + 4``, ``A(k) + 14`` and ``A(k) + 17``) are constants in the model,
and the testbench only bounds them.

Each lane's FIFO reader runs four cycles ahead of the pipeline in the model,
and the rx phase of the run sets the cycle in which it reads each word. The
testbench drives word 0 on the first rx_clk fall after a fixed core_clk rise
and writes it one rx_clk cycle after its capture. A lane whose phase is above
500 ps therefore reads every word one cycle before a lane at or below it. A
phase within the jitter of 500 ps or of 0 ps can give either, and the model
then runs with both (see Exact outcomes). The alignment start follows the
interface in these cycles. Each lane that joins a run presents its words with
a lag of its own, the cycles that the start waited beyond the latest read
delay of the run. With every lane raising ``rx_valid`` on the same word the
lag is 0. A trigger names the word of the triggering lane, and a
record that spans two runs with different lags shows the earlier run shifted
by the difference, as the RTL does.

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
apply cut by a ring reset       taken when the reset comes 175 or more    taken when the reset comes
                                core cycles after the first byte, at 205  more than 235 cycles after,
                                                                          at 225
read cycle of a lane whose      one cycle earlier                         one cycle later
phase is within its jitter of
0 or 500 ps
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

Four-state run
~~~~~~~~~~~~~~

The four-state run has a testbench of its own,
``scripts/checks/four_state_tb.sv``, and reads no case files. ``make
check-four-state`` runs it on the RTL, ``make check-four-state-synth`` on the
synthesized netlist of the top and ``make check-four-state-routed`` on the
routed one (``TOP_NETLIST``). A netlist run puts the lane's netlist of the
same stage in all four lane instances, with the kit's cell models and the
SRAM model, and every flop starts unknown. Inside the design the testbench
refers to lane ports only, which the netlists keep.

After 120 core cycles of reset the run goes through these steps:

* Every lane reads 32 pin lows and then valid words, and the four lanes align
  together while no lane is enabled yet.
* The ring writes ``THR_MID``, ``THR_HYST``, ``UI_TIME``, ``PREAMBLE``,
  ``BURST`` and rectangle 0 (dt 4 to 12, codes 104 to 152) in every lane and
  ``TRIG_CFG`` with all lanes enabled and lane 1 as the DQS lane, then sends
  an apply and sets ``CONTROL.run``.
* Once ``STATE`` reads ARMED with all lanes running, lane 1 carries one read
  at 8000 MT/s with clean steps (the 2 tCK preamble, 16 data UIs and the
  postamble). The other lanes carry data bits, and lane 2 holds code 136 in
  data UI 6.
* The record is read out with ``hist_ready`` low in about one cycle of four,
  and ``TRIG_COUNT`` is read at the end.

From the release of the resets to the end, no sample of ``trig_pulse``,
``trig_lane``, ``hist_valid``, ``ring_out``, ``trig_timestamp`` or
``hist_data`` of the top, or of ``align_ready``, ``status_run``,
``burst_window``, ``mask_hit``, ``cross_out`` or ``ring_out`` of a lane
instance, may be unknown. A run in which nothing happens fails as well.
Every lane must run, every ring command must come back, the read must give
exactly one ``trig_pulse`` with ``trig_lane`` 2, ``TRIG_COUNT`` must read 1,
and the readout must move exactly 3,072 words. Each output and each of these
four activity checks is one item of the summary line. On the RTL the simulator still
exits 1 on clock gate assertions in reset (492 messages of the FIFO's, see
Weaknesses found, and 24 of five others at the first two core_clk edges), so
the checks read the run's summary line.

The bad inputs are the RTL without the reset of ``trig_lane`` (``make
check-four-state-fault``) and the synthesized top with a multiplexer that
holds both ``trig_lane`` flops in reset (``make
check-four-state-synth-fault``). Synthesis merges that reset into the enable
logic, so no single gate input can be cut. Both runs must report
``trig_lane`` unknown, and they do from the release of the reset to the
trigger.

================================ ====================================== ==================================
Target                           Design                                 Result
================================ ====================================== ==================================
``check-four-state``             RTL                                    0 of 16 items failed, 1.5 s
``check-four-state-synth``       ``1_synth.v`` of both levels           0 of 16 items failed, 4.4 s
``check-four-state-routed``      ``6_final.v`` of both levels in        0 of 16 items failed, 5.8 s
                                 ``build/speed``
``check-four-state-fault``       RTL without the ``trig_lane`` reset    ``trig_lane`` unknown in 11,903
                                                                        samples, found
``check-four-state-synth-fault`` ``1_synth.v`` with the ``trig_lane``   ``trig_lane`` unknown in 11,903
                                 flops held in reset                    samples, found
================================ ====================================== ==================================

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

All twenty-nine runs are generated by ``python3 model/gen_cases.py`` from the
repository root with fixed seeds. The first twelve are the bench of
``design.json``, which takes at most twelve runs. The other seventeen run as
an extra bench of the same testbench, listed in both sign-off configurations.
``late_lanes`` and ``apply_cut`` check the rules of release 1.1 and run with
``make eco-bench`` on the 1.1 sources, and ``make eco-bench-all`` runs the
eighteen runs of 1.1 there. The table below lists the runs up to
``window_probes_dqs2``; the later ones are described in the sections that
follow it.
The sign-off command runs them in its coverage and mutants checks, with no
mutant as well as with each, but not in its bench check and not at a release.
Later reset cases are added as further sections of ``resets_alone`` and
``resets_min``, each built by a function of its own in the generator, so
that they run in the bench check too.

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
window_edges     strobe set sample by sample on DQS lane 3  survivors      560    no trigger from 41 probes after a
                 (see below): windows that close in                               close, the third of three counted
                 quarters 0 and 2, at sample 8 with 1 to 8                        probes triggers, a record with
                 edges left, after a reopening close and                          the run start
                 from 5 to 10 left, eight edges in a half,
                 a close and an opening exactly on sample
                 10, a run that starts above an odd hi
late_ready       lane 3 not enabled raises ``rx_valid``     survivors      4,200  STATE and STATUS of lane 3 (in
                 one, three and four words after the                              the run one word off, then
                 others, one rx phase for all lanes, ring                         ``align_error`` twice), its
                 bytes that look like headers for lane 1                          ``BITCNT`` and ``BITSIG``, a
                                                                                  record
rise_in_reset    every lane drops ``rx_valid`` 10 words     survivor       3,600  STATE with the lanes waiting,
                 before a core reset of 40 cycles and                             before and after ``TRIG_CFG``,
                 raises it while the reset is low                                 then running after a common
                                                                                  restart
invalid_words    rx reset of lane 2 alone with              open point     5,000  ``BITCNT`` and ``BITSIG`` of lane
                 ``rx_valid`` high, while the strobe and                          2 unchanged while it is out,
                 lanes 1 and 3 run for 2,400 words                                STATUS, a record
late_lanes       lanes 0 to 2 at 700 to 800 ps, lane 3 at   release 1.1    22,800 STATE after each start, lane 3
                 250 ps, five restarts: lane 3 not                                STATUS after four, 5 records with
                 enabled one cycle late, then two (one                            lane 3 in step or out, ``BITCNT`` and
                 word late as well), lane 3 enabled and                           ``BITSIG`` of every lane,
                 late with lane 2 not enabled, lane 3 not                         ``TRIG_COUNT``
                 enabled three cycles late and five
apply_cut        rectangle 0 of lane 1 in the shadow only,  release 1.1    10,000 no trigger from a lane 1 runt
                 an apply cut by a ring reset 145 cycles                          after the first apply, a trigger
                 after its first byte, a lane 1 runt, then                        on lane 1 after the second, 2
                 the same apply cut at 245 cycles                                 records
window_edges_    the windows of window_edges with lane 2    survivors      560    as window_edges
dqs2             as DQS
window_probes_   DQS lane 2, a rectangle of one code: 16    survivors      560    all 32 probes count, the last
dqs2             probes on sample 1 of each quarter with 1                        triggers, a record
                 to 4 window edges left and none before in
                 the word, 16 on samples 0 to 15 with 5 to
                 10 left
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

Strobe set sample by sample
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``window_edges`` does not render waveforms. Its DQS lane 3 holds 20 or 236,
equally far from mid, so that rising and falling edges both take fraction 4
and edges one sample apart are one UI apart for the matcher. Its preamble is
``PREAMBLE`` 0x0F06 (a low UI, two high UIs and a low UI), which the toggles
after an opening never give, and ``BURST`` is 10. Each block opens a window
and closes it on an edge chosen for one entry state of the matcher's
pipeline. The DQ lanes rest at 40, and a probe is one sample of 128 on lane
1, inside a box of 120 to 136 and 0 to 200 eighths. A probe on the first
sample after a close and one in the next word must not trigger. Three probes
inside windows are counted with ``EVENT_COUNT`` 3. Two of them lie on
samples 9 and 13 of a word in which the strobe has no edge before them, and
the third on an opening edge exactly on sample 10. The record of that
trigger holds the run start before the blocks, where the first sample of
every lane lies one code above an odd hi.

Overflow across a core reset and gaps across words without edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two runs of the extra bench hold the strobe timer's overflow and the
matcher's gap to the interface where the other runs leave them free. Both
use the exact traffic of ``window_edges`` (strobe codes 20 and 236,
thresholds 111 and 145, DQ lanes resting at 40).

================ ========================================== ====== =================================
Run              Covers                                     Words  Checks
================ ========================================== ====== =================================
overflow_reset   DQS lane 0 toggling on every sample,       2,800  lane 0 STATUS with
                 sixteen edges a word, from word 200 to                ``edge_overflow`` before the
                 1,100 while every lane runs, a core reset             reset, STATUS 0x0000 of every
                 of 8 cycles at word 1,000, ``rx_valid``               lane after it, no trigger
                 held high after it
gap_idle_words   DQS lane 2, 4 tCK preamble (``PREAMBLE``   560    two counted probes, the second
                 0xFF0A), ``BURST`` 10, ``EVENT_COUNT`` 2:             triggers, a record
                 a fall on sample 12 of a word, one and
                 then four words without a strobe edge,
                 the preamble's first rising edge on
                 sample 2 of the next word, a probe on
                 lane 1 one sample after each opening
================ ========================================== ====== =================================

In ``overflow_reset`` every word that reaches the strobe timer before the
reset holds more than nine edges, so ``edge_overflow`` is high in every lane
in the cycle in which the reset arrives, whatever its exact cycle. After the
reset the lanes wait for a common drop of ``rx_valid``, no word reaches the
timer, and a STATUS with bit 8 set can only come from an overflow carried
through the reset. The generator stops with an error unless the model sets
the flag before the reset and reads 0x0000 in every lane after it; each of
the two conditions was seen to fail, with the toggles taken out and with a
model whose core reset keeps the flag.

In ``gap_idle_words`` the preamble needs four low UIs before its first
rising edge (bits 4 to 7 of the history at 0). The gap from the fall to that
edge spans at least one whole word without a strobe edge, 176 eighths or
more, eight UIs. Counted from the fall's own word and the next edge's word
alone it would be 48 eighths, three UIs, and bit 7 would keep the high UI
before the fall, so no window would open and no probe would count. The
generator stops with an error when the planned trigger does not come, which
was seen with the preamble's first rising edge taken out.

On a Verilator build of the bench (the sign-off command's bench build) with
``edge_overflow <= 1'b0;`` taken out of the reset branch of
``trg_strobe_timer``, ``overflow_reset`` fails at the first STATUS read after
the reset (``ring command 5 (a1200000) came back as c1200100, expected
c1200000``) and at every one after it. With the line that advances
``since_edge`` by a word taken out of ``trg_preamble_matcher``, so that a
word without an edge leaves it unchanged, ``gap_idle_words`` fails with ``0
triggers seen, 1 expected``. Each passes on the unchanged RTL, and every
other run of the testbench passes with either change, so these two runs are
the only ones that show them. The scan_en bench was not run with either
change.

Lanes that join late
~~~~~~~~~~~~~~~~~~~~

``late_lanes`` runs lanes 0 to 2 at rx phases above 500 ps and lane 3 at
250 ps, so lane 3 reads every word one cycle after the others. Each of its
five restarts is followed by a STATE read (qualifier bits masked), a
``STATUS`` read of lane 3 and a violation about 150 words later, whose record
holds all four lanes.

======= ================== ============================= =================================
Restart Lanes enabled      Lane 3                        Expected
======= ================== ============================= =================================
1       0 to 2             one cycle late                joins, in step in the record
2       0 to 2             one cycle and one word late   joins, its words one word off
3       0, 1 and 3         one cycle late, enabled       every lane joins
4       0 to 2             one cycle and two words late  ``align_error``, out of the record
5       0 to 2             one cycle and four words late stays in READY, out of the record
======= ================== ============================= =================================

The enables take no part in the start, so restarts 1 and 3 differ only in
which lanes the qualifier counts.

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

``apply_cut`` checks the apply cut by a ring reset at 145 and at 245 cycles,
60 and 40 cycles from the rise of the request. ``resets_min`` still cuts
applies from 190 to 290 with shadow and active settings equal, and the model
takes either outcome for the cuts from 175 to 235.

Left unchecked:

* An apply cut by a ring reset within 30 cycles of its request, where either
  outcome passes.
* A lane late by one rx phase whose phase lies within its jitter of 0 or
  500 ps. Its read cycle is not fixed, and no run has one.
* The trigger latency figure of a run that starts at the deskew limit, such
  as dead_lane. Only the workload run prints FIGURE lines. Every trigger of
  every run is still held to 26 cycles by the testbench.
* Which value a write cut by a ring or core reset leaves in its register.
  The interface leaves it open, so the runs compare the write after it.
* Resets in shift mode, and resets shorter than their minimum.
* Stray bytes on ``ring_out`` after a ring reset. The testbench counts them
  and does not judge them.
* Random start states in the sign-off bench, which starts every register
  from 0. Only ``make check-random-start`` runs them.

Minimum power-on from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-random-start`` failed 3 of 48 seeds before the fix below. From a random start state with every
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

The ring node was changed for it (review finding RUN-3). Each level now
synchronizes the ring reset pin to core_clk with a reset synchronizer of its
own, and the node's core side takes no request while that reset is asserted.
``make check-random-start`` then passes all 48 seeds, and it is part of
``make checks``.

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
valid word 3, a lane that fails to align two words after the others, and a trigger with its record and re-arm. Each check was seen to
fail on a changed input.

Mutants and coverage
--------------------

The sign-off tool draws mutants at both levels and runs every run on the
top for each. Drawn over the whole top, a mutant sits in one lane instance
or in the top's own logic. Drawn inside ``trg_lane`` alone, it changes all
four lanes and shows only through the top's ports. A mutant counts as caught
when any run of either bench fails.

========== ============== ============ ============ ===================================
Draw       Runs           All          Control      Run
========== ============== ============ ============ ===================================
top        twelve         26 of 30     15 of 20     whole sign-off, flow of a9003a7
top        sixteen        28 of 30     15 of 20     ``--only mutants``, commit e924665
trg_lane   twelve         27 of 30     16 of 20     whole sign-off, flow of a9003a7
trg_lane   sixteen        30 of 30     19 of 20     ``--only mutants``, commit e924665
========== ============== ============ ============ ===================================

The flattened index in a mutant's name counts from the last element of an
unpacked array. We found each element in the netlist that the sign-off
command writes beside its mutants (``rtl.json``), and checked every catch
below by running the mutated bench of the whole sign-off on the new case.

==================================== ======================= ====================================
Survivor of the twelve runs          Outcome                 Run or reason
==================================== ======================= ====================================
top: lane 3 ``s5_info[10]`` at 0,    caught                  window_edges, the close exactly on
the on-sample flag of sample 10                              sample 10
top: ``all_ready_last`` held at 0    caught                  late_ready, lane 3 three words late
top: lane 3 rx clock inverted        kept                    (a) below
top: lane 3 ``thr_hi[0]`` at 0 in    kept                    (b) below
the difference of sample 3
top: lane 1 ``held_write``           kept                    (c) below
top: ``fill_count`` bit 6 inverted   proved equal            ``make check-mutant-proof``
top: ``apply`` set during reset      kept                    (d) below
top: lane 0 ring position after      kept                    (e) below
reset
top: lane 2 FIFO write reset one     kept                    (f) below
stage short
lane: ``s8_edges`` bit 3 of the      caught                  window_edges, eight edges in samples
first half held at 0                                         0 to 7 with ten left
lane: ``half_open`` of quarter 0     caught                  window_edges, a close in quarter 0
for entry state 3                                            with three left
lane: ``s8_left[1][4]`` as read      caught                  window_edges, the close that opens
for entry state 2, bit 4 at 1                                the next window with two left
lane: ``valid_delay`` without reset  kept                    (g) below
lane: slices 2 and 3 never load the  caught                  window_edges, probes on samples 9
distance from an edge                                        and 13
lane: FIFO ``running`` held at 1 in  caught                  rise_in_reset
``deliver``
==================================== ======================= ====================================

Three reasons given earlier were wrong. The difference against hi is that
of sample 3 and not of the first sample of a run, the edge count is that of
the first half, and the slices without a loaded distance take a time of 255
eighths for these samples instead of dropping the test. The claim that a
sample with no strobe edge before it in its word lies outside every window
is false as well, because a window closes by count and the strobe may pause
inside one.

The mutants we keep change nothing at the ports that the interface fixes,
for these reasons.

a. Inverting one lane's rx clock moves its whole rx_clk domain by half a
   period. The interface allows any phase between the rx clocks and
   core_clk, and the model does not depend on phase, so every outcome of the
   mutant is that of another legal phase. Capture on the falling edge would
   break the port timing, which the timing sign-off checks and a functional
   run cannot.
b. The difference ``x - hi`` of sample 3 is taken when sample 3 lies above
   hi and the hysteresis state after it is 0. A sample at or above hi sets
   the state (crossing finder rule 2), except the first sample of a run,
   which is sample 0. Both hold only when an apply lowers hi between the
   first two stages of the crossing finder, and the interface leaves such a
   word open: it lies inside the apply guard and is processed partly under
   the old settings. A proof of the crossing finder alone does not hold,
   because there the thresholds may change in any cycle and the stage
   registers start from any value, and we did not prove it under the lane's
   own conditions. window_edges still checks the first-sample rule in every
   lane.
c. The mutant takes a new ``held_write`` from a header that reaches a node
   while it holds a command. The host keeps one command in the ring, and a
   node drops such bytes. late_ready sends address and data bytes that look
   like headers for lane 1, and the mutant survives them.
d. ``apply`` is held during the core reset, so the top copies reset values
   onto reset values, and the apply guard runs for 32 cycles after the
   release. A write that lands after the reset (core reset during a ring
   access) reaches the shadow register no earlier than the cycle of that
   apply, and a trigger needs an arm, 256 words of FILL and ARMED, which
   take far longer than the guard.
e. The position starts at 1, so the node forwards three idle bytes and is
   back at 0 before the first byte of a command reaches it. The ring reset
   lasts at least 8 ring cycles, so the input stages hold idle bytes, and a
   first byte in the first ring cycle after the release passes the ring
   master's input stages and output register before it reaches lane 0.
   resets_min sends commands at that earliest time.
f. The lane's FIFO write side leaves the core reset one rx cycle earlier and
   writes one more word. A lane that leaves a core reset waits for a pin low,
   and the interface places the first word after a core reset only within a
   few words (words lost from 20 before the event to 2 after it), so no run
   may depend on that word.
g. A core reset lasts at least 8 core cycles, which clears stages 1 to 8 of
   the valid delay line. Stages 9 to 13 may keep old ones, but they only gate
   the burst window of the preamble matcher, which the same reset clears and
   which stays 0 until a word of a new run reaches it.

``resets_alone`` now raises ``rx_valid`` inside a core reset. On the RTL with
``deliver`` no longer waiting for ``running``, its STATE read after that
reset returns 0x0F00 against 0x0000 (a local build of the testbench, commit
21cf25c). The table keeps the survivors of the last sign-off draw.

The runs reach 99.8 % of the RTL lines and 98.6 % of its branches at the
top, and 99.9 % and 99.0 % in the lane (``make ci`` on commit e924665). The
four new runs reach no line or branch that the twelve did not. The branches
left are the scan clock select, a deskew of two words, the else of the gated
shadow register clock, the ``HOLDOFF`` count at 65,535, and ``CONTROL.run``
cleared in FILL or during READOUT. A ring command takes about 330 cycles on the RTL, so a stop sent
right after an arm lands after FILL.

Mutants of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The clock gates change the text of the gated registers' blocks, so the draw of 1.3 differs from
that of 1.2 where those blocks stand. The figures are those of the release run of 1.3 on commit
3e3cf24 (runs/release_1_3.rst), with window_probes_dqs2; the survivors below are those of the
earlier trial on commit be709c3, and the outcome column gives what the release run found.

========== ============ ============ ====================================================
Draw       All          Control      Against 1.2
========== ============ ============ ====================================================
trg_lane   30 of 30     18 of 20     30 of 30 and 19 of 20
top        28 of 30     13 of 20     28 of 30 and 14 of 20, open in signoff/pending
========== ============ ============ ====================================================

==================================== ======================= ====================================
Survivor of the 1.3 draw             Outcome                 Run or reason
==================================== ======================= ====================================
lane: ``samples_q`` bit 3 of sample  caught                  window_probes_dqs2, a probe on
7 held at 1                                                  sample 7 in a rectangle of one code
lane: ``|valid_delay`` held at 1 in  caught outside          ``make check-gate-open-fault``
``datapath_busy``                    sign-off                (h) below
lane: ``valid_delay`` without reset  kept                    (g) above, (h) below
top: lane 2 ``s6_open[6]`` inverted  caught                  window_probes_dqs2, a probe on sample
                                                             9 with three window edges left
top: settings gate ``config_load``   kept                    (h) below; 1.2's run set it aside
held at 1
top: the six survivors of 1.2        kept                    (a) to (f) above
(lane 3 ``thr_hi[0]``, lane 1
``held_write`` and ``reg_access``,
``fill_count`` bit 6, ``apply``,
lane 0 position, lane 2 FIFO write
reset)
==================================== ======================= ====================================

h. A clock gate held open clocks its registers as 1.2 did, so no port shows it. The gate checker of
   ``make check-gating-trace`` and the gate assertions of the RTL fail it in the first cycle of
   every case, but the sign-off bench may not hold the checker, and the command draws its mutants
   from the RTL without its assertions. In the lane the command's proofs replaced six mutants as
   equivalent. On the whole top they decided none: the proof that the settings-gate mutant reaches
   no output, which took 8.3 s in 1.2, did not finish within its CPU limit.

The new case window_edges_dqs2 repeats the windows of window_edges with lane 2 as DQS and runs in
both extra benches. It does not reach ``s6_open[6]``, which is ``s6_open[2][3]``: the open state
after the first sample of quarter 2 for a window that enters the quarter with three edges left,
always 1 in the design. Its probes that count lie where one edge is left. The case
window_probes_dqs2, in both extra benches as well, puts one probe on sample 1 of each quarter for
each entry state 1 to 4, with no strobe edge before it in its word, so that every bit of
``s6_open`` of the DQS lane is read once, and one probe on each of samples 0 to 15 in a rectangle
that takes only the probe's code, so that a sample bit changed in a mask slice drops the probe.
All 32 probes must count for the trigger. Built locally with Verilator, the bench fails this case
with ``s6_open[2][3]`` inverted and with bit 3 of sample 7 held at 1 in slice 1, and passes
window_edges and window_edges_dqs2 with either change. A mutants-only sign-off run of the top with
the case caught ``s6_open[6]``: 13 of 20 control mutants. ``patience = 4`` in that run left the
proofs' CPU limits at 20 and 78 s, and the proof of the settings-gate mutant again stopped
undecided; the key was taken out again. The command's proof limit is the cause of the open row,
and no port can show the remaining survivors. Coverage is 100% of the lane's lines and 99.7% of its branches, and 99.8% and
98.9% at the top.

Mutants of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The area changes of 1.4 rewrite the matcher and the mask tester, so the command draws new mutants
in both. Mutants-only runs of the lane and the top on the RTL of commit 0c123f6 left three lane
survivors over all modules and three in control logic, and the release run on commit 2ae6f66's RTL
drew one more. Four new cases answer the lane survivors, and run in the extra benches of both
levels. Each uses the stimulus of
window_edges, 560 words, no DFE tap and one planned trigger.

==================================== ======================= ====================================
Survivor of the 1.4 draw             Outcome                 Case or reason
==================================== ======================= ====================================
lane: the tester's copy of rectangle caught                  mask_rect3_time_edge
3 ``t_lo``, bit 5 held at 0
lane: sample 10's gap from an edge   caught                  gap_threshold_dqs
of an earlier word, bit 1 held at 1
lane: the carried edge distance,     caught                  carried_distance
bit 5 held at 0 (control)
lane: ``match_delay`` bit 5 held at  caught                  preamble_edge_sample5
0 (the release run's draw)
top: lane 3's matcher word delay,    caught                  gap_sample4_dqs3
bit 1 of sample 4's fraction held
at 1 (the release run's draw)
lane: bit 0 of the sum in the        kept, equivalent        every count of 8 or more acts alike
history compose's saturation                                 in shift_history and compose
compare held at 0
lane: ``|valid_delay`` held at 1,    kept                    as in 1.3, (g) and (h) above
``valid_delay`` without reset
(control)
==================================== ======================= ====================================

* mask_rect3_time_edge enables rectangle 3 alone with a time window of 44 to 200 eighths (bit 5
  of ``t_lo`` set) and probes 4, 12, 36 and 44 eighths after three strobe edges. Only the probe
  at 44 counts. With the bit held at 0 the window starts at 12 and the trigger comes one window
  early.
* carried_distance ends each window's word with its last edge on sample 11 + 1/2, so that the
  distance carried into the next word is 36 eighths (bit 5 set), and probes sample 0 (36 eighths,
  in a 36 to 44 rectangle) and sample 4 (68 eighths, out). With the bit held at 0 the two swap.
* gap_threshold_dqs sets a UI of 36 eighths and puts the preamble's two high UIs across a word
  boundary on sample 10, a gap of 88 eighths just under the three-UI limit of 90. With bit 1 held
  at 1 the gap reads 90, the history gives no match and no window opens.

* preamble_edge_sample5 puts the one rising edge of lane 2 (DQS) that matches the preamble on
  sample 5 of its word, the second sample of quarter 1, and a probe on lane 0 one sample later
  inside the window that it opens. With bit 5 of the held matches at 0 the window never opens. The
  matcher of commit 2ae6f66 holds the matches a cycle ahead of the quarter steps, and the release
  run drew this register.

* gap_sample4_dqs3 repeats gap_threshold_dqs with lane 3 as DQS and the edge that ends the
  preamble's high UIs on sample 4 + 1/2, 88 eighths after the edge before it. Read 2 eighths late,
  the gap counts three UIs and no window opens.

Each case fails a Verilator build of the bench with its mutation (and only that case fails of the
23), and passes on the unchanged RTL. A mutants-only run of the lane on the RTL of commit 2ae6f66
with the four cases catches 29 of 30 over all modules and 18 of 20 in control logic (1.3: 30 and 18);
the release run, without preamble_edge_sample5, caught 28 and 18. The one survivor of the
whole draw is the equivalent compare above, which the command's proof did not decide within its
limit, so the lane stays under 1.3's rate of 30 of 30 by that mutant. At the top the release run's draw
caught 27 of 30 and 14 of 20 (1.3: 28 and 13), and a mutants-only run with gap_sample4_dqs3 catches 28
and 14. Its two survivors of the whole draw are lane 2's ring reset synchronizer, first stage held at
0, which changes nothing under the interface's reset rules, and lane 3's high threshold bit 0 in a
subtractor, which changes an output only with a low threshold above the high one. The interface leaves
that setting unspecified, so no case tests it. The release run of commit a850fdd, with every case
and the scan_en bench below, caught 29 of 30 and 18 of 20 in the lane and 28 of 30 and 14 of 20 at
the top, with the same survivors over all modules.

The equivalent compare was also given to the project's equivalence checker twice, as a patch of
``trg_preamble_matcher`` (with ``trg_clock_gate`` read unchanged on both sides) proved against the
unpatched module from a reset with the registers free, 900 s of wall time on two threads each, in a
scratch folder outside the checkout: once with the settings of ``make check-mutant-proof``, and once
with the registers that the reset leaves unset chosen alike in both designs. Both runs ended INCONCLUSIVE (no relation between
the registers found within the budget), so the mutant stays unproved and the lane's rate stays at
29 of 30. Neither run is part of make signoff.

Coverage of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

The release run of commit 812870a covered 283 of the lane's 284 branches (99.6%, 1.3: 99.7%). The
one branch left is the shadow bank's hold in trg_lane_regs (``else`` of ``if (write)``): its clock
gate opens on reset, on a shadow write or on scan_en, and the main bench ties scan_en low, so in
every run the gated clock only ticks when the bank loads. 1.3 missed the same branch; the matcher of
1.4 has fewer branches, so the one miss weighs more.

The bench ``trg_lane_scan_en_tb`` (tests/benches/lane_scan_en_tb.sv) covers it. It holds one lane
idle with the interface's default settings, raises scan_en for 16 core cycles with test_mode low,
and checks that every output keeps its idle value for 100 core cycles before and after the pulse and
that nine shadow settings read back over the ring at their reset values. It runs in the lane's
extra benches, so it also counts for the lane's mutants. On a copy of the RTL whose shadow bank
clears ``THR_MID`` when the gate opens without a write, the bench fails with ``register 00 reads
0000 after the scan_en pulse, its reset value is 0080``; with ``cross_out`` taking scan_en into bit
0 it fails with ``cross_out changed from 0 to 1``. A coverage-only sign-off run of the lane with it
covered 284 of 284 branches. The sign-off command's note says that at a release only the design's
own bench binds (99.3% of the lane's branches), and that figure is unchanged.

Coverage of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

The alignment start does not follow ``TRIG_CFG.lane_en`` (Thimbleberry-TRG interface, section
Alignment). Two cases drive the situations in which lanes would otherwise wait in READY past their
deskew for an apply, a bring-up after a core reset with no lane enabled and a deserializer that
never raises ``rx_valid``. Both run in the extra benches of both levels.

========= ============================================= ===========================================
Run       Drives                                        Checks
========= ============================================= ===========================================
bring_up  every reset at its minimum, all deserializers STATE 0x00F0 and STATUS 0x0001 of every
          low for 12 words after it, lane settings 100  lane 100 cycles after the apply, a trigger
          cycles after ``rx_valid`` rose, ``TRIG_CFG``  on lane 0 at the first counted violation,
          0x2F and the apply 4,000 cycles after it,     its record, ``TRIG_COUNT``
          DQS lane 2 and a runt on lane 0 once armed
dead_lane all lanes enabled, lane 1 low after a common  STATE 0x00D0 before and after the apply,
          restart, ``lane_en`` 0xD applied 500 cycles   STATUS 0x0001 of lanes 0, 2 and 3 and
          later, a runt on lane 2 once armed, then four 0x0000 of lane 1, a trigger on lane 2 and
          restarts in which one lane raises             its record, then in each restart STATE
          ``rx_valid`` six words before the others      with the early lane alone in the run and
                                                        the others in READY
========= ============================================= ===========================================

After its first record, bring_up also holds the common low of ``rx_valid`` at the minimum of
four words after the release of a second reset, and expects the same STATE and STATUS reads and
a trigger.

Both cases fail on a Verilator build of the bench with the align control and top of commit ecc2077
and the rest of the RTL unchanged. bring_up reads STATE as 0x0000 and STATUS as 0x0400 in every
lane and sees no trigger (first error: ``ring command 8 (a0100000) came back as c0100000, expected
c01000f0``). dead_lane reads lanes 0, 2 and 3 in READY (``ring command 11 (a0100000) came back as
c0100d00, expected c01000d0``), and after the apply STATE reads 0x0000 and STATUS 0x0400 in those
lanes. Both pass on the new RTL.

Regenerating every case changed two of the old ones, in their ring returns only. After a core reset
with ``TRIG_CFG`` at 0 and a common restart the lanes now run, so STATE reads 0x00F0 instead of
0x0F00 and STATUS reads 0x0001 instead of 0x0002. That is the STATE and STATUS read at word 1800 of
reset_defaults and the two STATE reads after the core reset that cuts a readout in resets_alone.
Both cases fail on the old RTL at those reads. All 27 cases and the scan_en bench pass on the new
RTL.

A lane that becomes ready while another lane runs must stay in READY. Restart 5 of late_lanes checks
this with three lanes running, and fails when the ``status_run`` term is taken out of the start
condition (STATE 0x00F2 against 0x0870). A condition that ignores one bit of ``status_run`` still
passes late_lanes and late_ready. The last four restarts of dead_lane leave each lane alone in the
run in turn, and fail each of the four one-bit versions. These five mutated designs were built
locally with Verilator and are not part of the sign-off draw.

The model self-test adds five alignment checks. They cover a start with no lane enabled, an enabled
lane that never becomes ready, a lane that becomes ready during a run (with any enables), and a lane
left in READY that fails once the run ends on forced lows. The fifth is an enabled lane that becomes
ready one cycle after the start and fails. Each fails on the model of commit ecc2077.

================================ ================ ================ ================================
Sign-off run on the 1.5 RTL      Mutants, all     Mutants, control Lines and branches
================================ ================ ================ ================================
top, ``--only`` with mutants     28 of 30         14 of 20         99.8% (1,166 of 1,168), 99.1%
                                                                   (430 of 434)
trg_lane, ``--only``, no mutants not run          not run          100% (854), 100% (284)
================================ ================ ================ ================================

The top keeps the figures of release 1.4 and the same eight survivors. The draw placed one mutant
in trg_align_control (the reset value of ``align_start`` inverted), which reset_defaults catches.
The lane's own bench alone still reaches 99.9% of its lines and 99.3% of its branches, and the top's
reaches 99.7% and 98.8%.

Decided points
--------------

* A lane decides no strobe edge while its own word is invalid, and its
  ``BITCNT``, ``BITSIG`` and previous decision keep their values (interface,
  Strobe, UI slots and decisions). A user reads these counts to compare the
  bits one lane received with a known pattern, and bits decided from
  samples that the lane never had would add zeros at a rate set by another
  lane. The frozen RTL gates its UI slots with the lane's own valid, and the
  model decides none. invalid_words reads both counts of a lane held out by
  an rx reset while the strobe runs, and late_ready reads ``BITCNT`` of a lane
  that stays in READY.

Open points
-----------

* The ring bounds above are estimates. A ring slower than 400 cycles a
  command would show as a mismatch in a read of a live value.
* The model counts words, so a lane may reach READY after the others only by
  a later word. late_ready gives every lane the
  same rx phase, so that a word count equals a cycle count, and the lane
  that comes late comes by whole words. A later rx phase alone, which the
  integration rule allows, is not modelled.

Weaknesses found
----------------

* The crossing finder takes its threshold compares and its differences in
  two stages, so a word that an apply catches between them is processed with
  both settings. Only the apply guard covers it.
* ``design.json`` takes at most twelve runs, so the other seventeen runs stand in the
  extra bench. The sign-off command does not run them in its bench check and
  does not count them at a release, where the catch rates fall back to those
  of the twelve runs (86.7% and 75.0% at the top, 90.0% and 80.0% in the
  lane).
* Two survivors of the top draw (the inverted rx clock and the sample 3
  difference) change the ports only where the interface leaves the outcome
  open. Neither a run nor a proof can remove them, and they count against
  the catch rate in every draw that picks them.
* Run by the simulator in its four-state mode, the bench prints ``BENCH PASS`` and still exits 1:
  while core_clk runs in reset, the enable of the FIFO data register's clock gate is unknown, and
  its assertion, which has no reset term, reports each such edge (``trg_rx_fifo.sv:117``, about 200
  messages in the first 200 ns of the scan_en bench, 467 in reset_defaults). The project's runs
  judge the bench by its ``BENCH PASS`` line, and Verilator, which the sign-off command uses, runs
  in two states and reports none. The assertion is unchanged in 1.4.
* A lane whose deserializer raises ``rx_valid`` more than two core cycles before the others, which
  the integration rules do not allow, takes the run alone, enabled or not, and the other lanes then
  wait in READY without ``align_error`` until the next common restart. With lane 0 not enabled and
  8 words early, STATE reads 0x0E10 and no enabled lane can trigger. The alignment start must not
  follow ``lane_en``, or an apply could find lanes waiting past their deskew, so the remedy is the
  integration rule that holds a faulty lane's ``rx_rst_n`` low. dead_lane runs such a lane six words
  early in each of its last four restarts.
