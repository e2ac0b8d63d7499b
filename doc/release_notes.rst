Thimbleberry-TRG release notes
==============================

Release 1.0
-----------

Release 1.0 is the DDR5 read-preamble and eye-mask trigger with four hardened
lane partitions (``trg_lane``) under the top (``trg_top``), in ASAP7 at
1.0 GHz, routed to GDS at both levels. Its figures are those of the whole
``make signoff`` run on a clean clone of commit 7ad5c56 (runs/signoff.csv,
runs/release_run.rst).

Contents
~~~~~~~~

* RTL of both levels (rtl/), frozen at commit a169ed0 with two later changes:
  the test clock mux as one AO22 with each clock on one pin (review finding
  R3-4) and the ring node's core side held off while the ring reset pin is
  low (run finding RUN-3).
* The self-checking testbench, the reference model and the generator of its
  sixteen runs (tb/, model/, tests/cases/).
* Constraints of both modes (constraints/), the layout flow (flow/), the
  sign-off configurations (signoff/) and the project's own checks
  (scripts/).
* The hand-off views that ``make handoff`` builds for both levels: GDS, LEF,
  Liberty at SS, TT and FF, the routed netlist, SPEF, the SDC of each mode and
  the pin order, with the per-lane capture table in the integration notes.
* The specification, the interface, the integration notes, the constraints
  notes, the test plan and the design review (doc/).

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ====================== =====================
Figure                                  trg_lane               trg_top
======================================= ====================== =====================
Verdict                                 SIGNOFF PASS           SIGNOFF OPEN (two tool items)
Setup slack at SS                       +80.1 ps               +89.1 ps
Hold slack at FF                        +0.8 ps                +11.3 ps
Static IR drop                          0.23%                  1.17%
Power at TT on the workload             15.2 mW                147.6 mW
Synthesized cells                       37,526                 6,117
Die area                                11,518 um2             68,649 um2
======================================= ====================== =====================

Flat timing of the hierarchy gives setup +78.0 ps at SS and hold +7.4 ps at
FF, core_clk skew 49.1 ps and insertion 416.0 ps, and the receive table of
doc/capture_table.rst meets its budgets in all four lanes at SS and FF (data
spread 3.4 ps at SS).

Open items
~~~~~~~~~~

* ``trg_top`` is not signed off by the sign-off command. Its run is OPEN on
  two items in signoff/pending, both marked as faults of the command: the 524
  receive nets whose top pin lies on the lane pin below it with no wire are
  read as unrouted (``parasitics``), and the 520 receive inputs that reach a
  lane pin are read as unbuffered (``electrical:port_buffers``). The lane's
  own run passes port_buffers for the same pins. ``make check-abutted``
  stands in for both and passes.
* ``signoff run --release``: on trg_lane it gave SIGNOFF PASS (27 checks). On trg_top it gave SIGNOFF FAIL (27 passed; failed parasitics and electrical, the two tool items, which a release does not let stand open).

Known limits
~~~~~~~~~~~~

* Figures that touch the SRAMs are estimates, because the SRAM has a
  typical-only timing view.
* The top's drop is analysed at the assumed bump grid and with the grid moved
  by half a pitch in x, in y and in both (worst 1.415% against 1.6%). Other
  offsets were not held: at 2 um east and 14 um north the top dropped 1.948%.
  The integration notes (Power feed) hold the chip to the four analysed
  positions.
* The lane is 39% over the requirements' estimate of 27,000 cells; the
  preamble matcher takes a third of it (runs/unit_sizes.rst).
* A lane that is not enabled and reaches READY with a later rx phase than
  the enabled lanes sets ``align_error`` and stays out of the run until the
  next restart. The model counts words and does not place a later rx phase.
* Whether an apply cut by a ring reset takes effect is open in the
  interface; the runs keep shadow and active settings equal there.
* The mutant survivors kept as equivalent are argued in the test plan; only
  one of them (``fill_count`` bit 6) is proved. Four runs stand in an extra
  bench, which the sign-off command runs in its coverage and mutants checks
  but not at a release.
* The top's flow is sensitive to changes of the lane's views: the hold cells
  and the global route overflow moved by hundreds of cells and several edges
  between trial builds (runs/top_hold.rst, runs/scan_balance.rst).
