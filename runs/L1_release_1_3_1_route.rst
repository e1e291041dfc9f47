===============================================
L1: release 1.3.1's route with nets moved aside
===============================================

The route of release 1.3.1 may move start signal nets aside inside a way's window (*Esraj-EPD specification*,
Release 1.3.1, Plan of the route). Three attempts were run on release 1.3's routed top with
``make RELEASE=1.3 eco131-route ECO131_WAY=...`` (6 threads); the third closed.

Before the first attempt, the held list was made from release 1.3's extracted top (``make RELEASE=1.3 eco131-held``:
2,419 window nets, 143 held, 45 that may not get shorter, equal to the committed list), and the count was shown on the
rehearsal with one net forced aside (``make RELEASE=1.3 metal-change-aside``)::

    [INFO FLW-1452] The change's 2 nets and 1 nets moved aside are written, 3 in all; 173 movable nets were left as they were.
    eco_count: PASS: 2 nets of the change and 1 moved aside, 3 in all; nets_rerouted 3
    SELFTEST eco-count: PASS: the check failed the bad input with exit 1

Once the rules held nets with wire beyond the window, the rehearsal's window counted 60 movable nets, not 174, and the
stage refused its ways file (FLW-1444) until its ceiling was set to 60. With the third attempt's stage ``make RELEASE=1.3
metal-change-aside`` gives::

    [INFO FLW-1449] _03258_ must move aside: 2 Metal1 and Via1 elements kept.
    [INFO FLW-1428] The route leaves 0 violations of touched nets, after 1 rounds, 0 moved nets held again.
    [INFO FLW-1452] The change's 2 nets and 1 nets moved aside are written, 3 in all; 59 movable nets were left as they were.
    [INFO FLW-1414] .../esraj_epd_aside/esraj_epd_patched.def.tmp has 0 wiring faults and 0 violations, the start 0 and 0.
    PASS  frozen       12 of 12 items passed, 50 s
    eco_count: PASS: 2 nets of the change and 1 moved aside, 3 in all; nets_rerouted 3
    SELFTEST eco-count: PASS: the check failed the bad input with exit 1

Attempts
========

.. list-table::
   :header-rows: 1

   * - attempt
     - way and window
     - movable
     - moved
     - violations of routed nets
     - faults of moved nets
     - reason for the next
   * - 1
     - east (rules as first written)
     - 737
     - 219
     - 32
     - 47: 25 Metal1 or Via1 changed, 22 changed outside the window
     - violations at the memory's pin row on moved nets into the memory, free tracks against start wire, the leg
       over the memory's south edge on Metal5 shorting a moved net at (2003.2, 1876.0)
   * - 2
     - east-round (memory nets held, only nets wholly inside the window, free tracks at spacing, Metal5 blocked
       over the memory)
     - 328
     - 63
     - 11 (12 with the names read in one form)
     - 37: 36 Metal1 or Via1 changed, 1 shorter on a thin-hold path by 0.01 um
     - every violation in the pocket of cluster vclk_01, (2017.3, 1848.3) to (2031.0, 1865.8), between nets moved
       there and the leg; the router re-lands the Via1s of the nets that it moves
   * - 3
     - east-clear (east-round less that pocket, whose nets stay held), Via1s put back in rounds
     - 301
     - 24
     - 0
     - 0
     - closed

Between the second and third attempts the stage was changed for review rows X1 to X6 (*Design review*, Review of
the route of release 1.3.1). Two ways of keeping Via1s were tried on the second attempt's way first. Held as special
wire of the net itself, the Via1s shut the router out of 733 pins, where it found no access, so the
route stopped before routing. Put back after the route, they took every Metal1 and Via1 change of the second
attempt's 63 moved nets away (59 Via1s on 40 nets) and left its 12 violations as they were, since that route was the
same. It also showed two nets of the change, ``_00854_`` and ``_00938_``, whose driver's Via1 the pruning had dropped,
and the pruning now keeps a Via1 on a kept pin.

The third attempt's route (``build/release-1.3/flow/esraj_epd_eco131/route/route.log``)::

    [INFO FLW-1443] Way east-clear: 881 nets with wire in the window, of which 12 of the change, 25 clock or supply, 188 into a partition or memory, 11 on thin paths and 344 with wire beyond it; ceiling 301.
    [INFO FLW-1450] Way east-clear: 301 nets may move aside, 167 free tracks kept beside held thin-path wire.
    [INFO FLW-1462] Round 1: the router leaves 0 violations of routed nets.
    [INFO FLW-1460] Round 1: 27 Via1s put back, then 0 markers left after mending.
    [INFO FLW-1463] Round 1: 4 moved nets whose Via1s the mending changed go back to their start and are held: _04485_ _04684_ u_lms\/error_q\[1\] u_record\/hold_data_q\[8\].
    [INFO FLW-1462] Round 2: the router leaves 0 violations of routed nets.
    [INFO FLW-1460] Round 2: 0 Via1s put back, then 0 markers left after mending.
    [INFO FLW-1428] The route leaves 0 violations of touched nets, after 2 rounds, 4 moved nets held again.
    [INFO FLW-1452] The change's 43 nets and 24 nets moved aside are written, 67 in all; 273 movable nets were left as they were.
    [INFO FLW-1461] Antennas of the 67 written nets: 0 break the rules.
    [INFO FLW-1414] .../esraj_epd_patched.def.tmp has 0 wiring faults and 0 violations, the start 0 and 0.
    eco_moved_timing: PASS: 24 moved nets keep every slack at or above 0.05 ns in 4 views
    SELFTEST eco-moved-timing: PASS: the check failed the bad input with exit 1
    eco_nets: the route's 67 touched nets are the plan's

The 24 moved nets changed their drawn length by -0.84 to +33.60 um, well inside the 100 um detour. Their worst
slack with that change as a load, all at once (``route/moved_timing.txt``), fell by 0.065 ns at most (``net2126``,
setup +0.873 to +0.808 ns) and stayed at or above +0.113 ns for hold.

Timing of the change
====================

``make RELEASE=1.3 eco131-timing`` times release 1.3 and release 1.3.1 with the same constraints at both corners and
in both modes, port budgets counted from the tree, and lists every net of the change, every moved net and every held
thin-path net, and the ten worst endpoints of each view (generated, ``runs/L1_release_1_3_1_timing.rst``). Worst
slack over the four views, in ns:

.. list-table::
   :header-rows: 1

   * - nets
     - setup before
     - setup after
     - hold before
     - hold after
     - largest loss
   * - the change's 43 (touched)
     - +1.506 (``net3440``)
     - +1.467 (``net3440``)
     - +0.171
     - +0.192
     - hold 0.068 ns (``_00828_``); the spare flop's output, unused before, now drives the chain
   * - the 24 moved
     - +0.572 (``_04486_``)
     - +0.571
     - +0.113 (``_02956_``)
     - +0.111
     - setup 0.091 ns (``net2126``)
   * - the 143 held
     - +0.040 (``_04587_``, the history path)
     - +0.045
     - +0.104 (``net5335``)
     - +0.103
     - setup 0.060 ns (``_02260_``), hold 0.081 ns (``_06836_``)

The top's worst setup endpoint is ``u_record/hold_data_q[49]`` before and after (+0.040 and +0.045 ns, slow,
functional), and its worst hold ``u_lms/word0_q[5]``'s scan input (+0.066 ns both, fast, functional). No listed net
has a negative slack after the change. These sessions use the project's constraints and the partition's timing
views; sign-off's own timing follows.

Sign-off of release 1.3.1
=========================

``make RELEASE=1.3 signoff-eco131 SIGNOFF_ARGS=--release`` on the third attempt's route, in the development build:

* The first sign-off run of ``esraj_epd_eco131`` (at 22d43b5) passed 31 items and failed ``record`` alone, since
  ``runs/signoff.csv`` had no row for the level. A run with ``--record`` over every group but ``drc`` wrote the row
  (committed in 1fff083), and the next full run with ``--release`` gave::

      PASS  frozen       13 of 13 items passed
              note: layer/Metal1: frozen.except allows 16 changes
      PASS  drc          3 of 3 items passed
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS esraj_epd_eco131: 32 passed; not applicable: rebuilt, faults
      eco_count: PASS: 43 nets of the change and 24 moved aside, 67 in all; nets_rerouted 67

  Sign-off's figures: setup +0.052 ns, hold +0.063 ns, IR drop 0.34%, workload power 151.5 mW, vclk skew 0.532 ns,
  lines 99.86% and branches 99.69%, mutants 26 of 30 and 19 of 20 control, no cell added, removed, moved or resized.
* Release 1.2's bench on release 1.3.1 (``eco131-bench-1.2``) stops at its first ID read in all 12 runs and on both
  netlists, as the change must; its 24 runs are listed misses in ``signoff/pending``, and the run reads PARTIAL with
  bench and gatesim open.
* ``make RELEASE=1.3 eco131-timing`` wrote the table above.

Project checks on the patched top with release 1.3's partition (``checks-eco131``, ``selftest-eco131``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both netlists with SPEF
     - setup +0.057 ns (slow, functional), hold +0.026 ns (fast, shift), PASS
   * - clock report
     - vclk skew 0.542 ns slow and 0.301 ns fast, sclk 0.542 and 0.318 ns, insertion 3.384 ns, partition offsets -0.016 to +0.050 ns,
       aclk_out +0.139 ns, PASS
   * - hold buffers, spares apart
     - 3.44% partition, 6.22% top, PASS
   * - reset X, RTL and netlists
     - PASS
   * - scan shift through every chain
     - 8 top chains (11,589 flops) and 2 partition chains (2,397), no wrong bit, PASS
   * - power bench, 12 runs with release 1.3.1's cases, ``register_map`` among them
     - PASS
   * - strict antenna deck on the GDS
     - 0 markers in 1,238 s, PASS
   * - timing models against the top's own timing
     - slow 6.7 / 0.1 / 5.0 / 3.6 ps, fast 3.9 / 0.1 / 1.8 / 1.0 ps (setup, hold, late and early clock to output),
       PASS
   * - equivalence of the delivered netlist to the resynthesized RTL
     - EQUIVALENT
   * - spare check after the change
     - FAIL at first on the two used spare flops, whose outputs now drive the change's gates besides the next scan
       element; after the check was mended for flops that a change uses, PASS, with 17 used and the rest free
   * - masks
     - Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5
   * - hold analysis by exposure
     - PASS
   * - self-tests: masks, spares (tie and, new, the chain of a used flop), net list, proof
     - PASS

The spare table after the change (``spares/esraj_epd.spares`` in the hand-off) gives the seven clusters' use: aclk_00
4 used and 7 free, aclk_01 1 and 10, aclk_03 3 and 8, vclk_02 2 and 9, vclk_16 1 and 10, vclk_17 1 and 10, vclk_21
5 and 6; the other 41 top clusters and the partition's four are as release 1.3 left them.

.. image:: ../doc/images/esraj_epd_eco131.png

Release 1.3.1's top (``make RELEASE=1.3 image-eco131``, from the development build's route): the change's nets
made from spare outputs in orange, the start's nets that it rerouted, its own and those moved aside, in blue. The
close view (``doc/images/esraj_epd_eco131_zoom.png``) spans x 551 to 1,894 um.

Masks and W4
============

``make RELEASE=1.3 eco131-masks`` compares the delivered GDS with release 1.3's layer by layer::

    LAYER 10/0 Metal2 drawing: 167 shapes of difference, 179.2343 um2
    LAYER 19/0 Via1 drawing: 16 shapes of difference, 0.5776 um2
    LAYER 29/0 Via2 drawing: 183 shapes of difference, 6.3194 um2
    LAYER 30/0 Metal3 drawing: 148 shapes of difference, 305.5487 um2
    LAYER 49/0 Via3 drawing: 98 shapes of difference, 3.4808 um2
    LAYER 50/0 Metal4 drawing: 66 shapes of difference, 153.4191 um2
    LAYER 66/0 Via4 drawing: 37 shapes of difference, 1.3357 um2
    LAYER 67/0 Metal5 drawing: 18 shapes of difference, 330.2810 um2
    MASKS Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5

W4 from the GDS: Metal1 does not change. The Metal1 enclosures of the new Via1s on the spares' open outputs, and of
the one taken off the emptied tie cell, lie wholly on the cells' own Metal1, which the DEF comparison of record K3
could not see. The change remakes eight masks, Via1 to Metal5; the 16 Via1 shapes are the change's own. ``make
handoff`` (release 1.3.1) wrote ``masks.txt`` with this list, the spare tables and the notes, in 107 s.

The wiring check as a hook
==========================

The sessions of a metal-only change (``flow/metal_eco.tcl`` and ``flow/metal_change.tcl``) counted wiring faults with
a command of the router's own. The count is now the procedure of a hook file among the tools, which both sessions
source from ``METAL_WIRING_TCL`` and stop without (FLW-1466 and FLW-1319; each was run once with the variable unset,
and the ECO stage once with a hook file that has no such procedure, and each stopped with exit 1). In the development
build ``make RELEASE=1.3 metal-change metal-change-aside eco131-route`` then ran again from the changed files
(4.5 minutes, beside R8b):

* release 1.3.1's route: routed DEF, net lists, moved list, start faults, plan check, moved nets' timing, patched DEF
  and edited netlist byte-equal to those before the change; the proof EQUIVALENT again; the later stages were not run
  again, since their input is byte-equal;
* the rehearsal with one net moved aside: every file byte-equal, frozen 12 of 12, ``eco_count`` PASS (3 = 2 + 1) and
  its self-test;
* the rehearsals of release 1.3 at both levels: routed DEF, nets and start faults byte-equal to R7b's, and the patched
  and moved DEF files equal to R7b's but for the path in their first comment; frozen 12 of 12 at both levels, and the
  wiring check's and the frozen check's self-tests failed their moved copies as they must.

Release run R8a
===============

R8a was started as ``make signoff SIGNOFF_ARGS=--release`` and then every handoff target, from a clean clone of
1fff083 with an empty build folder, and stopped by hand after 59 minutes. In that time it rebuilt and signed off
release 1.0 (``epd_quad`` and ``esraj_epd`` SIGNOFF PASS, DEF files byte-equal to R7's, md5 58bbd60b... and
285c937b..., and the GDS layer XOR of ``scripts/mask_changes.py`` against R7's empty on all 33 and 38 layers) and
was in release 1.0's strict antenna deck. R7a took about 2.5 hours for releases 1.0 to 1.2 alone, and the strict deck
takes 10 to 20 minutes a level, so a whole run is about five and a half hours, which did not fit this session with
the time needed to land. R8a was therefore stopped, and the tag v1.3.1 is not set; release 1.3.1's sign-off and checks
above are from the development build, which the route's rule rebuilt from committed files in this session. The later
starts of the release run are in record R8b to R8d.

Continuous integration
======================

``.ci/run`` from a clean clone of 504a630 with no HOME: 27 steps passed, 0 failed, in 11 min 17 s on this machine
(``scripts/ci_steps.sh`` now runs its lanes side by side; the longest, release 1.0's and 1.3.1's function runs, took
11 minutes). The run before the lanes, on the stop check's machine, took 1,670 s.

What failed or went unchecked
=============================

* A release run that ends: R8 ended in the next session, and 1d2e9f3 is tagged v1.3.1 (record R8b to R8).
* The held list and the moved nets' timing check time ports with the flow constraints' own budgets, not counted from
  the tree as sign-off counts them; the timing table and sign-off do count them so. Both were run again by hand with
  the budgets counted from the tree (a copy of ``flow/eco_slacks.tcl`` that sets ``::clock_tree_built`` and
  ``::sdc_corner``, outside the repository): the held list is the committed one less ``net4347``, whose hold miss
  is an artefact of the raw budgets, so the committed list is the stricter; and the 24 moved nets keep every slack at
  or above 0.05 ns in all four views. The stage's own session still uses the raw budgets, because changing it would
  change the held list and the ceilings that the route was run with.
* Release 1.2's bench on release 1.3.1 stops at its first ID read, so nothing after it is compared on release 1.3.1;
  release 1.3.1's own bench runs release 1.2's cases with the new ID.
* The checks of the first sign-off round ran with ``RTL_DIR`` on the command line, which re-synthesized release 1.0's
  top from release 1.3.1's RTL in the development build before it was stopped; the build was put back from R7b's
  byte-equal files (floorplan and placement of release 1.3's partition) and the fixed rule was run. Later a
  scratch script made from a forced dry run re-made release 1.2's patched copies and re-synthesized release 1.3's top
  before it was stopped; the netlist is byte-equal to R7b's, and the files' dates were set back.
* The put-back of Via1s draws a short Metal2 wire between the router's place and the start's; its legality rests on
  the router's mending, the patched level's check (0 violations) and sign-off's DRC, not on a check of its own.
