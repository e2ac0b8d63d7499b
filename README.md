# Thimbleberry-TRG

Thimbleberry-TRG is the DDR5 read-preamble and eye-mask trigger of a
four-channel scope acquisition ASIC, in ASAP7 at 1.0 GHz. Each of four lane
partitions (`trg_lane`) takes 16 8-bit ADC samples per core cycle, finds the
threshold crossings, matches the DDR5 read preamble on the lane set as DQS,
decides up to nine UIs per cycle with a one-tap DFE on the DQ lanes and tests
every corrected sample against a programmable eye mask. The top (`trg_top`)
broadcasts the strobe edges, qualifies the trigger, keeps 256 cycles of
history per lane in 12 SRAMs and streams each record out.

<img src="runs/img/trg_lane_routed.png" alt="trg_lane routed" height="300"> <img src="runs/img/trg_top_routed.png" alt="trg_top routed" height="300"> <img src="runs/img/trg_lane_clock_gates.png" alt="trg_lane clock gates" height="300">

The routed lane (left, 62.6 x 155.0 um) and the routed top (middle, 287.3 x
208.4 um) with its four lanes on the south edge, the spine, the row of 12
SRAMs and the north band, and the lane with its clock gates white and the
gated registers coloured by group (right). `make images-routed images-gates`
in the build of the release run of commit 56f23c1 wrote these three pictures.
The lane with the cells of the 1.1 ECO marked is
runs/img/trg_lane_eco_cells.png (1.1 build of commit 1e866a0).

## Status

This is release 1.5. The lane, its layout and its views are those of 1.4, and the top is laid out
anew from its RTL in the same flow. The top starts every lane in READY while no lane runs, and
lane_en takes no part (Thimbleberry-TRG interface, section Alignment; runs/align_start_1_5.rst;
doc/release_notes.rst). Two new cases, bring_up and dead_lane, fail on the 1.4 RTL and pass. The
project's checks that were weaker than their targets are held to them again: the delivered SDC
agrees with sign-off within 1 ps on sign-off's extraction, the stand-in for the two 'tool:' rows
reads the sign-off report and fails unless the open items are exactly the receive nets and inputs,
and the four-state run takes a trigger and a whole readout on the RTL and on the synthesized and
routed netlists. Release 1.4 stays buildable at commit ecc2077 (`git checkout ecc2077 && make
signoff`).

Two cases of the extra benches, overflow_reset and gap_idle_words, hold the strobe timer's overflow
flag through a core reset and the matcher's gap across words without a strobe edge (test plan,
Overflow across a core reset and gaps across words without edges). Each fails on the one-line RTL
fault that it answers and that no other run shows. They change no RTL and are not in the release
run below, which ran the 27 cases before them.

**trg_lane is signed off at both grades** (SIGNOFF PASS). **trg_top is OPEN at both grades** on
the two 'tool:' rows alone (parasitics and port_buffers of the abutted receive pins), which `make
check-abutted` stands in for and holds to the 524 receive nets and 520 receive inputs. Every goal
passes, every project check passes, and every fault target fails as it should. Open against the
aims:

* The lane's mutants come to 29 of 30 over all modules, as in 1.4. The survivor is a saturation
  compare in the matcher (bit 0 of the sum in `total > 5'd8`) that changes no output. The sign-off
  command's proof did not decide it, and two runs of the equivalence checker ended inconclusive
  (Thimbleberry-TRG test plan, Mutants of release 1.4).
* The top's control mutants are caught at 70.0%, exactly their bar, with the eight survivors of 1.4.
* A deserializer that raises rx_valid more than two cycles before the others, against the
  integration rules, takes the run alone and holds the other lanes out until the next common
  restart. The remedy is to hold its rx_rst_n low (test plan, Weaknesses found).

The figures below are from one `make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=4` on a
clean clone of commit 56f23c1 (109.4 minutes, make exit 0; runs/release_1_5.rst,
runs/signoff.csv) for 1.5, and of commit a850fdd for 1.4. Later commits add records only. The 1.5
MTBF row was worked out after that run from the netlists and timing in its build folder.

| Target | Specification | 1.5 at 1.0 GHz | 1.5 at 1.1 GHz | 1.4 at 1.0 GHz | 1.4 at 1.1 GHz | Run |
|---|---|---|---|---|---|---|
| Samples per cycle, least over the lanes | 16 | 16 | 16 | 16 | 16 | sign-off bench, workload |
| UIs per cycle, least over the DQ lanes | 8 | 8 | 8 | 8 | 8 | sign-off bench, workload |
| Rx pins to trigger port | at most 26 cycles | 23 on the workload | the same cycles | 23 | the same | sign-off bench |
| Lane cell area, routed | 15% under 1.3 (1.4 aim) | 5,470.6 um2, 16.8% under 1.3 | the same layout | 5,470.6 um2 | the same | sign-off |
| Top's own cell area, routed | | 1,468.8 um2 | the same layout | 1,460.0 um2 | the same | sign-off |
| Die area, lane and top | derived outlines | 9,708 um2, 59,881 um2 | the same layout | 9,708 um2, 59,881 um2 | the same | sign-off goals |
| Mutants caught, all and control | 85% and 70% | lane 96.7% and 90%, top 93.3% and 70% | the same | lane 96.7% and 90%, top 93.3% and 70% | the same | sign-off mutants |
| Line and branch coverage | 90% | lane 100% and 100%, top 99.8% and 99.1% | the same | lane 100% and 100%, top 99.8% and 99.1% | the same | sign-off coverage |
| Setup slack at SS, both modes | no violation; at 1.1 GHz aim +10 ps | lane +48.8 ps, top +116.1 ps | lane +34.4 ps, top +25.1 ps | lane +48.8 ps, top +106.1 ps | lane +34.4 ps, top +15.1 ps | sign-off slack, goals |
| Hold slack at FF, both modes | no violation; at least +5 ps | lane +5.9 ps, top +11.8 ps | the same | lane +5.9 ps, top +11.6 ps | the same | sign-off slack, goals |
| Flat timing, setup at SS and hold at FF | no violation; at 1.1 GHz aim +10 ps | func +87.8 and +7.8 ps, shift +484.3 and +7.2 ps | func +25.1 and +7.8 ps, shift +393.3 and +7.2 ps | func +97.0 and +7.8 ps, shift +593.9 and +7.2 ps | func +16.7 and +7.8 ps, shift +502.9 and +7.2 ps | `make checks` |
| rx capture skew, insertion, data spread (SS, worst lane) | 80 ps, 350 ps, 40 ps | 3.3, 151.1, 3.0 ps | the same | 3.3, 151.1, 3.0 ps | the same | doc/capture_table.rst, doc/capture_table_1g1.rst |
| core_clk skew and insertion over the hierarchy (SS) | 100 ps, 600 ps | 52.9, 458.9 ps | the same | 46.5, 437.7 ps | the same | `make checks` |
| Static IR drop at the assumed bumps | 0.4% lane, 1.6% top | lane 0.25%, top 0.80% | lane 0.28%, top 0.88% | lane 0.25%, top 0.80% | lane 0.28%, top 0.87% | sign-off ir |
| Static IR drop, top, bump grid moved by half a pitch | 1.6% | 0.815% (VSS), margin 0.785% | 0.895% (VSS), margin 0.705% | 0.812% (VSS) | 0.891% (VSS) | `make ir-bump-shifts` |
| Power at TT on the workload, lane and top | lane at most 1.3's | 9.89, 92.66 mW | 10.58, 100.68 mW | 9.89, 92.62 mW | 10.58, 100.63 mW | sign-off power |
| Leakage at TT, lane and top's own cells | none given | 0.055, 1.570 mW | the same cells | 0.055, 1.567 mW | the same cells | sign-off power |
| SLVT share | at most 35% per level | lane 1.9%, top 7.4% | the same cells | lane 1.9%, top 6.3% | the same cells | `make checks` |
| DRC and LVS | clean | clean, both levels | the same layout | clean | the same layout | sign-off drc, lvs |
| Pin order against 1.3 | both levels | unchanged | the same layout | unchanged | the same layout | sign-off frozen |
| Utilization by the specification's definition | 54% lane, 52% top at the start | lane 57.7%, top 67.6% routed | the same | lane 57.7%, top 67.2% | the same | `make checks` |
| Scan chains, shift through every chain | within 10% of the mean | lane 4 x 1,614 to 1,615, top's own 515 to 516; every chain shifts | the same | the same lengths | the same | `make checks` |
| Four-state run, trigger and readout | no control output unknown | RTL, synthesized and routed netlists, 0 of 16 items failed | | RTL, no trigger | | `make checks` |
| Hand-off read-back on sign-off's extraction | within 1 ps | 0.00 ps, delivered SPEF within 6.02 ps | 0.00 ps, delivered SPEF within 6.02 ps | 0.19 ps | | `make check-handoff` |
| Synchronizer MTBF, chip, at SS | | 1e54.3 years | 1e47.3 years | 1e56.6 years | 1e49.5 years | runs/mtbf.rst |

Costs against release 1.4:

* The top's own cells grow from 1,460.0 to 1,468.8 um2 and its SLVT share from 6.3% to 7.4%, from
  the new layout rather than the few gates of the change.
* Flat setup at SS at 1.0 GHz falls from +97.0 to +87.8 ps, and core_clk skew over the hierarchy
  rises from 46.5 to 52.9 ps. At 1.1 GHz the top's setup rises from +15.1 to +25.1 ps and the flat
  figure from +16.7 to +25.1 ps.
The planned sizes are those of the 1.5 RTL with four rectangles, the
smallest accepted value. The lane is 21% over the requirements' 27,000
cells. Figures that touch the SRAMs are estimates, since the SRAM has a
typical timing view only.

The locked limits give a planned size of 54,000 cells for the lane and 28,000
for the top, twice the requirements' 27,000 and 14,000. Sign-off's size
check, which allows 1.5 times the planned size, passes against either.

### RTL freeze

Release 1.5 changes the top's align control and its instance in trg_top (commit 42dd910), for the
fault recorded in runs/align_start_1_5.rst. The port traces against 1.2 and 1.3 give those
releases' RTL the same start (tests/cases/align_start/run_gate.patch), so that they still compare
the clock gating and the area changes alone. Release 1.4 changes three lane files for area, with its reason in runs/area_1_3.rst: the mask
tester's shared copies, the shorter matcher with every setting read in its 1.3 cycle (commits
0c123f6 and 2ae6f66, Thimbleberry-TRG specification, sections Mask tester, Preamble matcher and
Lane area in release 1.4). Every port of both levels equals 1.3 in every cycle of the 29 bench
cases (`make check-release-trace`), the matcher equals 1.3's under setting changes at applies
(`make check-matcher-compare`), and the equivalence checker proves every lane output but
burst_window and mask_hit equal to the 1.3 RTL (`make rtl-equivalence-1-3`, outside make signoff,
runs/rtl_equivalence_1_3.rst). Release 1.3 added the clock gates (runs/power_1_2.rst), and 1.2
changed no RTL. The RTL was first frozen at commit a169ed0, with two later changes that each had a
reason from a report (review finding R3-4, commit 6e72ed6, and run finding RUN-3, commit 24665d6),
before the changes of the releases above.

The outline is no longer frozen: the floorplans derive it from each synthesis, and sign-off's goals
hold the die areas of the 1.5 RTL, which are those of 1.4, so a later RTL change that moves an outline fails them and the
bump check until the goals and bump sources are written again from its build (review R7-4):

| Level | Die | Area | From |
|---|---|---|---|
| trg_lane | 62.640 x 154.980 um | 9,708 um2 | 5,116.3 um2 of cells with scan flops at 54%, aspect 2.5 |
| trg_top | 287.280 x 208.440 um | 59,881 um2 | the four lanes with channels and margins, and 1,099.8 um2 of own cells at 52% |

## Building and testing

The test command, which `.ci/run` calls on a clean clone:

    make ci

It runs the model's self-test, regenerates the bench's cases and compares
them with the committed ones, runs the bench with coverage at both levels and
the mutants at the top under the sign-off command, takes the lane through
global placement with its equivalence proof, places both levels, holds them
to the floorplan and scan targets, and runs the early sign-off checks on both
placed levels. The bench runs on the copy of rtl/ and tb/ that `make eco-src` makes. A clean
clone of commit 3665554 passed `.ci/run` in 10.9 minutes (655 s) with no environment but PATH,
HOME (empty) and CI, and commit 56f23c1, the release run's, in 19.2 minutes (1,152 s) while the
release run shared the machine. Later commits change records and documents only.

The whole build and sign-off:

    make signoff

builds both levels of release 1.5 from synthesis at 909 ps to GDS (`make gds`:
the lane, then the top against the routed lane's views, each in the outline that
its floorplan derives from its cells, with the order of the north pins of 1.3
read from signoff/frozen/), adds the spare
cells of 1.1 and routes them (`make eco`, into `build/eco/`), runs the closing
repair of 1.2 (`make speed`, into `build/speed/`, whose results are the
release's, `RELEASE_RESULTS`), writes the hand-off views at both speed grades
(`make handoff`, into `build/handoff/` and `build/handoff_1g1/`: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and the pin order of
each level), checks the bump feed points of the drop analysis against the
routed top, runs the whole sign-off of the lane and then of the top at each
grade, and then the project's own checks at both grades (`make -k checks`:
scan shift through every chain, the four-state run of a trigger on the RTL
and on the synthesized and routed netlists, SLVT share, utilization,
flat timing of the whole hierarchy with the receive table and clock figures,
the per-lane capture table that it writes into doc/capture_table.rst and
doc/capture_table_1g1.rst, the abutted receive ports, the top timed from its
hand-off views against its sign-off slacks, the random-start reset runs and
the proof of a mutant kept as equivalent), the drop with the bump grid moved by
half a pitch at both grades, the checks of the spare-cell and repair stages
(lane abstract, spare cells, metal-only trial, both routed netlists proved
against the RTL), the port traces of the RTL against 1.2 and 1.3 with the gate
checker (`make check-gating-trace`, `make check-release-trace`), the matcher
against 1.3's (`make check-matcher-compare`), and each check on a bad input of its own
(`make check-faults` and the `*-fault` targets).
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

On a clean clone of commit 56f23c1, `make signoff SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_JOBS=4` took 109.4 minutes on this 15-core machine, the first
19 of them beside a CI run, and exited 0: trg_lane PASS and trg_top OPEN on the
two tool rows at both grades, every project check passing and every fault
target failing as it should (runs/release_1_5.rst).

The speed grade is chosen by `GRADE`: `1g0` (the default, 1000 ps on
core_clk and the receive clocks) or `1g1` (909 ps), which reaches the
constraints as `CLOCK_PERIOD`. One layout serves both grades, so only the
hand-off constraints, flat timing, the capture table, the read-back and the
sign-off runs depend on it. At `1g1` they go to `build/handoff_1g1/`,
`build/checks_1g1/`, `build/signoff_full_1g1/` and doc/capture_table_1g1.rst,
and sign-off reads signoff/trg_lane_1g1.toml and signoff/trg_top_1g1.toml.
`make checks GRADE=1g1` runs only the checks that read the constraints, and
`make signoff-levels GRADE=1g1` the whole sign-off of both levels at that
grade. `make signoff` runs the two grades' sign-off side by side, with
`SIGNOFF_JOBS` (4) jobs each, and the project checks at both grades, with the
ECO's checks and the fault targets once, at 1g0.

`make hold-report` writes the 1.0 top's hold cells by path. Other targets:
`make final-lane`, `make final-top`, `make place-lane`, `make place-top`,
`make check`, `make images-routed`, and `make ir-bump-shifts`, which runs the
top's drop analysis with the bump grid moved by half a pitch
(doc/integration.rst, Power feed). `build/` is best a link to a folder
outside the checkout; every result is rebuilt from the committed files.

Needed on the machine: the sign-off command `signoff`, the synthesis, layout
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD's
ASAP7 platform under `$FLOW_HOME`, Verilator, KLayout's Python module
(`$PYTHON_EXE`, for the pictures and the GDS merge), Perl, and Python 3.11
with pytest. Which tool runs each step is in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, of release 1.5 |
| `eco/` | the spare-cell and routing stages of release 1.1, which 1.5 runs; 1.1's RTL patch, 1.0 base record and the benches of its patch (`make eco-bench`, `eco-bench-fault`), which it leaves out and which run at commit 1e866a0 |
| `speed/` | the closing repair of release 1.2 at 909 ps, which 1.5 runs |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per level for both modes and both grades, and the ECOs' flow-only guards |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations; the limits files are locked |
| `doc/` | specification, interface, integration notes, constraints, test plan, design review |
| `runs/` | the run table, run records and layout pictures |
