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
SRAMs and the north band, and the lane with the cells of the 1.1 ECO marked
(right: spare cells white, the hold repair red). Pictures from the 1.1 build
of commit 1e866a0.

## Status

This is release 1.1, an ECO on the routed databases of release 1.0
(doc/release_notes.rst). `make` rebuilds the 1.0 databases from the
unchanged rtl/, constraints/ and flow/ and holds them to the record of
their hashes (eco/base_1.0.txt); the ECO then patches the top's align
control from eco/align_start.patch, adds spare cells at both levels, routes
only the changed nets and runs the routed repair. The outline, the pins and
the lane's abstract are those of 1.0.

**trg_lane is signed off** (SIGNOFF PASS). **trg_top is not signed off by
the sign-off command**: its run is OPEN on two items that stand in
`signoff/pending` as faults of the command, not of the design, tried again
with sign-off 1.6d in this release. Both come from the receive pins of the
top, which lie on the lane pins below them with no wire: the command reads
those 524 nets as unrouted (`parasitics`) and the 520 receive inputs as
unbuffered (`electrical:port_buffers`), although the lane's own run finds a
buffer or delay cell behind each. The project's check `make check-abutted`
stands in for both and passes. Everything else passes at both levels, in both
modes, at SS, TT and FF, with the frozen outline, pins and pin order against
1.0 and the ECO's own slack goals.

The figures below are from one `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of commit 1e866a0 (runs/release_1_1.rst, runs/signoff.csv),
unless a row names another run. Later commits change documents only.

| Target | Specification | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Samples per cycle, least over the lanes | 16 | 16 | 16 | sign-off bench, workload |
| UIs per cycle, least over the DQ lanes at 8000 MT/s | 8 | 8 | 8 | sign-off bench, workload |
| Rx pins to trigger port | at most 26 cycles | 23 on the workload, 24 with a lane not enabled | 23 | sign-off bench; copies of `late_lanes` and `late_ready` (runs/late_lanes.rst) |
| Bench runs | 12 of 12, both levels | 12 of 12 and the 6 extra runs, both levels | 12 and 4 | sign-off bench and mutants |
| Mutants caught, all and control | 85% and 70% | lane 100% and 95%, top 93.3% and 70% | the same | sign-off mutants |
| Line and branch coverage | 90% | lane 100% and 99.7%, top 99.8% and 99.1% | lane 99.9% and 99.3% | sign-off coverage, also in CI |
| Setup slack at SS, both modes | no violation, and 1.1 within 5 ps of 1.0 | lane +80.2 ps, top +89.7 ps | +80.1 ps, +89.1 ps | sign-off slack, goals |
| Hold slack at FF, both modes | no violation; 1.1: lane at least +5 ps | lane +7.3 ps, top +11.3 ps | +0.8 ps, +11.3 ps | sign-off slack, goals |
| Flat timing of the hierarchy, setup at SS and hold at FF | no violation | func +72.3 ps and +7.4 ps, shift +573.9 ps and +7.4 ps | func +78.0 and +7.4 ps | `make checks` |
| rx capture skew, insertion, data spread | 80 ps, 350 ps, 40 ps | 4.0 ps, 154.4 ps, 3.4 ps (SS, worst lane); at FF 90.1 ps insertion | the same | `make checks`, doc/capture_table.rst |
| core_clk skew and insertion in a lane | 80 ps, 350 ps | 26.6 ps, 286.1 ps (SS, worst lane) | 26.6 ps, 285.9 ps | `make checks` |
| core_clk skew and insertion over the hierarchy | 100 ps, 600 ps | 50.8 ps, 417.5 ps (SS) | 49.1 ps, 416.0 ps | `make checks` |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.23%, top 1.17% | the same | sign-off ir |
| DRC and LVS | clean | clean, both levels | clean | sign-off drc, lvs |
| Frozen against 1.0 | outline, pins, pin order; lane logic | unchanged; lane abstract unchanged | | sign-off frozen, `make check-eco-abstract` |
| Cells added, removed, resized, moved; nets rerouted | | lane 975, 0, 21, 0; 752. top 316, 6, 1, 2; 1,859 | | sign-off frozen |
| SLVT share | at most 35% per level | lane 0.7%, top 2.9% | 0.8%, 3.0% | `make checks` |
| Utilization by the specification's definition | 54% lane, 52% top at the start | lane 57.8%, top 64.0% routed | 56.9%, 62.3% | `make checks` |
| Die area (goal at RTL freeze) | lane 11,519 um2, top 68,649 um2 | lane 11,518 um2, top 68,649 um2 | the same | sign-off goals |
| Scan chains within 10% of the level's mean, shift through every chain | all chains | lane 4 x 2,059 flops, top's own 515 to 516; 4 of 4 and 20 of 20 shift | top 513 to 514 | `make check`, `make checks` |
| Spare cells | | lane 680 in 40 clusters, top 272 in 16 | none | `make check-eco-spares`, runs/spare_cells.rst |
| Lane cells | 37,500 synthesized, 40,800 routed (requirements: 27,000) | 37,526 synthesized, 41,905 placed with spares | 37,526 | sign-off size |
| Top cells | 6,100 synthesized, 12,000 routed (requirements: 14,000) | 6,132 synthesized | 6,117 | sign-off size |
| Power at TT on the workload | none given | lane 15.3 mW, top 147.9 mW | 15.2 mW, 147.6 mW | sign-off power |

Costs against release 1.0:

* Flat timing of the hierarchy gives setup +72.3 ps at SS against +78.0 ps.
  Both levels alone are within 0.6 ps of 1.0, and the worst flat path was not
  examined in this release.
* The top's utilization rises from 62.3% to 64.0% and the lane's from 56.9%
  to 57.8%, for the spare cells and the lane's hold repair.
* With a lane not enabled that never reaches READY, every trigger takes the
  worst latency (runs/late_lanes.rst).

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
that the ECO starts from. The RTL is frozen at commit a169ed0, with two later changes that each had a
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
clone of commit 1e866a0 passed it in 19.6 minutes with no environment but
PATH, HOME and CI, beside the release run on the same machine, and a clean
clone of commit e3283aa passed it in 15.0 minutes on the machine alone.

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

In release 1.1, on a clean clone of commit 1e866a0, `make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8` took 54 minutes on this
15-core machine: trg_lane PASS, trg_top OPEN on the two items above, every
project check passing and every fault target failing as it should
(runs/release_1_1.rst).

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
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per level for both modes |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations; the limits files are locked |
| `doc/` | specification, interface, integration notes, constraints, test plan, design review |
| `runs/` | the run table, run records and layout pictures |
