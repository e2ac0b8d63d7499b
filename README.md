# Thimbleberry-TRG

Thimbleberry-TRG is the DDR5 read-preamble and eye-mask trigger of a
four-channel scope acquisition ASIC, in ASAP7 at 1.0 GHz. Each of four lane
partitions (`trg_lane`) takes 16 8-bit ADC samples per core cycle, finds the
threshold crossings, matches the DDR5 read preamble on the lane set as DQS,
decides up to nine UIs per cycle with a one-tap DFE on the DQ lanes and tests
every corrected sample against a programmable eye mask. The top (`trg_top`)
broadcasts the strobe edges, qualifies the trigger, keeps 256 cycles of
history per lane in 12 SRAMs and streams each record out.

<img src="runs/img/trg_lane_routed.png" alt="trg_lane routed" height="300"> <img src="runs/img/trg_top_routed.png" alt="trg_top routed" height="300"> <img src="runs/img/trg_lane_eco_cells.png" alt="trg_lane ECO and spare cells" height="300">

The routed lane (left, 68.1 x 169.0 um) and the routed top (middle, 309.3 x
221.9 um) with its four lanes on the south edge, the spine, the row of 12
SRAMs and the north band (pictures from the 1.2 build of commit 627b8a3),
and the lane with the cells of the 1.1 ECO marked (right: spare cells white,
the hold repair red, from the 1.1 build of commit 1e866a0).

## Status

This is release 1.3: clock gates on the lane datapath cut the lane's power at TT on the workload
from 15.27 to 11.29 mW at 1.0 GHz (26%) and from 16.66 to 12.06 mW at 1.1 GHz (28%), and the top's
from 114.05 to 98.11 mW and 124.87 to 106.40 mW (SRAMs at the specification's 4 mW), on the
function, registers, ports, outline, pins, pin order and SRAM placement of 1.2, as a new layout from
RTL at 909 ps signed off at both grades (doc/release_notes.rst, runs/release_1_3.rst). Release 1.2
stays buildable at commit 0e4c5ce (`git checkout 0e4c5ce && make signoff`).

**trg_lane is signed off at both grades** (SIGNOFF PASS). **trg_top is OPEN at both grades** on
the two 'tool:' rows of earlier releases (parasitics and port_buffers of the abutted receive pins,
`make check-abutted` stands in) and on one row of the project's own: the top's control mutants come
to 12 of 20 against the bar of 14 after three attempts (runs/layout_1_3.rst). Every goal passes.
These figures come from `make signoff` on a clean clone of commit be709c3, which ended with exit 1
on one fault target alone (`eco-route-fault`, whose bad input b778084 mends; the target then
passed on that build). A whole run of a later commit was not made. The table of 1.2 below is kept
for reference; the 1.3 table is in doc/release_notes.rst.

The figures below are from one `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of commit 627b8a3 (runs/release_1_2.rst, runs/signoff.csv),
unless a row names another run. The 1.1 column is that of the release run of
commit 1e866a0. Later commits change documents only.

| Target | Specification | 1.2 at 1.0 GHz | 1.2 at 1.1 GHz | 1.1 at 1.0 GHz | Run |
|---|---|---|---|---|---|
| Samples per cycle, least over the lanes | 16 | 16 | 16 | 16 | sign-off bench, workload |
| UIs per cycle, least over the DQ lanes | 8 | 8 | 8 | 8 | sign-off bench, workload |
| Rx pins to trigger port | at most 26 cycles | 23 on the workload, 24 with a lane not enabled | the same cycles | the same | sign-off bench; runs/late_lanes.rst |
| Mutants caught, all and control | 85% and 70% | lane 100% and 95%, top 93.3% and 70% | the same | lane 100% and 95%, top 93.3% and 70% | sign-off mutants |
| Line and branch coverage | 90% | lane 100% and 99.7%, top 99.8% and 99.1% | the same | lane 100% and 99.7%, top 99.8% and 99.1% | sign-off coverage |
| Setup slack at SS, both modes | no violation; at 1.1 GHz aim +10 ps | lane +57.6 ps, top +114.6 ps | lane +31.5 ps, top +23.6 ps | lane +80.2 ps, top +89.7 ps | sign-off slack, goals |
| Hold slack at FF, both modes | no violation; lane at least +5 ps | lane +7.3 ps, top +11.3 ps | lane +7.3 ps, top +11.3 ps | lane +7.3 ps, top +11.3 ps | sign-off slack, goals |
| Flat timing, setup at SS and hold at FF | no violation; at 1.1 GHz aim +10 ps | func +115.8 and +7.4 ps, shift +574.9 and +7.4 ps | func +24.8 and +7.4 ps, shift +483.9 and +7.4 ps | func +72.3 and +7.4 ps | `make checks` |
| rx capture skew, insertion, data spread (SS, worst lane) | 80 ps, 350 ps, 40 ps | 4.0, 154.4, 3.4 ps | 4.0, 154.4, 3.4 ps | 4.0, 154.4, 3.4 ps | doc/capture_table.rst, doc/capture_table_1g1.rst |
| core_clk skew and insertion over the hierarchy | 100 ps, 600 ps | 51.2, 417.6 ps | 51.2, 417.6 ps | 50.8, 417.5 ps | `make checks` |
| Static IR drop at the assumed bumps | 0.4% lane, 1.6% top | lane 0.23%, top 1.17% | lane 0.25%, top 1.28% | lane 0.23%, top 1.17% | sign-off ir |
| Static IR drop, top, bump grid moved by half a pitch | 1.6% | not run in 1.2 | 1.489% (VDD, east), 1.552% (VSS, north), 0.048% margin | 1.42% at most (1.0) | `make ir-bump-shifts` |
| Power at TT on the workload, lane and top | none given | 15.3, 148.0 mW | 16.7, 162.0 mW | 15.3, 147.9 mW | sign-off power |
| Leakage at TT, lane and top's own cells | none given | 0.059, 1.563 mW | the same cells | 0.057, 1.562 mW | sign-off power |
| SLVT share | at most 35% per level | lane 1.0%, top 3.0% | the same cells | lane 0.7%, top 2.9% | `make checks` |
| DRC and LVS | clean | clean, both levels | the same layout | clean | sign-off drc, lvs |
| Frozen against 1.1 | outline, pins, pin order, logic | unchanged at both levels; lane abstract unchanged | the same layout | | sign-off frozen, `make check-speed-abstract` |
| Cells added, removed, resized, moved; nets rerouted | | lane 79, 0, 125, 4; 647. top 1, 0, 13, 4; 262 | the same layout | | sign-off frozen |
| Utilization by the specification's definition | 54% lane, 52% top at the start | lane 57.8%, top 64.0% routed | the same | lane 57.8%, top 64.0% | `make checks` |
| Die area | lane 11,519 um2, top 68,649 um2 | lane 11,518 um2, top 68,649 um2 | the same | the same | sign-off goals |
| Scan chains, shift through every chain | within 10% of the mean | lane 4 x 2,059, top's own 515 to 516; 4 of 4 and 20 of 20 shift | the same | the same | `make checks` |
| Spare cells | | lane 680 in 40 clusters, top 272 in 16, as in 1.1 | the same | the same | sign-off frozen |

Costs against release 1.1:

* The lane's setup at 1.0 GHz falls from +80.2 ps to +57.6 ps. The ECO's hold
  pass padded 79 ends that its threshold swaps had brought under the 5 ps
  margin, one of them on the `strobe_in[53]` input path, whose budget follows
  the period, so that end now binds at both grades with the same slack. The
  lane's setup goal at 1.0 GHz is therefore the grades' +10 ps aim.
* 110 more SLVT cells in the lane and 10 more in the top.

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

Release 1.1 changes the top's align control by the patch in eco/, which
`make eco-src` applies to a copy of rtl/, so that rtl/ stays the 1.0 design
that the ECO starts from. Release 1.2 changes no RTL: no path at 909 ps
missed by logic depth that threshold swaps could not recover
(runs/grade_1g1_start.rst). The RTL is frozen at commit a169ed0, with two later changes that each had a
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
placed levels. The bench runs on the 1.1 sources of `make eco-src`. A clean
clone of commit b6e9693 passed it in 19.2 minutes with no environment but
PATH, HOME and CI, while a whole sign-off shared the machine, and a clean
clone of commit 0bc223b in 16.8 minutes on the machine alone.

The whole build and sign-off:

    make signoff

builds both levels of release 1.0 from synthesis to GDS and holds them to
eco/base_1.0.txt (`make check-base`), runs the ECO of release 1.1 on them
(`make eco`: the top's patch, the spare cells, the incremental route with the
routed repair, and the final databases, GDS and views in `build/eco/`), takes
release 1.2 from the results of its timing ECO (`RELEASE_RESULTS`,
`build/speed/` by default), writes the hand-off views of 1.2 at both speed
grades (`make handoff`, into `build/handoff/`: GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, SDC per mode and the pin order of each level; `make
handoff-base` writes those of 1.0), checks the bump feed points of the drop
analysis against the routed top, runs the whole sign-off of the lane and then
of the top at each grade, and then the project's own checks (`make -k
checks`: scan shift through every chain, the four-state run, SLVT share,
utilization, flat timing of the whole hierarchy with the receive table and
clock figures, the per-lane capture table that it writes into
doc/capture_table.rst, the abutted receive ports, the top timed from its
hand-off views against its sign-off slacks, and the proof of a mutant kept as
equivalent), the ECO's own checks (`make eco-checks`: the lane abstract
against 1.0, the spare cells, the top's chains, the patched and both routed
netlists proved against their RTL, the metal-only trial and the directed runs
of 1.1) and each check on a bad input of its own (`make check-faults`, `make
eco-faults`, among them the run `late_lanes` failing on the 1.0 RTL).
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

On a clean clone of commit 627b8a3, `make signoff SIGNOFF_FLAGS=--record
THREADS=8 SIGNOFF_JOBS=4` took 94 minutes on this 15-core machine and exited
0: trg_lane PASS and trg_top OPEN on the two items above at both grades,
every project check passing and every fault target failing as it should
(runs/release_1_2.rst).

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
| `rtl/` | SystemVerilog of both levels, one module per file, as in release 1.0 |
| `eco/` | release 1.1: the RTL patch, the record of the 1.0 base and the ECO's make rules |
| `speed/` | release 1.2: the make rules of the timing ECO for the 1.1 GHz grade |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per level for both modes and both grades, and the ECOs' flow-only guards |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations; the limits files are locked |
| `doc/` | specification, interface, integration notes, constraints, test plan, design review |
| `runs/` | the run table, run records and layout pictures |
