Release 1.1 flow: sign-off, checks and hand-off on the ECO's results
====================================================================

Release 1.1 is built as an ECO on the routed 1.0 databases, so sign-off,
the project's checks and the hand-off views now read the ECO's results in
``build/eco/LEVEL/`` and the 1.1 sources that ``make eco-src`` writes into
``build/eco/src/``. Release 1.0 is still judged by the configurations at its
own commit.

What changed
------------

* ``signoff/trg_lane.toml`` and ``signoff/trg_top.toml`` read
  ``build/eco/LEVEL/6_final.{def,gds}``. The top's ``files.synth`` is the
  synthesis of the 1.1 RTL (``build/eco/trg_top/synth/1_synth.v``) and the
  lane keeps its 1.0 synthesis. ``design.json``, ``designs/trg_lane.json``,
  the lane macro's model and both extra benches list the 1.1 sources, and the
  extra benches gain ``+case=late_lanes`` and ``+case=apply_cut``.
* A ``[frozen]`` table holds each level to its rebuilt 1.0 DEF. Both keep
  pins, pin order and outline, and the lane keeps its logic too, with the
  spare cells (``spare_*``) excepted.
* ``[[goal]]`` rows: the lane's hold at FF at least +5 ps in both modes,
  setup at least +75.1 ps for the lane and +84.1 ps for the top (5 ps under
  1.0), the top's hold at least +6.3 ps, no cell of the lane removed, and the
  ECO's counts (cells added, resized and moved, nets rerouted) recorded.
* ``make signoff`` rebuilds the 1.0 base, holds it to ``eco/base_1.0.txt``
  (``make check-base``), runs ``make eco-src eco``, writes the 1.1 hand-off
  into ``build/handoff`` (the 1.0 one is ``make handoff-base``), runs both
  sign-offs, then ``make -k checks`` and every fault target. The checks read
  the ECO's netlists, DEFs, databases, SPEFs and lane LEF and the 1.1 RTL and
  testbench. The lane's per-mode SDC is written from ``constraints/trg_lane.sdc``
  alone, without the ECO's hold guard.
* ``make ci`` runs the bench on the 1.1 sources (``ci-bench`` and
  ``ci-early`` need ``eco-src``) and keeps the 1.0 lane flow through global
  placement with its equivalence proof.
* ``doc/capture_table.rst`` named the absolute folder of the clone and
  "with local changes". ``scripts/checks/capture_table.py`` now names its
  results as ``build/...`` wherever the build folder lies, and lists the files
  that differed from the commit.

The 1.0 base
------------

``eco/base_1.0.txt`` holds the hashes of ``6_final.def`` and ``6_final.v``
of both levels, leading comment lines left out, written by
``scripts/base_record.py``. The four hashes equal those of the 1.0 release
build of commit 7ad5c56. ``make check-base`` passes on this build folder and
``make check-base-fault``, a lane with one cell moved by one site, fails with
the differing file::

    FAIL base_record: build/checks/base_fault/trg_lane/6_final.def differs from the 1.0 base in eco/base_1.0.txt

Runs
----

No ECO stage had landed, so the ECO's outputs were stood in by copies of the
1.0 ``6_final.*``, ``final_views`` and top synthesis in ``build/eco/`` (the
top's GDS from the 1.0 release build). The figures below are therefore 1.0
figures read through the 1.1 paths. The frozen trials read the DEFs of the
spare, route and patch stages from trial builds of those stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``--only lock,design,bench``, both levels, 1.1 sources
     - 7e587f7
     - design and bench pass (lane 18 of 18 items, top 21 of 21)
   * - ``--only coverage``, top, 1.1 sources
     - dab870e
     - fails: the extra run ``late_ready`` reads ``c01000f2`` where its case expects ``c0100070``
   * - ``--only frozen``, lane after the spare stage
     - dab870e
     - PASS, 680 cells added, 40 logic changes allowed by ``spare_*``
   * - ``--only frozen``, lane after the ECO route stage
     - 7e587f7
     - logic, pins, pin order and outline unchanged with 275 cells added, 20 resized, 574 nets rerouted
   * - ``--only frozen``, top after the patch stage
     - 7e587f7
     - PASS, 32 cells added, 6 removed, 37 nets rerouted
   * - ``--only slack,goals``, lane stand-in
     - dab870e
     - goals fail on ``hold_slack_shift_FF_ns: 0.000757 (at least 0.005)``, setup +80.1 ps passes
   * - ``make -k checks`` and every fault target, stand-ins
     - dab870e
     - every check passes but ``check-handoff``, every fault target fails as it should
   * - ``make -k check-capture-table check-handoff`` and their fault targets, stand-ins
     - 7176d23
     - all pass, and each fault target fails as it should
   * - whole lane sign-off, stand-in
     - 048cdc9
     - FAIL: 24 passed; failed: coverage, mutants (``late_ready``), frozen (start is the final layout itself), goals (hold at FF +0.8 ps)
   * - ``make handoff`` and ``make handoff-base``
     - 7176d23
     - 20 views each, equal to the 1.0 release hand-off but for the date fields in the top's GDS headers

The first frozen runs listed ``hold*`` under ``except`` as well and failed
with ``2 frozen.except names that match no change: spare_*, hold*``. The
logic comparison takes hold cells as buffers, so only ``spare_*`` is listed.
A logic keep at the top fails on 16 changes named by nets of the base
(``crossing[75]``, ``sample[259]``, ``status_run[3]`` and
``u_align.align_start`` among them) rather than by the patch's cells, so the
top keeps pins, pin order and outline alone and its function rests on the
equivalence with the 1.1 synthesis.

At dab870e the flat timing still read the 1.0 SPEFs, which 7176d23 moved to
the ECO's. ``check-handoff`` failed at first against the sign-off run left in
this build folder, which judged an older layout::

    FAIL handoff_readback: trg_top/trg_top.gds is not the build/trg_top/6_final.gds that sign-off judged

Against the sign-off run of the 1.0 release build (``SIGNOFF_CHECKED``),
whose layout the stand-ins copy, it passes::

    PASS handoff views: 20 files in build/handoff
    PASS handoff_readback: both modes at SS and FF agree with sign-off

Flat timing on the stand-ins at 7176d23 against the 1.0 release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 release run
     - Stand-ins, 1.1 paths
   * - func SS hierarchy setup
     - +78.0 ps
     - +78.0 ps
   * - func FF hierarchy hold
     - +7.4 ps
     - +7.4 ps
   * - shift FF hierarchy hold
     - +7.4 ps
     - +7.4 ps
   * - rx skew, insertion, spread at SS
     - 4.0, 154.4, 3.4 ps
     - 4.0, 154.4, 3.4 ps

What failed or went unchecked
-----------------------------

* No whole ``make signoff`` was run, and the whole sign-off was run for the
  lane alone, on the stand-in. The rtl, equiv, gatesim, bench and record checks
  pass there, so the lane's 1.0 layout matches the 1.1 sources. ``make eco``
  comes with the ECO stages, so ``make signoff`` cannot run on this branch
  alone.
* On the stand-ins the frozen check stops with ``frozen.start is the final
  layout itself``, and the record check will need ``SIGNOFF_FLAGS=--record``
  once the ECO moves the slacks.
* The 1.0 case ``late_ready`` fails on the 1.1 RTL, and the cases
  ``late_lanes`` and ``apply_cut`` are not yet in ``tests/cases``, so coverage
  and mutants fail (the mutant runs stop at the clean run of ``late_ready``)
  until the cases are renewed. ``make ci`` was not run whole.
* ``doc/capture_table.rst`` was renewed by these runs from stand-ins and not
  committed. The release run writes it anew.

The stand-ins were replaced by the ECO's own results in the release run,
whose figures are in runs/release_1_1.rst.
