=====================
Building and checking
=====================

Every figure of the block comes from make, on a machine with the kit, the flow and the sign-off command installed.
Releases 1.0 to 1.2 are built in ``build/``, ``RELEASE=1.3`` on any level target builds release 1.3's in
``build/release-1.3/``, and ``GRADE=150`` the 150 MHz grade's in ``build/grade-150/``. Every check depends on the files it reads, so make first brings a stale netlist, DEF, SPEF or
GDS up to date, and for the final views that can mean running the back end.

Sign-off
========

``make signoff`` rebuilds both levels of release 1.0 from a clean checkout to GDS, runs the sign-off command on each,
and runs the project's own checks on the final netlists, parasitics and GDS files. It then builds release 1.1 with
``make final-eco``, signs off the ECO'd top, checks that the list of removed cells in its configuration is the stage's
own (``make eco-frozen-check``), runs release 1.0's bench on it (``make eco-bench-1.0``) and the project's checks on
it (``make checks-eco``).

Release 1.2 follows in the same way on release 1.1's ECO'd top: ``make final-eco12``, its sign-off,
``make eco12-frozen-check``, release 1.0's and 1.1's benches (``make eco12-bench-1.0 eco12-bench-1.1``) and
``make checks-eco12``.

Releases 1.0 to 1.2 are one of three lanes that run side by side, each in its own build folder and with its own log
in ``build/signoff-lanes/``, whose contents follow in the run's output once every lane has ended. Before the lanes,
``make signoff`` makes what the other two take from release 1.0's folder: release 1.0's synthesis of both levels,
which sets their outline, and the patched sources of releases 1.1 and 1.2. The grade's lane runs
``make GRADE=150 signoff-levels``, which lays out both of its levels, signs them off and runs every project check on
them, then its hold analysis, and then the grade's ECO with the reset mend, ``make GRADE=150 signoff-eco150``.
Release 1.3's lane runs ``make RELEASE=1.3 signoff-levels`` and its hold analysis,
the spare check on the tree-stage and routed layouts (``check-spares-tree-quad``, ``-top``,
``check-spares-routed-quad``, ``-top``), the rehearsals of a metal-only change (``metal-change``,
``metal-change-aside``) and the spare check's self-tests (``selftest-spares``), and then release 1.3.1: the proof of
its change against the resynthesized RTL (``make RELEASE=1.3 eco131-proof``), which needs release 1.3's routed top
and so runs ahead of the change's route, and ``make RELEASE=1.3 signoff-eco131``, and last release 1.3.2,
``make RELEASE=1.3 signoff-eco132``. Each of the two ECO sign-off targets builds its ECO'd top, signs it off, checks
its list of removed cells, runs the earlier release's bench on it, runs the project's checks and the reset edge
checks (``eco132-reset-edges``, ``eco150-reset-edges``) and their self-tests. A whole sign-off run of a level
waits for any other to end, so that one runs at a time. Once every lane has ended, the grade's outline and pins are
held to release 1.2's (``pins-150 selftest-pins-150``) and release 1.3's to release 1.0's
(``pins-13 selftest-pins-13``).

``SIGNOFF_ARGS=--release`` applies the release bars, which leave the kit's extra DRC rules out above 10,000 cells.
In lanes, with every release to 1.3.2 and the grade with its ECO, the run took 2 hours 24 minutes on 15 cores and
the eight hand-offs 5 minutes more (run R9, record U1); the lane of releases 1.0 to 1.2 is the longest.
``SIGNOFF_ARGS=--record`` also renews ``runs/signoff.csv``.

The CI steps that ``make ci`` runs are listed in record R3, with the two that release 1.2 adds in record E2/R4 and the
grade's three (its synthesis, the partition's placement with its flow checks, and its early sign-off run) in record
P1 to P6 and R5, and release 1.3's three (its synthesis, the partition's placement with its flow checks, its proof
against the RTL and the spare check, and its early sign-off run) in record B1 to B5 and R6. Release 1.3.1 adds two,
its patched sources and their function and bench (record K1 to K3). The proof of its change is not a CI step, because
it needs release 1.3's routed top. Release 1.3.2 and the grade's ECO add three each: their patched sources, their
function and bench, and the reset edge checks with their self-test (record U1).

Handoff
=======

``make handoff`` writes the views that chip integration receives into ``build/handoff/``, from the layouts of the
release in ``HANDOFF_RELEASE``, release 1.3.2, with release 1.3.1's spare tables. ``make handoff-1.3.2`` writes the
same into ``build/handoff-1.3.2/``. ``make handoff-1.3`` writes release 1.3's views into
``build/handoff-1.3/``, with a table of the spare cells of each level in ``spares/``. ``make handoff-1.3.1`` writes
release 1.3.1's into ``build/handoff-1.3.1/``, with the same tables after the change and the mask list. ``make handoff-1.2``,
``make handoff-1.1`` and ``make handoff-1.0`` write the earlier releases' into ``build/handoff-1.2/``,
``build/handoff-1.1/`` and ``build/handoff-1.0/``, and ``make handoff-150`` the grade's with the reset mend (the top
of its ECO eco150) into ``build/handoff-150/``. Each holds:

* the merged GDS
* the top's LEF and its Liberty models at the slow, typical and fast corners
* the final netlists, parasitics and constraints by mode of both levels
* a README of them

The views are checked against each other and against the kit, and name no tool.

Other targets
=============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - does
   * - ``synth-quad synth-top place-quad place-top``
     - build the levels, and with ``GRADE=150`` the grade's
   * - ``signoff-levels``
     - both levels to GDS, their sign-off runs and the project's checks on them, for the grade in ``GRADE``
   * - ``path-classes``
     - the worst path of each class of paths at each level, placed, or routed with ``CLASS_STAGE=final``
   * - ``RELEASE=1.3 check-spares-placed-quad``, ``-top``
     - the spare check on a placed level, also part of ``check-floorplan-quad`` and ``-top`` for release 1.3
   * - ``RELEASE=1.3 unit-slack``
     - each unit's worst slack on the routed levels and the change that a detour through a spare cluster leaves
   * - ``RELEASE=1.3 metal-change``
     - the rehearsal of a metal-only change on copies of both routed levels, with sign-off's frozen check
   * - ``RELEASE=1.3 image-spares``
     - the routed top with its spare cells marked
   * - ``pins-150``, ``selftest-pins-150``
     - hold the grade's outline and pins to release 1.2's, and fail on a planted pin
   * - ``report-quad report-top``, ``image-quad image-top``
     - print placed timing, draw the levels
   * - ``checks``, ``antenna-strict``, ``selftest``
     - run the project's own checks, and each of them on a planted fault
   * - ``power-bench``
     - the bench with the checks of the lane clocks and tap memory enables
   * - ``liberty-check``
     - the top's models at the slow and fast corners against the routed top on every port arc, also run by
       ``make signoff``
   * - ``hold-analysis``
     - the hold of each exposure that the specification names, before and after repair (records H1, H2)
   * - ``correlation``
     - the flow's final timing beside sign-off's, path by path, for the build in ``CORRELATION_BUILD`` (record C1)
   * - ``prove-report-pin``
     - tries to prove the record pin register without its reset equal to the design
   * - ``RELEASE=1.3 eco131-held``, ``eco131-ways``
     - release 1.3.1's held thin-path nets from release 1.3's extracted top, checked against the committed list, and
       each way's nets in its window by why they are held, with its ceiling
   * - ``RELEASE=1.3 eco131-proof``, ``eco131-route``, ``eco131``, ``eco131-timing``
     - release 1.3.1: the edits' netlist and its proof against the resynthesized RTL, the route of the touched nets
       with nets moved aside in the way ``ECO131_WAY`` (east-clear) and the moved nets' timing, the patched top's
       final views, and the timing of the change before and after
   * - ``RELEASE=1.3 eco131-plan``, ``eco131-masks``, ``checks-eco131``, ``selftest-eco131``, ``signoff-eco131``
     - release 1.3.1's rerouted nets by cluster against its configuration, its mask list, its project checks and
       self-tests, and its sign-off
   * - ``RELEASE=1.3 eco132-sources``, ``final-eco132``, ``image-eco132``, ``eco132-frozen``
     - release 1.3.2: apply its patches, build the ECO on release 1.3.1's routed top (the patch is written by
       ``flow/eco_resets.py`` and proved before placement), draw it, write its list of removed cells
   * - ``GRADE=150 eco150-sources``, ``final-eco150``, ``image-eco150``, ``eco150-frozen``
     - the same for the 150 MHz grade's ECO on its own routed top
   * - ``checks-eco132``, ``signoff-eco132``, ``checks-eco150``, ``signoff-eco150``
     - the project's checks of each, and its sign-off with every check
   * - ``eco132-reset-edges``, ``selftest-eco132-reset-edges``, ``eco150-reset-edges``, ``selftest-eco150-reset-edges``
     - every bench run with the reset edge checks and the power checks bound in, and the same on the RTL before the
       mend, which must fail
   * - ``skew-trace``
     - the vclk tree's ends and the late path into the record, for the top in ``CHECK_TOP_*``
   * - ``eco-sources``, ``final-eco``, ``image-eco``
     - apply the patches of release 1.1, build its ECO'd top, draw it
   * - ``eco12-sources``, ``final-eco12``, ``image-eco12``
     - the same for release 1.2, on release 1.1's ECO'd top
   * - ``checks-eco``, ``selftest-eco``, ``checks-eco12``, ``selftest-eco12``
     - the checks of each ECO'd top, and their planted faults
   * - ``eco-frozen``, ``eco12-frozen``, ``eco-goals``, ``eco12-goals``
     - write the list of removed cells for each ECO's sign-off configuration, print a patch's a-priori size

Folders
=======

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - folder
     - contents
   * - ``doc/``
     - specification, interface, port budgets, design review, integration notes, this note
   * - ``rtl/``
     - SystemVerilog of release 1.0, one module per file
   * - ``eco/``
     - the patches of releases 1.1 and 1.2 to ``rtl/`` and ``tb/``, and their model cases
   * - ``model/``
     - Python reference model and the generator of ``tests/cases/``
   * - ``tb/``
     - self-checking testbench
   * - ``constraints/``
     - SDC by level and mode, and the periods and budgets of each grade
   * - ``flow/``
     - flow settings and hook scripts by level
   * - ``scripts/``
     - the project's own checks
   * - ``signoff/``, ``designs/``
     - sign-off configuration and the design descriptions it reads
   * - ``runs/``
     - table of runs and their records
   * - ``tools/``
     - everything that names a particular tool
