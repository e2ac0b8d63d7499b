Thimbleberry-TRG design review
==============================

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it, recomputed its budgets and
reported only the faults they could show. The first review gave DR-01 to DR-11, and a second review
of the fixed plan gave R2-1 to R2-5. Thimbleberry-TRG specification contains the fixes below.

Each row names the testbench run or the check that covers it. No run has been executed yet, so
every row is planned, and the result column is filled in once the run or check has passed on the
design.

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
     - planned
     -
   * - DR-02
     - A strobe 100 ppm fast at 8000 MT/s puts nine edges in one word (first at 0+1/8, ninth at
       15+7/8) every 1,250 cycles, and jitter near a boundary does it at 0 ppm. With eight slots a
       UI was dropped and the next decision applied the tap for the wrong bit.
     - serious
     - Nine UI slots in the strobe timer, UI sampler, DFE and mask UI mapping, a four-level prefix
       outside the decision loop, and a sticky edge_overflow for a tenth edge.
     - strobe_drift
     - planned
     -
   * - DR-03
     - Mask results of the DQS lane skipped the broadcast, UI sampler and DFE and reached the top 7
       cycles before the burst window. A DQS violation inside a burst never triggered, and a DQS
       glitch 7 cycles before a burst triggered with the wrong lane.
     - serious
     - Each lane takes its edges from strobe_in, the DQS lane its own returned word, and runs
       all units. All lanes then have one pipeline depth. The DQS lane is programmed with a tap
       of 0.
     - lane_violations
     - planned
     -
   * - DR-04
     - With mid 128 and hi 144, samples 60 and 136 (samples 14 and 15) and 200 (sample 0 of the next
       word) cross mid at 14.9 but flip the hysteresis in the next word. A flag at the flip
       interpolated out of range and the edge came up to 1.1 samples late (0.33 UI at 4800 MT/s).
     - serious
     - The flag goes on the interval of the last mid crossing before the flip, with one word of
       look-ahead inside the finder's three stages.
     - slow_edges
     - planned
     -
   * - DR-05
     - Each node applied its settings as the command passed it, so lanes changed up to three hops
       (over 30 core cycles) apart, and the DQS select and the lane roles changed at different
       times. DQ lanes took data crossings as strobe edges and triggered.
     - serious
     - One apply, synchronized once in the top and sent as config_apply at equal depth to all
       nodes. The top's strobe select is the only role state. Events are ignored for 32 cycles
       after an apply.
     - role_change
     - planned
     -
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
     - planned
     -
   * - DR-07
     - A re-arm right after a readout (3,072 cycles at least) let a violation 20 cycles later
       trigger with 236 of the 256 history entries left from the previous record.
     - serious
     - The qualifier counts events only after 256 history writes since the arm.
     - rearm_stalls
     - planned
     -
   * - DR-08
     - Role-gated units never saw their synchronous reset because their clock gate closed at the
       first reset edge. Burst outputs stayed unknown in a four-state simulation, and a lane made
       DQS later could start with a window open.
     - serious
     - No role gating, each clock gate open while its domain is in reset, and a unit enabled
       later starts from its reset state.
     - reset_defaults, the four-state simulation
     - planned
     -
   * - DR-09
     - With one buffer (27 ps) from receive pin to capture flop, data arrives at SS at
       120 + 0.95 x 27 = 146 ps and the clock at 1.05 x 150 + 10 + hold = 173 ps. Hold fails by
       27 ps on each bit, and by 237 ps at the 350 ps insertion limit.
     - serious
     - The same delay cell on each rx data and valid bit, sized for positive hold at SS and FF,
       and rx_clk insertion kept near 150 ps. The receive pins are exempt from the one-buffer rule.
     - the per-lane receive table from flat timing
     - planned
     -
   * - DR-10
     - About 103 mW, 48 mW of it in SRAMs, on about 0.054 mm2 is 1.9 W/mm2. Scaled estimates gave
       3.2% for point feeds at a 50 um bump pitch and 1.5% for feeds over the pad footprint, above
       the top's former share of 1.4%. The grid had no strap over the SRAMs' M4 supply pins.
     - serious
     - The drop is shared as 1.6% for the top and 0.4% for a lane, feed points are spread over
       each bump pad, and M5 and M6 straps run over the SRAM row.
     - ``signoff run --only power,ir`` on trg_lane and trg_top
     - planned
     -
   * - DR-11
     - Top utilization counted rows that hold no cells. Rows under 14 um beside a macro get no
       taps, so about 3,100 um2 of pin channels and margins counted as placeable, and the real
       bands came to 74 to 164% for about 2,400 um2 of cells.
     - serious
     - Utilization is measured over the tapped rows of the top itself. A channel that holds cells
       is at least 14 um wide or gets taps by script, and the SRAM pin channels hold wires only.
     - the utilization script and ``signoff run --early`` on the placed top
     - planned
     -
   * - R2-1
     - After a core reset, or a restart of one lane, while the deserializers keep rx_valid high,
       the restarted lane took its first valid word as the start and ran one or more words apart
       from the others without any error.
     - serious
     - A lane aligns only after a low on its rx_valid pin followed by a valid word, and forced lows
       written during an rx reset are ignored. The integration rule makes all deserializers drop
       and raise rx_valid together after any restart.
     - resets_alone
     - planned
     -
   * - R2-2
     - When rx_clk and core_clk edges nearly coincide, the synchronized write pointer can show an
       update one cycle late. The reader, one entry behind the writer, saw an empty FIFO for that
       cycle and declared an underflow that ended a healthy run.
     - serious
     - The reader reads through a single cycle of late pointer update, since the word was written
       well before. Only two such cycles in a row count as underflow.
     - rx_phases
     - planned
     -
   * - R2-3
     - A write to lane 3 followed by an apply. Lane 3 forwarded the write before its core side had
       taken it, so the apply behind it could come round and send config_apply while the write was
       still crossing into the shadow register. Lane 3 kept the old value and the rest took the new.
     - serious
     - A node forwards a write only after its core side has taken it into the shadow register,
       the apply goes round all lanes before config_apply is sent, and the host keeps one command
       in flight.
     - ring_order
     - planned
     -
   * - R2-4
     - The burst window was one bit per lane and cycle. A violation in the same word as a burst's
       first or last edge, but outside the burst, counted as inside it and triggered.
     - serious
     - burst_window and mask_hit carry one bit per sample, and an event needs both bits on the
       same sample.
     - lane_violations
     - planned
     -
   * - R2-5
     - A strobe that idles between mid and hi crosses mid long before the preamble's first rising
       flip. With no mid crossing in the flip's word or the word before, the flag had nowhere to
       go, the first edge was lost and the preamble never matched.
     - serious
     - The flag falls back to the interval before the flip, with the fraction taken against the
       threshold that flipped.
     - slow_edges
     - planned
     -
