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

The routed lane (left, 68.1 x 169.0 um) and the routed top (middle, 309.3 x
221.9 um) with its four lanes on the south edge, the spine, the row of 12
SRAMs and the north band, and the lane with its clock gates white and the
gated registers coloured by group (right). `make images-routed images-gates`
in the build of the release run of commit 3e3cf24 wrote these three pictures
byte for byte as committed. The lane with the cells of the 1.1 ECO marked is
runs/img/trg_lane_eco_cells.png (1.1 build of commit 1e866a0).

## Status

This is release 1.3: clock gates on the lane datapath cut the lane's power at TT on the workload
from 15.27 to 11.29 mW at 1.0 GHz (26%) and from 16.66 to 12.06 mW at 1.1 GHz (28%), and the top's
from 114.05 to 98.11 mW and 124.87 to 106.40 mW (SRAMs at the specification's 4 mW), on the
function, registers, ports, outline, pins, pin order and SRAM placement of 1.2, as a new layout from
RTL at 909 ps signed off at both grades (doc/release_notes.rst, runs/release_1_3.rst). Release 1.2
stays buildable at commit 0e4c5ce (`git checkout 0e4c5ce && make signoff`).

**trg_lane is signed off at both grades** (SIGNOFF PASS). **trg_top is OPEN at both grades** on
the two 'tool:' rows of earlier releases (parasitics and port_buffers of the abutted receive pins,
tried again under sign-off 1.6d with the same outcome; `make check-abutted` stands in) and on one
row of the project's own: the top's control mutants come to 13 of 20 against the bar of 14 after
four attempts (signoff/pending, runs/layout_1_3.rst). Every goal passes, every project check passes
and every fault target fails as it should. The lane's control mutants, 18 of 20, pass the bar but
stay under 1.2's 19.

The figures below are from one `make signoff SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_JOBS=4` on a clean clone of commit 3e3cf24 (82 minutes,
exit 0; runs/release_1_3.rst, runs/signoff.csv) for 1.3, and of commit
627b8a3 for 1.2, with 1.2's power and drop read again with the corrected
SRAM model (runs/power_1_2.rst). Later commits change records only.

| Target | Specification | 1.3 at 1.0 GHz | 1.3 at 1.1 GHz | 1.2 at 1.0 GHz | 1.2 at 1.1 GHz | Run |
|---|---|---|---|---|---|---|
| Samples per cycle, least over the lanes | 16 | 16 | 16 | 16 | 16 | sign-off bench, workload |
| UIs per cycle, least over the DQ lanes | 8 | 8 | 8 | 8 | 8 | sign-off bench, workload |
| Rx pins to trigger port | at most 26 cycles | 23 on the workload | the same cycles | 23, 24 with a lane not enabled | the same | sign-off bench; runs/late_lanes.rst |
| Mutants caught, all and control | 85% and 70% | lane 100% and 90%, top 93.3% and 65% (open) | the same | lane 100% and 95%, top 93.3% and 70% | the same | sign-off mutants |
| Line and branch coverage | 90% | lane 100% and 99.7%, top 99.8% and 99.1% | the same | lane 100% and 99.7%, top 99.8% and 99.1% | the same | sign-off coverage |
| Setup slack at SS, both modes | no violation; at 1.1 GHz aim +10 ps | lane +48.3 ps, top +136.4 ps | lane +38.6 ps, top +45.4 ps | lane +57.6 ps, top +114.6 ps | lane +31.5 ps, top +23.6 ps | sign-off slack, goals |
| Hold slack at FF, both modes | no violation; lane at least +5 ps | lane +7.2 ps, top +9.1 ps | lane +7.2 ps, top +9.1 ps | lane +7.3 ps, top +11.3 ps | the same | sign-off slack, goals |
| Flat timing, setup at SS and hold at FF | no violation; at 1.1 GHz aim +10 ps | func +95.6 and +7.4 ps, shift +524.2 and +7.4 ps | func +30.0 and +7.4 ps, shift +433.2 and +7.4 ps | func +115.8 and +7.4 ps | func +24.8 and +7.4 ps | `make checks` |
| rx capture skew, insertion, data spread (SS, worst lane) | 80 ps, 350 ps, 40 ps | 4.6, 152.4, 3.1 ps | the same | 4.0, 154.4, 3.4 ps | the same | doc/capture_table.rst, doc/capture_table_1g1.rst |
| core_clk skew and insertion over the hierarchy (SS) | 100 ps, 600 ps | 80.0, 446.3 ps | the same | 51.2, 417.6 ps | the same | `make checks` |
| Static IR drop at the assumed bumps | 0.4% lane, 1.6% top | lane 0.22%, top 0.71% | lane 0.25%, top 0.78% | top 0.72% | top 0.79% | sign-off ir; runs/power_1_2.rst |
| Static IR drop, top, bump grid moved by half a pitch | 1.6% | 0.857% (VSS), margin 0.743% | 0.942% (VSS), margin 0.658% | 0.867% | 0.953% | `make ir-bump-shifts` |
| Power at TT on the workload, lane and top | lane 25% under 1.2 (release aim) | 11.29, 98.11 mW | 12.06, 106.40 mW | 15.27, 114.05 mW | 16.66, 124.87 mW | sign-off power, goals |
| Leakage at TT, lane and top's own cells | none given | 0.060, 1.564 mW | the same cells | 0.059, 1.563 mW | the same cells | sign-off power |
| SLVT share | at most 35% per level | lane 1.0%, top 4.3% | the same cells | lane 1.0%, top 3.0% | the same cells | `make checks` |
| DRC and LVS | clean | clean, both levels | the same layout | clean | the same layout | sign-off drc, lvs |
| Frozen against 1.2 | outline, pins, pin order, SRAM placement | unchanged at both levels | the same layout | | | sign-off frozen |
| Utilization by the specification's definition | 54% lane, 52% top at the start | lane 58.4%, top 64.0% routed | the same | lane 57.8%, top 64.0% | the same | `make checks` |
| Die area | lane 11,519 um2, top 68,649 um2 | lane 11,518 um2, top 68,649 um2 | the same | the same | the same | sign-off goals |
| Scan chains, shift through every chain | within 10% of the mean | lane 4 x 2,059, top's own 515 to 516; 4 of 4 and 20 of 20 shift | the same | the same | the same | `make checks` |
| Spare cells | | lane 680, top 272, as in 1.1 | the same | the same | the same | `make checks` |
| Synchronizer MTBF, chip, at SS | | 1e54 years | 1e47 years | not worked out | | runs/mtbf.rst |

Costs against release 1.2:

* The core_clk skew over the hierarchy at SS rises from 51.2 to 80.0 ps of the
  100 ps budget, from the gated branches of the lane's tree.
* The lane's setup at 1.0 GHz falls from +57.6 to +48.3 ps, and its hold at
  FF from +7.3 to +7.2 ps; the top's hold from +11.3 to +9.1 ps.
* The lane's control mutants fall from 19 to 18 of 20 and the top's from 14 to
  13 of 20 (open): gate enables that change only power survive, since the
  command's proofs do not decide them on the gated design.
* The lane is not proved equal to 1.2 by the equivalence checker; the port
  trace of every bench case stands for it (runs/rtl_equivalence_1_2.rst,
  runs/gating_trace.rst).

The planned sizes are those of the frozen RTL with four rectangles, the
smallest accepted value. The lane is 39% over the requirements' 27,000
cells, and the preamble matcher alone takes 12,467, a third of the lane. The
specification (Planned sizes) breaks both levels down by unit with the
figures of 1.0 (runs/unit_sizes.rst). Figures that touch the SRAMs are
estimates, since the SRAM has a typical timing view only.

The locked limits give a planned size of 54,000 cells for the lane and 28,000
for the top, twice the requirements' 27,000 and 14,000. Sign-off's size
check, which allows 1.5 times the planned size, passes against either.

### RTL freeze

Release 1.3 is the first RTL change since the freeze, with its reason in
runs/power_1_2.rst: clock gates behind the clock-gate wrapper on the lane's
datapath registers (commits 8c66ee0 and 6bde20e, Thimbleberry-TRG
specification, section Clock gating), and the align patch of 1.1, which
rtl/ now holds, so that `make eco-src` copies rtl/ unchanged. Every port of
both levels equals 1.2 in every cycle of the bench cases (`make
check-gating-trace`, runs/gating_trace.rst). Release 1.2 changed no RTL.
Before 1.3 the RTL was frozen at commit a169ed0, with two later changes that each had a
reason from a report and went through the whole flow and sign-off again: the
test clock mux as one AO22 with each clock on one pin (review finding R3-4,
commit 6e72ed6) and the ring node's core side held off while the ring reset
pin is low (run finding RUN-3, commit 24665d6). The outline is frozen with it:

| Level | Die | Area | From |
|---|---|---|---|
| trg_lane | 68.148 x 169.020 um | 11,518 um2 | 6,075.0 um2 of cells with scan flops at 54%, aspect 2.5 |
| trg_top | 309.312 x 221.94 um | 68,649 um2 | the four lanes with channels and margins, and 1,094.7 um2 of own cells at 52% |

## Building and testing

The test command, which `.ci/run` calls on a clean clone:

    make ci

It runs the model's self-test, regenerates the bench's cases and compares
them with the committed ones, runs the bench with coverage at both levels and
the mutants at the top under the sign-off command, takes the lane through
global placement with its equivalence proof, places both levels, holds them
to the floorplan and scan targets, and runs the early sign-off checks on both
placed levels. The bench runs on the copy of rtl/ and tb/ that `make eco-src` makes. A clean
clone of commit 3e3cf24 passed `.ci/run` in 14.2 minutes with no environment but PATH, HOME and
CI, on the machine alone.

The whole build and sign-off:

    make signoff

builds both levels of release 1.3 from synthesis at 909 ps to GDS (`make gds`:
the lane, then the top against the routed lane's views, with the north pins,
outline and SRAM placement of 1.2 read from signoff/frozen/), adds the spare
cells of 1.1 and routes them (`make eco`, into `build/eco/`), runs the closing
repair of 1.2 (`make speed`, into `build/speed/`, whose results are the
release's, `RELEASE_RESULTS`), writes the hand-off views at both speed grades
(`make handoff`, into `build/handoff/` and `build/handoff_1g1/`: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and the pin order of
each level), checks the bump feed points of the drop analysis against the
routed top, runs the whole sign-off of the lane and then of the top at each
grade, and then the project's own checks at both grades (`make -k checks`:
scan shift through every chain, the four-state run, SLVT share, utilization,
flat timing of the whole hierarchy with the receive table and clock figures,
the per-lane capture table that it writes into doc/capture_table.rst and
doc/capture_table_1g1.rst, the abutted receive ports, the top timed from its
hand-off views against its sign-off slacks, the random-start reset runs and
the proof of a mutant kept as equivalent), the drop with the bump grid moved by
half a pitch at both grades, the checks of the spare-cell and repair stages
(lane abstract, spare cells, metal-only trial, both routed netlists proved
against the RTL), the port trace of 1.3 against the 1.2 RTL with the gate
checker (`make check-gating-trace`), and each check on a bad input of its own
(`make check-faults` and the `*-fault` targets).
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

On a clean clone of commit 3e3cf24, `make signoff SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_JOBS=4` took 82 minutes on this 15-core machine and exited
0: trg_lane PASS and trg_top OPEN on the three rows above at both grades,
every project check passing and every fault target failing as it should
(runs/release_1_3.rst).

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
| `rtl/` | SystemVerilog of both levels, one module per file, of release 1.3 |
| `eco/` | the spare-cell and routing stages of release 1.1, which 1.3 runs; 1.1's RTL patch and 1.0 base record, which it leaves out |
| `speed/` | the closing repair of release 1.2 at 909 ps, which 1.3 runs |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per level for both modes and both grades, and the ECOs' flow-only guards |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations; the limits files are locked |
| `doc/` | specification, interface, integration notes, constraints, test plan, design review |
| `runs/` | the run table, run records and layout pictures |
