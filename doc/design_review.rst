Thimbleberry-TRG design review
==============================

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it, recomputed its budgets and
reported only the faults they could show. The first review gave DR-01 to DR-11, and a second review
of the fixed plan gave R2-1 to R2-5. Thimbleberry-TRG specification contains the fixes below.

Each row names the testbench run or the check that covers it. The status is that of commit
166e32c, where all twelve runs pass on both levels under ``signoff run --only lock,design,bench``.
A row whose check has not run yet stays planned, and a row whose check ran only in part says what
ran.

The workload run gives 16 samples per cycle, 8 UIs per cycle and a trigger latency of 23 cycles.
The runs catch 26 of 30 mutants over all modules and 15 of 20 in the control logic (commit 1aed662),
and reach 99.75% of the RTL lines and 98.65% of its branches.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 14 7 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
     - Result
   * - DR-01
     - The reader waited for two held entries, which left a word only (1 - phase) ns before its
       overwrite (rx edge at 0, core edge at 0.9 ns). Each lane also started on its own rx phase,
       so the DQS lane and a DQ lane could be one word apart. At 4800 MT/s each strobe edge was then
       0.8 UI off and each qualified burst triggered.
     - serious
     - The reader starts when the synchronized pointer shows one entry, and a word stays 2 to 3
       cycles at any phase. A deskew of 0 to 2 words holds each lane's first valid word until the
       common align_start. All deserializers raise rx_valid on the same ADC instant.
     - rx_phases, rate_4800
     - passed
     - rx_phases and rate_4800 pass, with no underflow and every decided bit matching
   * - DR-02
     - A strobe 100 ppm fast at 8000 MT/s puts nine edges in one word (first at 0+1/8, ninth at
       15+7/8) every 1,250 cycles, and jitter near a boundary does it at 0 ppm. With eight slots a
       UI was dropped and the next decision applied the tap for the wrong bit.
     - serious
     - Nine UI slots in the strobe timer, UI sampler, DFE and mask UI mapping, a four-level prefix
       outside the decision loop, and a sticky edge_overflow for a tenth edge.
     - strobe_drift
     - passed
     - strobe_drift passes with 61 words of nine edges and no edge_overflow
   * - DR-03
     - Mask results of the DQS lane skipped the broadcast, UI sampler and DFE and reached the top 7
       cycles before the burst window. A DQS violation inside a burst never triggered, and a DQS
       glitch 7 cycles before a burst triggered with the wrong lane.
     - serious
     - Each lane takes its edges from strobe_in, the DQS lane its own returned word, and runs
       all units. All lanes then have one pipeline depth. The DQS lane is programmed with a tap
       of 0.
     - lane_violations
     - passed
     - lane_violations passes, with triggers on lanes 0 and 2
   * - DR-04
     - With mid 128 and hi 144, samples 60 and 136 (samples 14 and 15) and 200 (sample 0 of the next
       word) cross mid at 14.9 but flip the hysteresis in the next word. A flag at the flip
       interpolated out of range and the edge came up to 1.1 samples late (0.33 UI at 4800 MT/s).
     - serious
     - The flag goes on the interval of the last mid crossing before the flip, with one word of
       look-ahead inside the finder's three stages.
     - slow_edges
     - passed
     - slow_edges passes, with every flag and fraction of the record matching
   * - DR-05
     - Each node applied its settings as the command passed it, so lanes changed up to three hops
       (over 30 core cycles) apart, and the DQS select and the lane roles changed at different
       times. DQ lanes took data crossings as strobe edges and triggered.
     - serious
     - One apply, synchronized once in the top and sent as config_apply at equal depth to all
       nodes. The top's strobe select is the only role state. Events are ignored for 32 cycles
       after an apply.
     - role_change
     - passed
     - role_change passes. The run found a false trigger from a stale burst window, listed below as
       RUN-1
   * - DR-06
     - An rx reset in mid-traffic made the Gray write pointer jump two bits while the reader
       replayed four stale entries with valid 1, and left an arbitrary spacing after release. A
       ring reset alone, with a toggle handshake caught at request and acknowledge both 1, made the
       core apply reset values in mid-traffic.
     - serious
     - An rx reset leaves the FIFO pointers alone and its words carry valid 0. A stopped rx_clk
       shows as underflow and ends the run. Each register access uses a four-phase handshake, and a
       ring reset alone applies nothing.
     - resets_alone, resets_min
     - passed
     - resets_alone and resets_min pass
   * - DR-07
     - A re-arm right after a readout (3,072 cycles at least) let a violation 20 cycles later
       trigger with 236 of the 256 history entries left from the previous record.
     - serious
     - The qualifier counts events only after 256 history writes since the arm.
     - rearm_stalls
     - passed
     - rearm_stalls passes with both records and TRIG_COUNT
   * - DR-08
     - Role-gated units never saw their synchronous reset because their clock gate closed at the
       first reset edge. Burst outputs stayed unknown in a four-state simulation, and a lane made
       DQS later could start with a window open.
     - serious
     - No role gating, each clock gate open while its domain is in reset, and a unit enabled
       later starts from its reset state.
     - reset_defaults, the four-state simulation
     - passed
     - reset_defaults passes, and the four-state simulation shows 10 of 10 outputs known after reset
       (``make checks``, commit c71ebbe)
   * - DR-09
     - With one buffer (27 ps) from receive pin to capture flop, data arrives at SS at
       120 + 0.95 x 27 = 146 ps and the clock at 1.05 x 150 + 10 + hold = 173 ps. Hold fails by
       27 ps on each bit, and by 237 ps at the 350 ps insertion limit.
     - serious
     - The same delay cell on each rx data and valid bit, sized for positive hold at SS and FF,
       and rx_clk insertion kept near 150 ps. The receive pins are exempt from the one-buffer rule.
     - the per-lane receive table from flat timing
     - passed
     - An HB4xp67 on each of the 129 bits. In every lane at SS, capture hold +31.1 ps, setup
       +468.2 ps, rx_clk insertion 157.1 ps, skew 17.1 ps, data spread 39.8 ps of 40
       (``make checks``, commit c71ebbe)
   * - DR-10
     - About 103 mW, 48 mW of it in SRAMs, on about 0.054 mm2 is 1.9 W/mm2. Scaled estimates gave
       3.2% for point feeds at a 50 um bump pitch and 1.5% for feeds over the pad footprint, above
       the top's former share of 1.4%. The grid had no strap over the SRAMs' M4 supply pins.
     - serious
     - The drop is shared as 1.6% for the top and 0.4% for a lane, feed points are spread over
       each bump pad, and M5 and M6 straps run over the SRAM row.
     - ``signoff run --only power,ir`` on trg_lane and trg_top
     - passed
     - Whole sign-off on the flow of commit a9003a7: lane 0.27%, top 1.49% with each SRAM at 4 mW
       and three feed points per strap under each pad. The top first read 2.55% and took a denser
       M8 and M9 mesh
   * - DR-11
     - Top utilization counted rows that hold no cells. Rows under 14 um beside a macro get no
       taps, so about 3,100 um2 of pin channels and margins counted as placeable, and the real
       bands came to 74 to 164% for about 2,400 um2 of cells.
     - serious
     - Utilization is measured over the tapped rows of the top itself. A channel that holds cells
       is at least 14 um wide or gets taps by script, and the SRAM pin channels hold wires only.
     - the utilization script and ``signoff run --early`` on the placed top
     - passed
     - 50.4% of 2,171 um2 of tapped rows planned, 53.5% placed and 73.1% routed (limit 75%), and
       the early sign-off passes taps on the placed top in CI
   * - R2-1
     - After a core reset, or a restart of one lane, while the deserializers keep rx_valid high,
       the restarted lane took its first valid word as the start and ran one or more words apart
       from the others without any error.
     - serious
     - A lane aligns only after a low on its rx_valid pin followed by a valid word, and forced lows
       written during an rx reset are ignored. The integration rule makes all deserializers drop
       and raise rx_valid together after any restart.
     - resets_alone
     - passed
     - resets_alone passes
   * - R2-2
     - When rx_clk and core_clk edges nearly coincide, the synchronized write pointer can show an
       update one cycle late. The reader, one entry behind the writer, saw an empty FIFO for that
       cycle and declared an underflow that ended a healthy run.
     - serious
     - The reader reads through a single cycle of late pointer update, since the word was written
       well before. An underflow is counted only when in the next cycle the synchronized pointer
       still does not cover the word that was read through.
     - rx_phases
     - passed
     - rx_phases passes with no underflow
   * - R2-3
     - A write to lane 3 followed by an apply. Lane 3 forwarded the write before its core side had
       taken it, so the apply behind it could come round and send config_apply while the write was
       still crossing into the shadow register. Lane 3 kept the old value and the rest took the new.
     - serious
     - A node forwards a write only after its core side has taken it into the shadow register,
       the apply goes round all lanes before config_apply is sent, and the host keeps one command
       in flight.
     - ring_order
     - passed
     - ring_order passes
   * - R2-4
     - The burst window was one bit per lane and cycle. A violation in the same word as a burst's
       first or last edge, but outside the burst, counted as inside it and triggered.
     - serious
     - burst_window and mask_hit carry one bit per sample, and an event needs both bits on the
       same sample.
     - lane_violations
     - passed
     - lane_violations passes
   * - R2-5
     - A strobe that idles between mid and hi crosses mid long before the preamble's first rising
       flip. With no mid crossing in the flip's word or the word before, the flag had nowhere to
       go, the first edge was lost and the preamble never matched.
     - serious
     - The flag falls back to the interval before the flip, with the fraction taken against the
       threshold that flipped.
     - slow_edges
     - passed
     - slow_edges passes
   * - R3-1
     - The receive data spread was 39.8 ps at SS against 40 ps, and nothing in the flow held it.
       Hold repair on the global routes had put a buffer behind the delay cell of 20 of the 129
       bits, which took 35 ps more than the others, so any rebuild could pass the limit.
     - serious
     - The flow fixes each delay cell and capture flop over its pin before placement, keeps the
       nets between them from buffering and the flops from resizing, gives the capture flops
       leaf buffers of their own, and stops any layout stage whose band is broken or whose
       spread passes 32 ps.
     - flat timing (``make check-flat-timing``), the band check of every layout stage and
       ``make check-band-fault``
     - passed
     - spread 3.4 ps at SS in every lane, rx_clk skew 3.2 ps and insertion 151.9 ps
       (runs/rx_capture_band.rst)
   * - R3-2
     - The routed top held 3,578 HB delay cells, 30% of its cells, 2,597 of them on paths from the
       lanes. The lane registers saw core_clk up to 94 ps (SS) before the top registers that take
       their outputs, and the hold repair padded ends that already met its margin.
     - serious
     - The AO22 test clock mux (R3-4) takes the top's registers off the late arc, hold repair at
       the top takes only the ends that miss a 12 ps margin, and a recovery stage on the routed
       top takes out the hold cells that the extracted wires no longer need.
     - ``make hold-report``, sign-off slack and clocks of the top, flat timing
     - passed
     - 1,436 HB cells with setup +87.3 ps and hold +11.3 ps in the trial of runs/top_hold.rst;
       the closing run is in the README
   * - R3-3
     - Each scan chain held the flops of one clock domain. The lane's chains held 656, 3,761, 3,762
       and 57 flops, so a load took 3,762 shift cycles against a mean of 2,059, and the top's own
       chains held 646, 646, 646 and 115.
     - minor
     - The chains of each level are cut to equal length, with core_clk flops ahead of the smaller
       domains and a DLLx1 lockup latch on the tree of the flop before it wherever a chain changes
       domain. The placed check fails a chain more than 10% from its level's mean.
     - scan_balance run, placed check, scan shift check
     - passed
     - lane chains 2,059 each with 2 latches, top chains 513 and 514 with 1 latch, all 20 chains
       shift through the routed netlists
   * - R3-4
     - Synthesis made each test clock mux an OA222 with each clock on two pins. In the lane the
       tree builder put two buffers ahead of the core_clk mux, and the rx_clk high pulse at the
       capture flops came to 441.8 ps at SS.
     - minor
     - trg_clock_mux instantiates an AO22x2 and an INVx1 on test_mode, each clock on one pin. The
       flow fixes each mux at its clock pin before placement and keeps both cells.
     - flat timing, sign-off bench, rtl, slack and clocks of the lane, equivalence of the lane
     - passed
     - high pulse 480.6 ps at SS, lane core_clk insertion 284.9 ps, bench and rtl pass
       (runs/rx_clock_mux.rst)
   * - R3-5
     - The top's drop of 1.49% held only for the assumed bump position. With the bump grid 25 um
       east the top dropped 1.605% on VDD, and 25 um north 1.737% on VSS, both at the SRAM at the
       west end of the SRAM row, fed sideways on M6 and M8 from a bump column 42 um away.
     - serious
     - The M8 and M9 straps run at 6.0 um instead of 7.2 um, which leaves the signal layers and the
       placement as they were. The bump pitch and the four analysed positions are a requirement on
       the chip in Thimbleberry-TRG integration notes, section Power feed.
     - ``make ir-bump-shifts`` with the unmoved grid added
     - passed
     - On the flow of commit 77baf9a: 1.171%, 1.357%, 1.415% and 1.071% at the assumed position,
       25 um east, 25 um north and both, worst rail each. Other offsets are open: at 2 um east and
       14 um north the top drops 1.948%

Review of release 1.1
---------------------

The change of release 1.1 (the top's alignment start waits for lanes that are not enabled, and an
apply cut by a ring reset) was reviewed in one pass by a reviewer who had no part in it and had
only the requirements, the specification and the interface. The reviewer modelled the start rule
for every order in which four lanes can report ready, from 0 to 5 cycles apart, under all 15 lane
enables, and found that no enabled lane is worse off than in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 14 7 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
     - Result
   * - R4-1
     - The interface's reset table said that the core side takes no request while the ring reset
       pin is low, while the new row said that an apply whose request rose takes effect. A ring
       reset at core cycle 206 of an apply, one cycle after the request rose, had two answers.
     - medium
     - The text, which had misstated the design: the hold-off of the ring reset is on the register
       accesses of the ring nodes, and the core side of the apply takes a risen request whatever
       the pin does. A ring reset within one ring cycle of the rise may give either outcome, and
       the host sends the apply again after any ring reset.
     - ``apply_cut``
     - passed
     - no apply after the cut at 145 cycles, a lane 1 trigger after the cut at 245 (release run of
       commit 1e866a0)
   * - R4-2
     - With lanes more than 2 cycles apart and the DQS lane not enabled, the start leaves the DQS
       lane out with ``align_error`` and no lane triggers until the next restart.
     - low
     - None in the design. The integration rules now state that one ADC instant reaches all lanes'
       pins within one rx_clk period, which keeps every lane within the deskew, and that lanes
       further apart can lose a lane that is not enabled, the DQS lane among them.
     - none, outside the integration rules
     - not run
     -
   * - R4-3
     - With lanes more than 2 cycles apart, a lane that will fail anyway ends the wait, and a later
       not-enabled lane is lost that a start one cycle later would have kept.
     - low
     - None, for the reason of R4-2.
     - none, outside the integration rules
     - not run
     -
   * - R4-4
     - The unit size tables give the align control 12 cells and 2 registers, which the 8 new
       registers of 1.1 make stale.
     - low
     - The tables are marked as the figures of release 1.0.
     - ``make unit-sizes``
     - not run on 1.1
     - the specification marks the tables as 1.0 figures
   * - R4-5
     - Latency. A lane that is not enabled and never ready delays the start by 2 cycles. The
       reviewer's worst case from the receive pins to ``trig_pulse`` stays 25 cycles, since the
       wait comes out of the deskew, but every trigger of such a setting reaches it.
     - low
     - The interface says so. A run with such a lane measures it.
     - ``late_lanes``
     - passed
     - 24 cycles in copies of ``late_lanes`` and ``late_ready`` with the latency figure switched on
       (runs/late_lanes.rst)

Review of the 1.1 GHz grade
---------------------------

The plan of the 1.1 GHz grade (Thimbleberry-TRG specification, section 1.1 GHz grade) was reviewed
before the fix by a reviewer who had no part in it and had only the requirements and the
specification. The reviewer worked the partition border, hold after threshold swaps at FF, receive
capture and the elastic FIFO, the SRAM's typical-only timing, the shift mode, the drop and the
latency through at 909 ps, and found these faults. The cases that worked out are listed below the
table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 14 7 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
     - Result
   * - R5-1
     - The plan sized the ECO from setup figures at 1.0 GHz that named no run, and gave no count
       of the ends under the +10 ps aim. From the only flat figure the specification recorded
       with its run (+32.1 ps, commit a9003a7), flat timing at 909 ps would need 69 ps, not 20 to
       30.
     - medium
     - The figures come from the release run of 1.1 (commit 1e866a0). Both levels and the flat
       hierarchy were timed at 909 ps on the unchanged 1.1 databases first, with the count, WNS
       and TNS of each class, before the ECO was written.
     - runs/grade_1g1_start.rst
     - passed
     - 15 lane ends, 2 top ends and 63 flat ends fail, the worst -21.0 ps (top) and -18.7 ps
       (flat), all by cell choice
   * - R5-2
     - Moving the clocks of late registers by 31 ps at SS moves them about 18 ps at FF, and the
       scan hop into such a flop, which only the shift mode times, falls to about -11 ps at FF if
       hold is repaired in func alone.
     - medium
     - The ECO repairs hold in the flow's merged mode, in which scan_en and test_mode are free, so
       the shift hops are repaired with the functional paths. The capture band and the port
       buffers are kept out of the repair.
     - sign-off hold in shift at FF at both levels, flat shift hold at FF, scan shift of the ECO
       netlists
     - passed
     - hold at FF in shift +7.3 ps (lane) and +11.3 ps (top) at both grades, flat +7.4 ps; 4 of 4
       and 20 of 20 chains shift on the 1.2 netlists (release run of 1.2)
   * - R5-3
     - A retiming of the strobe timer changes its 118 registers, so that the routed netlist no
       longer proves equal to the frozen RTL, the chains must be balanced again and the 1.0 GHz
       part changes too.
     - medium
     - None needed: no class fails by logic depth beyond what threshold swaps recover, so the ECO
       keeps to swaps, sizing and buffering and the RTL stays that of 1.1. A retiming would be an
       RTL change under the freeze rule, with both grades signed off again.
     - equivalence of the routed 1.2 netlists with the 1.1 RTL
     - passed
     - both routed 1.2 netlists proved equal (``make speed-checks``, release run of 1.2)
   * - R5-4
     - The drop scales with current. At 4.4 mW per SRAM and the logic at 1.1 times its power, the
       top's drop rises from 1.17% to about 1.29% at the assumed bumps and from 1.42% to about
       1.56% with the bump grid moved by half a pitch, against 1.6%, before the leakage of new
       SLVT cells.
     - medium
     - The drop is analysed at the grade's power (4.4 mW SRAMs, the workload's activity at 909 ps)
       at the assumed bumps and at the four positions of the integration notes.
     - sign-off ir of the 1.1 GHz configuration, ``make ir-bump-shifts GRADE=1g1``
     - passed
     - top 1.28% at the assumed bumps and at most 1.552% (VSS, grid moved north) at the four
       positions, lane 0.25%, at 16.7 and 162.0 mW (release run of 1.2)
   * - R5-5
     - 3% of 909 ps is 27.3 ps, so constraints that take 3% of the period would run 2.7 ps looser
       than the grade's table.
     - low
     - The constraints keep the setup uncertainty at 30 ps at either grade, and only the period
       moves.
     - the grade's constraints as sign-off reads them (sdc)
     - passed
     - sdc passes at 909 ps at both levels with 30 ps of setup uncertainty (release run of 1.2)

Worked through with no fault: the lane's 300 ps share at 909 ps (270 ps after uncertainty, as at
1.0 GHz), the trigger and readout ports (509 and 409 ps inside), receive capture (hold does not
depend on the period, setup about 377 ps), the elastic FIFO and deskew (a word stays 1,818 to 2,727
ps and is overwritten at 3,636 ps), the SRAM's typical-only timing (about 729 ps left after a read,
est.), the shift mode (nothing in it depends on the core period), the latency (counted in cycles,
26 x 0.909 = 23.6 ns), the SLVT cap (14,278 cells in the lane) and the skew limits. Synchronizer
MTBF at 1.1 GHz was not worked out, since neither document gives the flops' resolution time.

Review of the clock gating
--------------------------

The clock-gating plan of release 1.3 (Thimbleberry-TRG specification, section Clock gating) and its
RTL change were reviewed by a reviewer who had no part in them and had only the requirements, the
specification and the change. The reviewer worked enable timing at the gates, the gated trees
against the budgets, shift mode, each reset, apply and run start, a lane that is not enabled, the
elastic FIFO, the reads of gated registers and the enable mutants, and found these faults. The
cases that worked out are listed below the table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 14 7 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
     - Result
   * - R6-1
     - With rd_data and the alignment delay loading only valid words, idle cycles would carry
       copies of the last valid word to sample_out and cross_out, which the history stores in
       every cycle, where 1.2 carried the received idle words.
     - high
     - None needed. The alignment forces word_data to zero on every invalid word, in 1.2 as in
       1.3 (``word_valid ? selected_data : '0``), so the lane shows zeros in idle cycles in both,
       and the gated data registers are read only through that selection. The change did not
       show that part of the alignment.
     - ``make check-gating-trace``
     - passed
     - every port of the top and the four lanes equal to 1.2 in every cycle of the 12 bench
       cases (312,892 cycles at each scope)
   * - R6-2
     - The last word of a run reads the next word's first sample (crossing finder interval 15,
       UI sampler window), which 1.3 would replace by a copy of the last word.
     - high
     - None needed, for the same reason: the next word is invalid, so it enters the crossing
       finder and the delay line as zero in both releases, and data_delay holds exactly the
       values of 1.2.
     - ``make check-gating-trace``
     - passed
     - as R6-1
   * - R6-3
     - The matcher's valid and start bits are gated with its stage data, against the plan's
       text, so an apply while the lane is idle marks no word, and one in a run's tail can leave
       its start bit in a middle stage until the next run.
     - medium
     - The specification now says that the matcher's flags travel with its data, and why no port
       sees it: the next run's start clears the history and window state before its first word
       reaches stage 10, and burst_window is masked by valid_delay[13] until then. No RTL change.
     - ``make check-gating-trace`` (role_change and the reset cases apply while lanes are idle)
     - passed
     - as R6-1
   * - R6-4
     - The hysteresis copy ``s2_h_end`` is gated, and the plan did not give the hysteresis state
       at a run start.
     - medium
     - The state after the last sample (``h_state``) keeps the free clock, ``s2_h_end`` is a
       stage copy read only behind ``next_in_run``, and a run starts with the state at 0
       (``h_in = s1_start ? 0 : h_state``), as in 1.2. The specification now says so.
     - ``make check-gating-trace``
     - passed
     - as R6-1
   * - R6-5
     - One ICGx1 in front of 2,117 matcher flops may add about 80 ps against the free sinks and
       break the 100 ps hierarchy skew, and the gated FIFO entries move the mean rx_clk arrival
       away from the capture band.
     - medium
     - The tree builder balances the branches behind the gates against the free ones. The FIFO
       entries failed as predicted: the trial sign-off of commit 340c852 put the capture band
       72 ps from the mean rx_clk arrival at SS against 5% of the period, so the entries keep the
       free clock in the release.
     - flat timing core_clk skew and insertion per lane and over the hierarchy, capture table,
       sign-off clocks
     - passed after the fix
     - flat timing at SS: core_clk skew 35.4 ps in each lane and 80.0 ps over the hierarchy,
       insertion 315.4 ps and 446.3 ps; capture skew 4.6 ps and spread 3.1 ps; sign-off clocks
       passes at both grades (release trial of commit be709c3)
   * - R6-6
     - A mutant that holds a gate open clocks its registers as 1.2 did and shows at no port, so
       the bench cannot catch it.
     - medium
     - A checker bound to each lane in the project's trace check fails any gate edge that its
       registers do not need, and the RTL asserts the same rule at the datapath, FIFO data,
       alignment and settings gates from signals apart from each enable, which the sign-off bench
       runs. Both fail the gates held open. The sign-off command draws its mutants from the RTL
       without its assertions, so its figures still count such a mutant as a survivor. The
       valid_delay[13] term stays as one cycle of margin.
     - ``make check-gate-open-fault``, sign-off mutants
     - passed
     - both fail the gates held open; sign-off's mutants still count such mutants (lane 18 of 20
       control, top 12 of 20, open in signoff/pending)
   * - R6-7
     - The power figures did not agree: 5 mW is a third of 15 mW but the power section said 11
       mW per lane, the open share ignored each run's tail, and the ungated count did not add up.
     - low
     - The specification gives the register counts (7,529, of which 5,815 behind the new gates,
       954 behind the settings gates and 760 free), the share for short runs, and the measured
       lane power.
     - sign-off power at both grades
     - passed
     - lane 11.29 mW at 1.0 GHz and 12.06 mW at 1.1 GHz, 26% and 28% under 1.2 (release trial of
       commit be709c3)

Worked through with no fault: enable setup at SS in both modes and both grades (the enables come
from leaf registers with a few gates of logic, about +490 ps at 909 ps, est.), enable hold at FF
(every gate stands ahead of its own leaves, about +50 ps at the tightest, est.), the window of
datapath_busy against the deepest gated stage (one cycle to spare), shift and capture with scan_en
opening every gate, each reset alone, the elastic FIFO at both grades, run start and settings that
change between runs, the SRAMs and the top.

Review of the area plan
-----------------------

The area plan of release 1.4 (runs/area_1_3.rst), its RTL change (commit 0c123f6) and its outlines
(commit 98ba006) were reviewed by a reviewer who had no part in them and had the requirements, the
specification and the plan. The reviewer worked each restructured unit at its limits, the new paths
at SS at both grades, the pins on the narrower edges, the top at its new width, the drop and power of
the smaller dies, the scan chains and the new mutant draw, with comparison benches of the 1.3 and
1.4 matchers and mask testers on one stimulus, and found these faults.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 14 7 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
     - Result
   * - R7-1
     - The merged matcher stages read the gap limits one cycle, PREAMBLE two and BURST up to three
       cycles earlier than 1.3 for the same word. An apply that changes them while the DQS lane
       streams moves burst_window at the lane port (47 cycles in 4,000 with PREAMBLE changing).
       The top's trigger port stays inside the apply guard. No bench case changes these settings in
       mid-traffic, so the release trace did not see it.
     - medium
     - The word is held two cycles ahead of the gap stage and the matches one cycle ahead of the
       quarter steps, with one-cycle copies of the UI length and of BURST for the first two steps
       of a quarter, so that every setting is read in its 1.3 cycle (commit 2ae6f66, 180
       registers).
     - ``make check-matcher-compare`` (the reviewer's benches, committed), ``make
       check-release-trace``
     - passed
     - 14 runs equal to 1.3 in every cycle, with resets and setting changes at applies; the fault
       target finds 84 cycles on the matcher of 0c123f6; 23 bench cases equal at every port
   * - R7-2
     - At the derived lane height the last M6 VDD strap lay above the M5 strap ends, and its 47 via
       landings were cut off, so sign-off's grid check failed and the VDD drop was not measured.
     - high
     - An M6 strap stands only where its vias land on the M5 straps (commit de7f80a).
     - sign-off grid and ir of the lane
     - passed
     - release run of commit 6fe815f
   * - R7-3
     - The new RTL was weakly tested in the tester's settings copy, the distance carried across
       words, the bounds of rectangle 3 and gaps across a word boundary near a UI threshold. Three
       lane mutants of the whole draw and one in control logic survived, and by the design's own
       bench alone the lane caught 25 of 30.
     - high
     - Cases mask_rect3_time_edge, carried_distance and gap_threshold_dqs in both extra benches
       (commit 5b47fc7). The compose mutant is equivalent. The command counts the design's own bench
       alone only at a release bar, which the project's sign-off runs do not use.
     - sign-off mutants of the lane
     - passed
     - release run of commit 6fe815f
   * - R7-4
     - The derived outline moves by a site for about 3.4 um2 of cells, and the die area goals and
       the assumed bumps are fixed figures, so any later RTL change breaks them.
     - medium
     - The goals and bump sources are written in the same commit as the last RTL change, from a
       build of it (commit 6fe815f). A later RTL change fails the die area goal and the bump check,
       which is the reminder to derive them again. We keep the outline derived, because a frozen
       size would hide that the outline no longer follows its cells.
     - sign-off goals, ``make check-bump-sources``
     - passed
     - release run of commit 6fe815f

Worked and found sound: the matcher apart from R7-1 over 2.1 million random cycles with run starts,
resets, fully masked preambles, 1 to 4 tCK preambles and windows open across words and runs; the
latency of 10 cycles through the matcher; the mask tester over 900,000 cycles with every rectangle,
none and random sets; four scan chains of 1,569 to 1,570 flops; the restructured paths at SS
(+38.2 to +74.5 ps at 909 ps, the DFE loop +136.5 ps) and the lane's worst path at +29.7 ps; the
307 north pins in 1.2 order at least two tracks apart and the 131 south pins 0.432 or 0.480 um apart,
with capture skew 18.7 ps, insertion 146.9 ps and spread 4.3 ps; the top's channels of 6.534 um, its
SRAM row and its rows at 51.0%; the drop (top at most 1.33%, lane VSS 0.25%) and lane power (9.72 and
10.40 mW against 11.29 and 12.06 mW). These figures are of the trial build of commit 98ba006, before
the fixes above. The reviewer did not check core_clk skew over the hierarchy, the capture table of the
four placed lanes and the lane's VDD drop, which the release run measures.

Review of the alignment start
-----------------------------

The alignment start of release 1.5 (RUN-7 below, Thimbleberry-TRG interface, section Alignment) was
reviewed by a reviewer who had no part in it and had only the requirements, the specification and
the interface. The reviewer worked lanes late by one to five cycles, a deserializer that never
raises rx_valid, a lane that restarts alone, common restarts, rx resets of every lane, ring and
core resets alone and together, applies that change lane_en or dqs_lane, and the latency, and
found no cycle in which the start rule itself fails. The faults were in what surrounds it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 14 7 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
     - Result
   * - R8-1
     - The integration rules gave no low of rx_valid after a core reset. A deserializer that raises
       rx_valid two rx edges after core_rst_n rises can have its first high word written first,
       before the write side leaves its reset, so the lane sees no pin low and stays in WAIT_LOW.
     - moderate
     - Integration rule: after a core reset, as after an rx reset, the common low holds at least
       four words after the last release.
     - ``bring_up``
     - passed
     - passes in the release run of commit 56f23c1, with the low of four words after the release
   * - R8-2
     - Since lane_en no longer takes part in the start, the host had no documented way to keep a
       faulty deserializer out of the run. One whose rx_valid toggles starts runs of its own, and
       the good lanes then fail with align_error.
     - moderate
     - Integration rules: holding a lane's rx_rst_n low keeps it in WAIT_LOW and out of every
       start, and the host has every deserializer restart together when STATE shows a lane ready
       and not running or a lane sets underflow.
     - documents only
     - done
     - no run
   * - R8-3
     - The specification's unit table put align_ready and status_run in the lane input register of
       word k + 15. Built so, status_run would fall 9 cycles after the lanes are ready, and every
       lane would fail its window.
     - moderate
     - The table says that both follow the alignment state through one register at the lane port,
       and that the align control takes them straight from the lane ports, as the RTL does.
     - documents only
     - done
     - no run
   * - R8-4
     - No run started at the deskew limit, where every running lane holds 2 words and the latency
       to trig_pulse is longest.
     - minor
     - ``dead_lane`` starts lanes 0, 2 and 3 at the deskew limit with lane 1 silent and triggers.
     - ``dead_lane``
     - passed
     - passes in the release run of commit 56f23c1; its latency is not printed (test plan, Left unchecked)
   * - R8-5
     - Ambiguous text: the cycle at the lane ports in which a start is taken, a start in the cycle
       of an invalid word, a second pulse two cycles after the first, and "after the release" with
       staggered rx resets.
     - minor
     - Interface, sections Alignment, Where requests meet and Integration rules, state each.
     - documents only
     - done
     - no run

Worked and found sound: lanes late by 1 or 2 cycles join; late by 3 or 4 they set align_error; late
by 5 or more they wait in READY and never join out of step; a silent deserializer leaves the others
at most 2 words of deskew; a lone pin low followed by a common restart; a lone rx reset under the
common low; all lanes restarting from RUN; ring reset alone and with core reset; applies that change
lane_en or dqs_lane; the record and trigger of lanes in one run. A rx clock that stops and restarts
with a new phase was left as the interface states it (the reader waits again for one visible entry).

Findings of the runs
--------------------

The runs and checks found these faults after the reviews. Each is fixed in the design
and covered by the run that found it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 14 7 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
     - Result
   * - RUN-1
     - A DQ lane matched the preamble on random data and held its burst window open across an apply
       that made another lane DQS. The lanes sit at mid during the new DQS lane's first preamble, so
       lane 0 hit rectangle 0 inside the stale window and the design triggered on word 3700.
     - serious
     - config_apply restarts the preamble matcher of every lane as a run start does (commit
       1aed662). A burst that the restart cuts short lies inside the 32-cycle apply guard.
     - role_change
     - passed
     - role_change passes with no trigger at the change
   * - RUN-2
     - The mask slice selected its decision with a count that could pass the end of the decision
       history. Simulation gives x there and a netlist any value, so the equivalence check of the
       lane found no answer.
     - minor
     - The history is padded to the full range of the count (commit 1aed662).
     - equivalence of the placed lane
     - passed
     - the synthesis and placed netlists of the lane are equal to the RTL
   * - RUN-3
     - From a random start with every reset at its own minimum, the core side of a ring node left
       its reset before the ring side had cleared its request and write flag, and wrote random held
       data to a random held address. In seed 25 ``TRIG_CFG`` read 0x001b against 0x0000.
     - serious
     - The core side of the node takes no request while the ring reset pin, synchronized to
       core_clk by a reset synchronizer of its own, is low.
     - make check-random-start
     - passed
     - 3 of 48 seeds failed at commit 21cf25c, none after the fix
   * - RUN-4
     - A lane that was not enabled and read its valid word 0 one or two cycles after the last enabled
       lane was in READY with too few words when align_start came, set ``align_error`` and
       recorded zeros until the next restart. In ``late_lanes`` on the 1.0 RTL the first STATE read
       returned c0100072 against c01000f0.
     - serious
     - The top's align control waits for lanes that are not enabled while the deskew can hold the
       earliest lane (release 1.1, eco/align_start.patch, made as an ECO on the routed top).
     - ``late_lanes``, ``make eco-bench-fault``
     - passed
     - fails on the 1.0 RTL, passes on 1.1 in the release run of commit 1e866a0
   * - RUN-5
     - In the top's layout of commit 812870a the stitch by place left the first stage of
       ``u_ring_master.u_request_sync`` last in the core_clk piece of chain 19, so it fed the lockup
       latch as well as its second stage. Sign-off's crossings check failed the top at both grades.
     - serious
     - A piece of a chain that another domain follows ends on the nearest flop that is not a first
       stage (commit dc2aa12, specification section Lockup latches).
     - sign-off crossings of the top
     - passed
     - fails in the release run of commit 812870a, passes in that of a850fdd
   * - RUN-6
     - The lane's shadow bank holds its settings when its gate opens on scan_en without a write, and
       no bench raised scan_en, so that branch and any fault in it went untested (283 of 284
       branches).
     - minor
     - The bench trg_lane_scan_en_tb raises scan_en on an idle lane and reads the settings back
       (commit a850fdd).
     - sign-off coverage and mutants of the lane
     - passed
     - 284 of 284 branches in the release run of commit a850fdd; fails on a shadow bank that
       clears on the gate
   * - RUN-7
     - After a core reset ``TRIG_CFG`` is 0, so no lane was enabled and the align control sent no
       start while the lanes passed their deskew in READY. The host's apply that enabled them
       brought the start thousands of cycles later, every lane set ``align_error``, and no trigger
       came until the deserializers restarted again. An apply that took a dead lane out of
       ``lane_en`` did the same to the lanes that waited for it.
     - serious
     - The align control starts every lane in READY while no lane runs, once all four are ready or
       one has been ready for three cycles, and ``lane_en`` takes no part (release 1.5, commit
       42dd910). Review R8-1 to R8-5.
     - ``bring_up``, ``dead_lane``, the four-state run
     - passed
     - both cases fail on the RTL of commit ecc2077 and pass on 1.5 (release run of commit 56f23c1)
