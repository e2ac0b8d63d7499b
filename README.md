# Thimbleberry-TRG

Thimbleberry-TRG is the DDR5 read-preamble and eye-mask trigger of a
four-channel scope acquisition ASIC, in ASAP7 at 1.0 GHz. Each of four lane
partitions (`trg_lane`) takes 16 8-bit ADC samples per core cycle, finds the
threshold crossings, matches the DDR5 read preamble on the lane set as DQS,
decides up to nine UIs per cycle with a one-tap DFE on the DQ lanes and tests
every corrected sample against a programmable eye mask. The top (`trg_top`)
broadcasts the strobe edges, qualifies the trigger, keeps 256 cycles of
history per lane in 12 SRAMs and streams each record out.

<img src="runs/img/trg_lane_placed.png" alt="trg_lane placed" height="300"> <img src="runs/img/trg_top_placed.png" alt="trg_top placed" height="300">

The lane (left, 67 x 168 um core) and the top with its four lanes on the
south edge and the SRAM row to the north (right), both after detailed
placement.

## Status

The design is **not signed off**. The RTL, testbench, reference model,
constraints and the flow through detailed placement are in place for both
levels. Clock trees, routing, GDS and the whole sign-off run are open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per cycle, least over the lanes | 16 | 16 | bench workload, commit 166e32c |
| UIs per cycle, least over the DQ lanes at 8000 MT/s | 8 | 8.0 | bench workload, commit 166e32c |
| Rx pins to trigger port | at most 26 cycles | 23 (worst seen) | bench workload, commit 166e32c |
| Bench runs passing (`signoff --only lock,design,bench`) | 12 of 12, both levels | 12 of 12, both levels | commit 166e32c |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 15 of 20 control | `signoff --only mutants`, before commit 1aed662 |
| Line and branch coverage | 90% (from RTL freeze) | 99.75% and 98.65% | `signoff --only coverage`, before commit 1aed662 |
| Placed setup WNS at SS, lane | within 50 ps of the period | +117.4 ps, TNS 0 | `make place-lane`, commit 1aed662 |
| Placed setup WNS at SS, top | within 50 ps of the period | +101.5 ps, TNS 0 | `make place-top`, commit 1aed662 |
| SLVT share | at most 35% per level | lane 1.2%, top 0.7% (placed) | `make place-lane place-top`, commit 1aed662 |
| Lane cells | about 27,000 | 38,270 placed (37,536 synthesized) | commit 1aed662 |
| Top cells | about 14,000 | 6,752 placed | commit 1aed662 |
| Setup and hold at SS and FF, both modes, extracted | no violation | not run | open |
| rx capture skew, insertion, data spread | 80 ps, 350 ps, 40 ps | not run | open |
| core_clk skew and insertion | 80/100 ps, 350/600 ps | not run | open |
| Static IR drop | 0.4% lane, 1.6% top | not run | open |
| DRC and LVS | clean | not run | open |

Placed figures are at SS with scan flops, clock gates, 5% OCV and 30 ps
setup uncertainty, with ideal clocks. The lane is 39% over the planned cell
count even with four rectangles, the smallest accepted value; the preamble
matcher is the main reason (runs/mask_rects_4.rst).

## Building and testing

The test command, which `.ci/run` calls on a clean clone:

    make ci

It runs the model's self-test, regenerates the bench's cases and compares
them with the committed ones, runs the bench and mutants under the sign-off
command, takes the lane through global placement with its equivalence proof,
places both levels, holds them to the floorplan and scan targets, and runs the
early sign-off checks on both placed levels. Other targets: `make
place-lane`, `make views-lane`, `make place-top`, `make check`, `make images`.
`make -k checks` runs the project's own checks on the routed levels (scan
shift, four-state run, SLVT share, utilization and flat timing of the whole
hierarchy), and `make check-faults` runs each of them on a bad input of its
own.
`build/` is best a link to a folder outside the checkout; every result is
rebuilt from the committed files.

Needed on the machine: the sign-off command `signoff`, the synthesis, layout
and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD's
ASAP7 platform under `$FLOW_HOME`, Verilator, KLayout's Python module
(`$PYTHON_EXE`, for the pictures) and Python 3.11 with pytest.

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
