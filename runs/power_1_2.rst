Power of release 1.2 by group, with the SRAM model corrected
============================================================

We split the power of release 1.2 at both grades into flops by unit, clock tree, logic, port
buffers, macros and leakage by threshold flavour, and found the SRAM model of the top's power
check counting each SRAM at 6.83 mW (7.50 mW at 1.1 GHz) instead of the specification's 4 mW
(4.4 mW at 1.1 GHz, Thimbleberry-TRG specification, section Power grid and IR drop). With the model corrected, the top reads 114.0 mW at 1.0 GHz and 124.9 mW at 1.1 GHz,
and the drop at the assumed bumps falls from 1.17% to 0.72% (1.28% to 0.79% at 1.1 GHz).

All figures come from the outputs of the release run of commit 627b8a3
(runs/release_1_2.rst): the power check's per-instance report, the workload activity of the same
run and the final netlists of build/speed. Power is at TT on the workload, as in sign-off.

Where the lane's power goes
---------------------------

``scripts/reports/power_breakdown.py`` on the lane's ``power/instances.tsv``,
``activity/activity.tcl`` and ``speed/trg_lane/6_final.v`` of each grade's release run. A flop
counts with its unit, the first level of its hierarchical name (``u_*``), and flops outside every
unit count with the lane itself. Logic has no hierarchy in its name, so each cell counts with the
unit of the nearest flop it feeds, or failing that the nearest flop that feeds it. Clock buffers,
clock muxes and ICGs form the clock tree. Port buffers are the flow's ``port_buffer_*`` and
``scan_out_buffer_*`` cells and the delay cells behind the receive pins (``rx_delay_*``).

==========================  =====  ==========  ==========  ==================
Group                       Cells  1.0 GHz mW  1.1 GHz mW  Share at 1.0 GHz %
==========================  =====  ==========  ==========  ==================
flops, trg_lane itself      1341   2.008       2.194       13.2
flops, u_align              267    0.378       0.414       2.5
flops, u_capture            130    0.187       0.204       1.2
flops, reset synchronisers  10     0.011       0.012       0.1
flops, u_crossing           711    1.061       1.159       7.0
flops, u_dfe                50     0.064       0.070       0.4
flops, u_fifo               798    1.066       1.168       7.0
flops, u_mask_tester        1848   1.784       1.953       11.7
flops, u_preamble           2254   2.944       3.233       19.3
flops, u_regs               536    0.198       0.217       1.3
flops, u_ring_node          104    0.067       0.073       0.4
flops, u_strobe_timer       118    0.175       0.191       1.1
flops, u_ui_sampler         81     0.117       0.128       0.8
clock tree and clock gates  256    3.333       3.666       21.8
logic, all units            32586  1.810       1.912       11.9
port buffers                214    0.010       0.011       0.1
spare cells                 680    0.052       0.057       0.3
total                       41984  15.265      16.662      100.0
==========================  =====  ==========  ==========  ==================

The totals equal the sign-off figures of the lane (15.265 and 16.662 mW). The 8,248 flops take
10.06 mW (66%) and the clock tree 3.33 mW (22%), so 88% of the lane is the clock and what it
reaches. An ungated flop costs 1.2 to 1.5 uW at 1.0 GHz whether or not it loads, because the internal
power of its clock pin dominates. The combinational logic, 32,586 cells, takes only 1.8 mW.

===============  =====  ==========  ==========
Logic of         Cells  1.0 GHz mW  1.1 GHz mW
===============  =====  ==========  ==========
u_fifo           2159   0.442       0.480
u_crossing       4743   0.383       0.401
u_mask_tester    6668   0.275       0.288
u_preamble       11073  0.241       0.252
trg_lane itself  2325   0.220       0.231
u_ui_sampler     1461   0.079       0.083
===============  =====  ==========  ==========

Leakage is the same cells at both grades.

=======  =====  ==========
Flavour  Cells  Leakage uW
=======  =====  ==========
LVT      38997  50.00
RVT      2570   0.28
SLVT     417    8.36
=======  =====  ==========

The 417 SLVT cells (1.0% of the cells) leak 14% of the lane's 58.6 uW. The RVT cells are
mostly the hold buffers and the receive delay cells.

Where the top's power goes
--------------------------

The same script on the top's outputs of the corrected runs below, with each lane at the power of
its own sign-off run (``--macro-report trg_lane=...``) and each SRAM at its Liberty figure plus
the corrected ``macro_mw`` (``--macro-mw fakeram_256x64=1.172``, 1.302 at 1.1 GHz).

==========================  =====  ==========  ==========  ==================
Group                       Cells  1.0 GHz mW  1.1 GHz mW  Share at 1.0 GHz %
==========================  =====  ==========  ==========  ==================
flops, trg_top itself       906    1.402       1.529       1.2
flops, u_align              10     0.013       0.014       0.0
flops, reset synchronisers  6      0.006       0.006       0.0
flops, u_history            8      0.011       0.012       0.0
flops, u_qualifier          104    0.133       0.147       0.1
flops, u_readout            453    0.614       0.674       0.5
flops, u_regs               109    0.141       0.155       0.1
flops, u_ring_master        166    0.081       0.087       0.1
flops, u_strobe             256    0.367       0.402       0.3
flops, u_timestamp          50     0.067       0.074       0.1
clock tree and clock gates  113    1.297       1.425       1.1
logic, all units            6954   0.832       0.874       0.7
port buffers                50     0.000       0.000       0.0
spare cells                 272    0.021       0.023       0.0
12 SRAMs at 4 mW scaled     12     48.002      52.799      42.1
four lanes (trg_lane)       4      61.059      66.648      53.5
total                       9473   114.046     124.869     100.0
==========================  =====  ==========  ==========  ==================

The top's own cells take 4.99 mW at 1.0 GHz and 5.42 mW at 1.1 GHz. Their leakage is 15.7 uW
(LVT 12.17, RVT 0.03 and SLVT 3.52 uW). The 1.563 mW that sign-off reports as the top's
leakage is almost all the SRAMs' Liberty leakage (12 x 0.129 mW).

The SRAM model
--------------

The power check adds ``[power] macro_mw`` to what the SRAM's Liberty already gives, and
signoff/trg_top.toml and signoff/trg_top_1g1.toml set it to the whole 4.0 and 4.4 mW. Each SRAM
therefore counted its Liberty figure on top of the whole figure. Its Liberty figure on the workload is nearly the same for all 12
instances (2.821 to 2.842 mW at 1.0 GHz). It is 2.690 mW internal, 0.009 mW switching and
0.129 mW leakage, and 2.959, 0.010 and 0.129 mW at 1.1 GHz.

We set ``macro_mw`` to the specification's figure less the mean Liberty figure, rounded to 1 uW:
4.0 - 2.828 = 1.172 mW and 4.4 - 3.098 = 1.302 mW. Each file's comment gives this derivation.
The rounding leaves each SRAM 0.2 uW over its figure.

======================================  ==============  ==============  ==============  ==============
Figure                                  1.2, 1.0 GHz    Fixed, 1.0 GHz  1.2, 1.1 GHz    Fixed, 1.1 GHz
======================================  ==============  ==============  ==============  ==============
macro_mw.fakeram_256x64                 4.000 mW        1.172 mW        4.400 mW        1.302 mW
SRAM from Liberty, mean                 2.828 mW        2.828 mW        3.098 mW        3.098 mW
SRAM in total, each                     6.828 mW        4.000 mW        7.498 mW        4.400 mW
12 SRAMs                                81.94 mW        48.00 mW        89.98 mW        52.80 mW
Top power                               147.98 mW       114.05 mW       162.05 mW       124.87 mW
Drop at the assumed bumps, VDD          0.997%          0.672%          1.095%          0.738%
Drop at the assumed bumps, VSS          1.170%          0.719%          1.285%          0.790%
======================================  ==============  ==============  ==============  ==============

The 1.2 columns are the release run, and the corrected columns come from these two runs.

::

    signoff run signoff/trg_top.toml --only power,ir -D build=B -D results=B/speed --out O/top_1g0_base/signoff -j 4
    signoff run signoff/trg_top_1g1.toml --only power,ir -D build=B -D results=B/speed --out O/top_1g1_base/signoff -j 4

with ``B=/var/cache/trg/final_build`` (the release run's build folder, so that each grade reads the
lane report of its own release run) and ``O=/var/cache/trg/h_power``. Both PASS power (8 of 8)
and ir (2 of 2). Their activity and per-instance Liberty power are byte for byte those of the
release run, so only the SRAM model differs. With the SRAMs lighter, the worst VDD point moves
from the east SRAM to the SRAM clock trunk (``sram_clock_trunk_0``), and the worst VSS point stays
at the west SRAM.

Drop at the bump positions
--------------------------

The bump grid moved by half a pitch east (x), north (y) and both (xy), as ``make ir-bump-shifts``
does. ``make -n ir-bump-shifts`` in the working checkout wanted to rebuild the lane from synthesis, and
that build's lane report at 1.1 GHz is of a failed run with no power figures, so we ran the
target's commands by hand on the release run's layout:

::

    python3 scripts/bump_sources.py --shift 25 0 B/speed/trg_top/6_final.def O/top_1g0_x/bumps.toml
    signoff run signoff/trg_top.toml --only power,ir -D build=B -D results=B/speed \
        -D bumps=O/top_1g0_x/bumps.toml --out O/top_1g0_x/signoff -j 4
    python3 scripts/ir_positions.py base=O/top_1g0_base/signoff/report.json x=... y=... xy=...

and the same with ``--shift 0 25`` and ``--shift 25 25``, and with signoff/trg_top_1g1.toml.

Each position was a power and ir run of its own (8 runs, two at a time, 150 to 190 s each), and
every run read 114.05 mW at 1.0 GHz and 124.87 mW at 1.1 GHz. Drops are VDD and VSS. The 1.2
figures at 1.1 GHz are the release run's ``make ir-bump-shifts GRADE=1g1``, and release 1.2 ran
no shifted positions at 1.0 GHz.

==========  ==============  ==============  ==============  ==============
Position    1.2, 1.0 GHz    Fixed, 1.0 GHz  1.2, 1.1 GHz    Fixed, 1.1 GHz
==========  ==============  ==============  ==============  ==============
0, 0        0.997, 1.170%   0.672, 0.719%   1.095, 1.285%   0.738, 0.790%
25, 0       not run         0.823, 0.595%   1.489, 0.874%   0.904, 0.649%
0, 25       not run         0.519, 0.867%   0.792, 1.552%   0.567, 0.953%
25, 25      not run         0.648, 0.682%   1.174, 1.146%   0.712, 0.750%
Worst       1.170%          0.867%          1.552%          0.953%
Margin      0.430%          0.733%          0.048%          0.647%
==========  ==============  ==============  ==============  ==============

::

    worst VDD: 0.904 % at position x, margin 0.696 %
    worst VSS: 0.953 % at position y, margin 0.647 %

The lines above are from the 1.1 GHz grade, the worse of the two. The worst point is still the
west SRAM (``u_history.g_lane[0].g_part[0].u_sram.u_macro``) for the shifts east and north, and
the SRAM clock trunk and the lane u_lane0 now take the worst point at some positions, since the
SRAMs no longer dominate the current. The north shift at 1.1 GHz, which left 0.048% in release
1.2, now leaves 0.647% of the top's 1.6% share.

Register groups and their load share
------------------------------------

The flops of each unit grouped by RTL register, the bit index stripped, the five largest by power
at 1.0 GHz. The load share is the share of workload cycles in which the register takes a new
value, estimated from the QN toggle rate of its bits against core_clk cycles. The largest rate of
any bit is a lower bound and the sum over the bits (at most 1) an upper bound. A load that writes
the value already held is not seen. The shares are the same at 1.1 GHz, because the workload runs
the same cycles. None of the groups below is behind an ICG. The 955 lane flops that are (the mask
slices' settings and the shadow registers of u_regs) take 6 uW in all, with their enables high in
about 0.56% of cycles.

==============  ============================  =====  ========  =================  ================
Unit            Register                      Flops  Power mW  Load share, least  Load share, most
==============  ============================  =====  ========  =================  ================
trg_lane        data_delay                    1024   1.503     0.255              1.000
trg_lane        sample_out                    128    0.215     0.255              1.000
trg_lane        cross_out                     64     0.107     0.225              1.000
trg_lane        strobe_word                   64     0.098     0.225              1.000
trg_lane        burst_window                  16     0.026     0.053              0.842
u_align         delay_data                    256    0.364     0.255              1.000
u_align         since_first                   3      0.004     0.000              0.000
u_align         state                         2      0.003     0.000              0.000
u_align         tap                           2      0.003     0.000              0.000
u_align         delay_valid                   2      0.002     0.000              0.000
u_capture       cap_data                      128    0.184     0.255              1.000
u_capture       cap_forced                    1      0.001     0.000              0.000
u_capture       pin_valid                     1      0.001     0.000              0.000
u_crossing      s2_b                          128    0.205     0.254              1.000
u_crossing      s1_x                          128    0.197     0.255              1.000
u_crossing      s2_a_thr                      128    0.183     0.255              1.000
u_crossing      s2_a_mid                      128    0.182     0.255              1.000
u_crossing      cross_word                    64     0.099     0.225              1.000
u_dfe           slice                         18     0.023     0.053              0.421
u_dfe           decision                      9      0.012     0.053              0.210
u_dfe           slice_valid                   9      0.012     0.053              0.421
u_dfe           decision_valid                9      0.011     0.053              0.421
u_dfe           last_q                        1      0.001     0.000              0.000
u_fifo          entry                         520    0.658     0.066              1.000
u_fifo          rd_data                       128    0.185     0.255              1.000
u_fifo          hold                          130    0.184     0.255              1.000
u_fifo          wr_ptr                        3      0.008     0.994              1.000
u_fifo          rd_ptr                        3      0.008     0.994              1.000
u_mask_tester   g_slice[1].u_slice.edge_pos   63     0.094     0.220              1.000
u_mask_tester   g_slice[2].u_slice.edge_pos   63     0.094     0.220              1.000
u_mask_tester   g_slice[0].u_slice.edge_pos   63     0.093     0.220              1.000
u_mask_tester   g_slice[3].u_slice.edge_pos   63     0.092     0.220              1.000
u_mask_tester   g_slice[1].u_slice.samples_t  32     0.047     0.254              1.000
u_preamble      s9_open                       272    0.349     0.053              1.000
u_preamble      s1_gap                        176    0.264     0.222              1.000
u_preamble      s4_step                       192    0.250     0.053              1.000
u_preamble      s3_step                       192    0.248     0.053              1.000
u_preamble      s2_step                       192    0.247     0.053              0.684
u_regs          bitsig                        32     0.058     0.210              1.000
u_regs          bitcnt                        32     0.042     0.401              0.880
u_regs          bitcnt_held                   16     0.020     0.000              0.000
u_regs          bitsig_held                   16     0.020     0.000              0.000
u_regs          reg_rdata                     16     0.020     0.000              0.001
u_ring_node     reg_wdata                     16     0.020     0.000              0.000
u_ring_node     read_data                     16     0.020     0.000              0.001
u_ring_node     reg_addr                      8      0.010     0.000              0.000
u_ring_node     core_state                    2      0.003     0.001              0.001
u_ring_node     held_data                     16     0.002     0.000              0.002
u_strobe_timer  slot_pos                      63     0.089     0.220              1.000
u_strobe_timer  slot_centre                   45     0.073     0.220              1.000
u_strobe_timer  slot_valid                    9      0.012     0.053              0.421
u_strobe_timer  edge_overflow                 1      0.001     0.000              0.000
u_ui_sampler    value                         72     0.106     0.257              1.000
u_ui_sampler    value_valid                   9      0.011     0.053              0.421
==============  ============================  =====  ========  =================  ================

The top:

=============  ==================  =====  ========  =================  ================
Unit           Register            Flops  Power mW  Load share, least  Load share, most
=============  ==================  =====  ========  =================  ================
trg_top        sample              512    0.841     0.257              1.000
trg_top        crossing            256    0.374     0.225              1.000
trg_top        burst_window        64     0.090     0.086              1.000
trg_top        mask_hit            64     0.085     0.054              1.000
trg_top        align_ready         4      0.005     0.000              0.000
u_align        ready_before        4      0.005     0.000              0.000
u_align        ready_last          4      0.005     0.000              0.000
u_align        align_start         1      0.001     0.000              0.000
u_align        start_due_last      1      0.001     0.000              0.000
u_history      write_pointer       8      0.011     0.423              0.842
u_qualifier    trig_timestamp      48     0.061     0.000              0.001
u_qualifier    armed_cycles        16     0.021     0.382              0.764
u_qualifier    event_number        16     0.021     0.000              0.000
u_qualifier    fill_count          8      0.010     0.040              0.080
u_qualifier    guard_count         5      0.006     0.002              0.003
u_readout      queue               256    0.340     0.129              1.000
u_readout      hist_data           64     0.093     0.129              1.000
u_readout      fetch_data          64     0.092     0.129              1.000
u_readout      sram_select         12     0.015     0.000              0.003
u_readout      read_select         12     0.015     0.000              0.003
u_regs         holdoff             16     0.021     0.000              0.000
u_regs         holdoff_shadow      16     0.021     0.000              0.000
u_regs         event_count         16     0.021     0.000              0.000
u_regs         reg_rdata           16     0.021     0.000              0.000
u_regs         event_count_shadow  16     0.021     0.000              0.000
u_ring_master  u_node.read_data    16     0.021     0.000              0.000
u_ring_master  u_node.reg_wdata    16     0.020     0.000              0.000
u_ring_master  u_node.reg_addr     8      0.010     0.000              0.000
u_ring_master  u_node.core_state   2      0.003     0.001              0.001
u_ring_master  apply_data          16     0.002     0.000              0.000
u_strobe       strobe              256    0.367     0.225              1.000
u_timestamp    low                 16     0.023     0.995              1.000
u_timestamp    high                16     0.021     0.000              0.000
u_timestamp    middle              16     0.021     0.000              0.000
u_timestamp    carry_low           1      0.001     0.000              0.000
u_timestamp    carry_middle        1      0.001     0.000              0.000
=============  ==================  =====  ========  =================  ================

Most of the flop power is in wide pipeline registers that load in at least a quarter of the
cycles (data_delay, the crossing and preamble stages, the FIFO). Registers that load in under 1%
of cycles and have no clock gate are 524 flops and 0.62 mW of the lane (409 flops and 0.44 mW of
the top), which is what clock gating could still save there at 1.0 GHz.

Candidates for release 1.3
--------------------------

The lane's datapath is idle in about half of the workload (rx_valid high in 50.3% of its cycles, in
one run of about 9,600 words after the settings are written), and its registers are clocked in every
one of those idle cycles. The predictions below take the internal power of each group's flops from
this breakdown and scale it by the share of cycles in which its gate would be closed.

=================================  ======================  =====  ========  ===================
Candidate                          Enable                  Flops  Closed    Predicted, 1.0 GHz
=================================  ======================  =====  ========  ===================
lane datapath: word delay line,    lane busy window        5,295  49.7%     3.5 mW
crossing and matcher stages, mask  (valid word and its
slices, alignment delay, FIFO      14-cycle tail)
data register
FIFO entries on rx_clk             write select            520    75%       0.5 mW
clock tree below those gates       same                    --     about     1.0 mW
                                                                  half
rectangles not enabled             per rectangle           16     --        under 0.05 mW
a lane not enabled                 lane enable             --     --        0 (all four run)
top's lane input registers while   history write enable    904    --        under 0.4 mW
the history is frozen
readout and ring idle              queue and ring state    about  --        under 0.1 mW
                                                           300
SRAM chip enables                  write or selected read  --     --        0 (already so)
=================================  ======================  =====  ========  ===================

The first three make about 5.0 mW, a third of the lane at 1.0 GHz, so the aim of 25% stands as the
target: at most 11.45 mW at 1.0 GHz and 12.50 mW at 1.1 GHz for the lane, and a top that falls by at
least four times the lane's saving. The rest come to under 0.6 mW together, at the top mostly, and
are left out of release 1.3. The per-rectangle registers are only the time-window bits, since each
slice tests every rectangle, and the SRAMs already take their chip enable only on a write or a
selected read. The flop counts of the first row are those of 1.2 whose names 1.3 keeps.

Files
-----

The per-group figures of both levels at both grades, the register groups of every unit included,
are in runs/power_1_2_groups.csv (one row per group, powers in mW). They were written with
``--csv`` by the four runs of the script:

::

    python3 scripts/reports/power_breakdown.py --instances R/trg_lane/power/instances.tsv \
        --netlist B/speed/trg_lane/6_final.v --activity R/trg_lane/activity/activity.tcl \
        --grade "1.0 GHz" --csv runs/power_1_2_groups.csv
    python3 scripts/reports/power_breakdown.py --instances O/top_1g0_base/signoff/power/instances.tsv \
        --netlist B/speed/trg_top/6_final.v --activity O/top_1g0_base/signoff/activity/activity.tcl \
        --macro-report trg_lane=R/trg_lane/report.json --macro-mw fakeram_256x64=1.172 \
        --grade "1.0 GHz" --csv runs/power_1_2_groups.csv

with ``R=B/signoff_full``, and ``R=B/signoff_full_1g1``, ``1.302`` and ``1.1 GHz`` for the
second grade. The script exits 1 with a message on a missing or unreadable file, a line it cannot
parse or an instance it cannot place in a group. For example, a lane power report with one damaged
line gives ``power_breakdown: bad_instances.tsv:101: cannot parse ...``, and the top without
``--macro-report`` gives ``cannot classify u_lane0 (trg_lane): not an SRAM, and no --macro-report
trg_lane=REPORT``.

What was not checked
--------------------

* The whole sign-off was not rerun with the corrected model. Only power and ir ran, so the new
  figures are not in runs/signoff.csv and the README and release notes still give the 1.2 power
  and drop.
* The lane's figures did not change and were not rerun. The lane's own power check has no SRAM.
* The activity comes from a simulation without cell delays, so glitch power is left out, as in
  sign-off.
* A group's load share cannot see a load of an unchanged value, and the clock enable is read only
  where an ICG drives the flops' clock. Enables that synthesis built as a multiplexer in front of
  the flop are not counted.
