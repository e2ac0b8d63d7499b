# Thimbleberry-TRG

Thimbleberry-TRG is the DDR5 read-preamble and eye-mask trigger of a
four-channel scope acquisition ASIC, in ASAP7 at 1.0 GHz. Each of four lane
partitions (`trg_lane`) takes 16 8-bit ADC samples per core cycle, finds the
threshold crossings, matches the DDR5 read preamble on the lane set as DQS,
decides up to nine UIs per cycle with a one-tap DFE on the DQ lanes and tests
every corrected sample against a programmable eye mask. The top (`trg_top`)
broadcasts the strobe edges, qualifies the trigger, keeps 256 cycles of
history per lane in 12 SRAMs and streams each record out.

<img src="runs/img/trg_lane_routed.png" alt="trg_lane routed" height="300"> <img src="runs/img/trg_top_routed.png" alt="trg_top routed" height="300">

The routed lane (left, 68.1 x 169.0 um) and the routed top (right, 309.3 x
221.9 um) with its four lanes on the south edge, the spine, the row of 12
SRAMs and the north band. Pictures from the build of the flow of commit a9003a7;
the outline is unchanged since.

## Status

**trg_lane is signed off** (SIGNOFF PASS, 26 checks). **trg_top is not
signed off by the sign-off command**: its run is OPEN on two items
that stand in `signoff/pending` as faults of the command, not of the design.
Both come from the receive pins of the top, which lie on the lane pins below
them with no wire: the command reads those 524 nets as unrouted
(`parasitics`) and the 520 receive inputs as unbuffered
(`electrical:port_buffers`), although the lane's own run finds a buffer or
delay cell behind each. The project's check `make check-abutted` stands in
for both and passes. Everything else passes at both levels, in both modes,
at SS, TT and FF. Release 1.0 is described in doc/release_notes.rst.

The figures below are from one `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of commit 7ad5c56 (runs/release_run.rst, runs/signoff.csv),
unless a row names another run. Later commits change documents only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per cycle, least over the lanes | 16 | 16 | sign-off bench, workload |
| UIs per cycle, least over the DQ lanes at 8000 MT/s | 8 | 8 | sign-off bench, workload |
| Rx pins to trigger port | at most 26 cycles | 23 (worst seen) | sign-off bench, workload |
| Bench runs | 12 of 12, both levels | 12 of 12 and the 4 extra runs, both levels | sign-off bench and mutants |
| Mutants caught, all and control | 85% and 70% | lane 30/30 and 19/20, top 28/30 and 14/20 | sign-off mutants |
| Line and branch coverage | 90% | lane 99.9% of lines, top 99.8% of lines; branches above 98% | sign-off coverage, also in CI |
| Setup slack at SS, both modes | no violation | lane +80.1 ps, top +89.1 ps | sign-off slack |
| Hold slack at FF, both modes | no violation | lane +0.8 ps, top +11.3 ps | sign-off slack |
| Flat timing of the hierarchy, setup at SS and hold at FF | no violation | func +78.0 ps and +7.4 ps, shift +575.8 ps and +7.4 ps | `make checks` |
| rx capture skew, insertion, data spread | 80 ps, 350 ps, 40 ps | 4.0 ps, 154.4 ps, 3.4 ps (SS, worst lane); 4.1 ps, 90.1 ps, 1.4 ps at FF | `make checks`, doc/capture_table.rst |
| core_clk skew and insertion in a lane | 80 ps, 350 ps | 26.6 ps, 285.9 ps (SS, worst lane) | `make checks` |
| core_clk skew and insertion over the hierarchy | 100 ps, 600 ps | 49.1 ps, 416.0 ps (SS) | `make checks` |
| Static IR drop | 0.4% lane, 1.6% top | lane 0.23%, top 1.17%, 1.42% with the bumps half a pitch off | sign-off ir; moved bumps from `make ir-bump-shifts` (commit 77baf9a) |
| DRC and LVS | clean | clean, both levels | sign-off drc, lvs |
| SLVT share | at most 35% per level | lane 0.8%, top 3.0% | `make checks` |
| Utilization by the specification's definition | 54% lane, 52% top at the start | lane 56.9%, top 62.3% routed | `make checks` |
| Die area (goal at RTL freeze) | lane 11,519 um2, top 68,649 um2 | lane 11,518 um2, top 68,649 um2 | sign-off goals |
| Scan chains within 10% of the level's mean, shift through every chain | all chains | lane 4 x 2,059 flops, top's own 513 to 514; 4 of 4 and 20 of 20 shift | `make check`, `make checks` |
| Top hold delay cells | half of 3,578 or fewer | 739 HB cells (798 hold cells, of them 434 on lane-to-top paths) | `make hold-report` |
| Lane cells | 37,500 synthesized, 40,800 routed (requirements: 27,000) | 37,526 synthesized | sign-off size, `make unit-sizes` |
| Top cells | 6,100 synthesized, 12,000 routed (requirements: 14,000) | 6,117 synthesized | sign-off size, `make unit-sizes` |
| Power at TT on the workload | none given | lane 15.2 mW, top 147.6 mW | sign-off power |

Costs against the figures before this release (flow of commit a9003a7):

* The lane's hold slack at FF is +0.8 ps against +6.8 ps, on ``ring_in[7]``
  in shift mode, whose port budget the router's timer reads more kindly than
  sign-off. The top's constraints already take such minimum port delays
  10 ps early in the flow (runs/top_hold.rst); the lane's do not yet, which is the next
  change.
* The top's hold slack at FF is +11.3 ps against +11.6 ps (runs/top_hold.rst).

The planned sizes are those of the frozen RTL with four rectangles, the
smallest accepted value. The lane is 39% over the requirements' 27,000
cells, and the preamble matcher alone takes 12,467, a third of the lane. The
specification (Planned sizes) breaks both levels down by unit
(runs/unit_sizes.rst). Figures that touch the SRAMs are estimates, since
the SRAM has a typical timing view only.

The locked limits give a planned size of 54,000 cells for the lane and 28,000
for the top, twice the requirements' 27,000 and 14,000. Sign-off's size
check, which allows 1.5 times the planned size, passes against either.

### RTL freeze

The RTL is frozen at commit a169ed0, with two later changes that each had a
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
placed levels. A clean clone of commit 7ad5c56 passed it in 13.6 minutes with
no environment but PATH, HOME and CI.

The whole build and sign-off:

    make signoff

builds both levels from synthesis to GDS, writes the hand-off views (`make
handoff`, into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC per mode and the pin order of each level), checks the bump feed
points of the drop analysis against the routed top, runs the whole sign-off
of the lane and then of the top, and then the project's own checks (`make -k
checks`: scan shift through every chain, the four-state run, SLVT share,
utilization, flat timing of the whole hierarchy with the receive table and
clock figures, the per-lane capture table that it writes into
doc/capture_table.rst, the abutted receive ports, the top timed from its
hand-off views against its sign-off slacks, and the proof of a mutant kept as
equivalent) and each check on a bad input
of its own (`make check-faults`). `SIGNOFF_FLAGS=--record` renews
runs/signoff.csv. On a clean clone of commit 7ad5c56, `make signoff
SIGNOFF_FLAGS=--record THREADS=6 SIGNOFF_JOBS=8` took 39 minutes on this
15-core machine: trg_lane PASS, trg_top OPEN on the two items above, every
project check passing and every fault target failing as it should
(runs/release_run.rst). `make hold-report` writes the top's hold cells by
path. Other targets: `make final-lane`, `make final-top`, `make
place-lane`, `make place-top`, `make check`, `make images-routed`, and `make
ir-bump-shifts`, which runs the top's drop analysis with the bump grid moved
by half a pitch (doc/integration.rst, Power feed). `build/`
is best a link to a folder outside the checkout; every result is rebuilt from
the committed files.

Needed on the machine: the sign-off command `signoff`, the synthesis, layout
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD's
ASAP7 platform under `$FLOW_HOME`, Verilator, KLayout's Python module
(`$PYTHON_EXE`, for the pictures and the GDS merge), Perl, and Python 3.11
with pytest. Which tool runs each step is in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench and the SRAM simulation model |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC per level for both modes |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | sign-off configurations; the limits files are locked |
| `doc/` | specification, interface, integration notes, constraints, test plan, design review |
| `runs/` | the run table, run records and layout pictures |
