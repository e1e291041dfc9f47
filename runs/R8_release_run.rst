==========================================
R8b to R8: release runs of release 1.3.1
==========================================

The release run of release 1.3.1 is ``make signoff SIGNOFF_ARGS=--release`` and then, one after the other,
``make handoff``, ``handoff-1.3.1``, ``handoff-1.3``, ``handoff-1.2``, ``handoff-1.1``, ``handoff-1.0`` and
``handoff-150``, in one run from a clean clone with an empty build folder, neither split nor stopped. R8, the last
section, is the run that ended. The starts before it did not:

* R8a (1fff083, record L1) was stopped by hand after 59 minutes, having signed off release 1.0.
* R8b (6e95fa8) was cut off more than 74 minutes in, when the machine that ran it was shut down. It had signed off
  release 1.0 at both levels with DEF files byte-equal to R7's and a GDS layer XOR against R7's that was empty on
  all 33 and 38 layers; its build went with that machine, as R7's had.
* R8c (86d6d73), below, ran on this machine (15 cores, 47 GB) from 21:26 UTC on 24 December and was stopped by hand
  at 01:02 UTC, 3 hours 36 minutes in, in release 1.3's partition placement, when it was plain that the rest would
  not end before this session had to land. It had signed off releases 1.0 to 1.2 and the grade, with every project
  check of them.
* R8d (3bdb781), the release run in three lanes side by side, was started at once from a new clean clone; it is
  described after R8c.
* R8 (1d2e9f3), in lanes, ran whole in the next session.

R8c ran ``make signoff`` as it stood at 86d6d73, every release in one line. Releases 1.0 to 1.2 took 2 hours 28
minutes (21:26 to 23:54) and the grade 68 minutes (to 01:02); the strict antenna deck took 8 minutes a partition and
20 to 22 minutes a top, on one core, and the machine's load average, where it was sampled, stayed under 8 of its
15 cores.
Release 1.3 and 1.3.1 and the seven hand-offs would have taken about three hours more, so a whole run in one line is
about six and a half hours, more than a working session leaves once the work before and after it is counted. Hence
the lanes (3bdb781, below).

Sign-off's locked limits
========================

Sign-off compares a level's limits with the specification's locked ones when they stand beside the clone. They did
not for R8c's first 41 minutes, so release 1.0's two levels were signed off with that item not applicable; they were
put beside the clone before release 1.1's top was signed off, and every later level compared them. Release 1.0's item
was then run alone for both levels on R8c's clone (``signoff run --only lock``, each into a folder of its own): 3 of 3
items passed at each.

Levels of R8c
=============

Setup is the slow corner's and hold the fast corner's, in the functional mode, as sign-off reports them. DEF files
are the delivered ones of each
level. R7 and R7b gave the first eight digits of their md5 for release 1.0 (through R8a) and release 1.3; no earlier
md5 was written for the other levels, so R8c's stand as the reference for the next run.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - DEF md5
     - against earlier runs
   * - ``epd_quad`` (release 1.0)
     - SIGNOFF PASS: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     - +0.673 / +0.059
     - ``58bbd60be8e7ccf732549d905bde4d70``
     - equal to 58bbd60b (R7, R8a)
   * - ``esraj_epd`` (release 1.0)
     - SIGNOFF PASS: 30 passed; not applicable: lock, frozen, rebuilt, faults
     - +0.326 / +0.070
     - ``285c937b5bf98fa0d9112f4054924939``
     - equal to 285c937b (R7, R8a)
   * - ``esraj_epd_eco`` (release 1.1)
     - SIGNOFF FAIL: 31 passed; failed: goals; not applicable: rebuilt, faults
     - +0.225 / +0.071
     - ``8a458799244a86e5ac0af358ed7b4272``
     - none written
   * - ``esraj_epd_eco12`` (release 1.2)
     - SIGNOFF PASS: 32 passed; not applicable: rebuilt, faults
     - +0.075 / +0.069
     - ``b650dcbce0ec6b9318f14e0826d148dd``
     - none written
   * - ``epd_quad_150`` (grade 150)
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - +0.261 / +0.058
     - ``cb9d19f4e293ccd3db73ee1d84c9641b``
     - none written
   * - ``esraj_epd_150`` (grade 150)
     - SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults
     - +0.048 / +0.087
     - ``75339f136f2a17c8550af0bac43902d7``
     - none written

Release 1.1's ECO'd top fails sign-off on ``nets_rerouted`` alone, its listed miss (record E1). The runs of the
earlier releases' benches on releases 1.1 and 1.2 (``esraj_epd_eco-bench10``, ``esraj_epd_eco12-bench10`` and
``-bench11``) end PARTIAL with their listed misses open.

Project checks
==============

Every project check of release 1.0 and of the grade passed in R8c: flat timing in both modes at both corners, skew,
insertion and partition offsets, the hold-buffer share, reset X on RTL and netlists, the scan shift through every
chain, the power bench, the timing models, the strict antenna deck (no marker at any level), and for the grade its hold
analysis and ``pins-150`` with its self-test. Releases 1.1 and 1.2 passed their frozen checks (205 and 15 removed
cells as listed), their proofs (EQUIVALENT) and every check of ``checks-eco`` and ``checks-eco12`` but the hold
analysis below. The 350 figure lines that the checks printed all read PASS, and no make target failed but the two hold
analyses.

The hold analyses of releases 1.1 and 1.2 (``eco-hold-analysis`` and ``eco12-hold-analysis``, inside
``checks-eco`` and ``checks-eco12``) stopped at once in R8c, on a library that their sign-off sessions name. Sign-off
(version 1.6d) writes copies of libraries inside its run folder and names them in its session script; the analysis,
which reads an ECO'd top's run under the release top's name, mapped those paths by the clone's build folder first, to
a folder that does not exist there. Every other check of both releases passed in R8c. The mapping was changed in
aac232f (a path inside the sign-off run folder is mapped by that folder first), and both analyses were run again on
R8c's layouts with the changed script, by the command that make gives them, into a folder of their own: PASS, worst
hold +0.071 ns (release 1.1) and +0.069 ns (release 1.2), each session agreeing with sign-off's slack on every
endpoint (5,558 and 5,574 functional, 4,667 and 4,683 shift endpoints).

Layouts against earlier runs
============================

A GDS carries its write time, so GDS files are compared by the layer XOR of ``scripts/mask_changes.py``. No earlier
run's GDS is left on this machine: R7's builds and R8b's went with the machines that ran them. R8c's GDS files are
compared with R8d's below.

The release run in lanes
========================

R8c's times show where a release run goes: each level waits for the one before, although the grade and release 1.3
take from release 1.0's folder only release 1.2's patched sources and release 1.0's synthesis (which sets their
outline), as R8c's log of the grade shows. ``make signoff`` (3bdb781) now makes those first, then runs three lanes
side by side, each in its own build folder and with its own log: releases 1.0 to 1.2 in order; the grade and its
hold analysis; release 1.3, its hold analysis, spare checks and rehearsals, then release 1.3.1's proof, route,
sign-off and checks. The outline and pin checks of the grade and of release 1.3, which read release 1.0's and 1.2's
layouts, come after every lane. A whole sign-off run of a level takes a lock, so that one whole sign-off runs at a
time. By R8c's times the longest lane, releases 1.0 to 1.2, takes about two and a half hours, so that a whole release
run with its hand-offs should take about three hours, and R8d (below) puts it at three and a half. A dry run of
``make signoff`` from a clean tree exits 0 and writes nothing.

R8d: the first run in lanes
===========================

R8d is the same release run from a clean clone of 3bdb781, with the locked limits beside the clone from the start,
started at 01:03 UTC on 25 December, five seconds after R8c was stopped. Before the lanes it made release 1.0's
synthesis of both levels and the patched sources of releases 1.1 and 1.2 in 9 seconds, and each lane then found them
made (``is up to date``, ``Nothing to be done``) whenever it asked for them. It was stopped by hand at 02:54 UTC,
1 hour 51 minutes in, for this
session to land, with no lane of releases 1.0 to 1.2 past release 1.1's sign-off run.

.. list-table::
   :header-rows: 1

   * - level
     - R8d
     - setup / hold (ns)
     - report written
     - DEF md5
     - against R8c, R7b and L1
   * - ``epd_quad`` (release 1.0)
     - SIGNOFF PASS, 30 items, lock among them
     - +0.673 / +0.059
     - 01:34
     - ``58bbd60be8e7ccf732549d905bde4d70``
     - equal to R8c's; GDS layer XOR against R8c's empty on 33 layers
   * - ``esraj_epd`` (release 1.0)
     - SIGNOFF PASS, 31 items, lock among them
     - +0.326 / +0.070
     - 02:14
     - ``285c937b5bf98fa0d9112f4054924939``
     - equal to R8c's; GDS layer XOR empty on 38 layers
   * - ``epd_quad_150`` (grade)
     - SIGNOFF PASS, 30 items
     - +0.261 / +0.058
     - 01:26
     - ``cb9d19f4e293ccd3db73ee1d84c9641b``
     - equal to R8c's; GDS layer XOR empty
   * - ``esraj_epd_150`` (grade)
     - SIGNOFF PASS, 31 items
     - +0.048 / +0.087
     - 02:00
     - ``75339f136f2a17c8550af0bac43902d7``
     - equal to R8c's; GDS layer XOR empty
   * - ``epd_quad_13`` (release 1.3)
     - SIGNOFF PASS, 30 items
     - +0.678 / +0.028
     - 01:17
     - ``763c3d8beeed85e42a5e439949465248``
     - first eight digits equal to R7b's; figures equal to R7's
   * - ``esraj_epd_13`` (release 1.3)
     - SIGNOFF PASS, 31 items
     - +0.047 / +0.063
     - 01:47
     - ``f001f9bb5b3f3691f9c5585e11bfd0b6``
     - first eight digits equal to R7b's; figures equal to R7's
   * - ``esraj_epd_eco131`` (release 1.3.1)
     - SIGNOFF PASS, 32 items
     - +0.052 / +0.063
     - 02:43
     - ``0d02197feb275bf8d4bf6c626522682b``
     - figures equal to L1's sign-off; no earlier md5 written

The grade's lane ended at 02:35 with exit 0, 1 hour 32 minutes in: both levels signed off, every project check of
both and the hold analysis passed. Release 1.3's lane signed off both levels with every project check and the hold
analysis, passed the spare checks, both rehearsals and their self-tests, proved release 1.3.1's change (EQUIVALENT),
routed it (``eco_count``: 43 nets of the change and 24 moved aside, 67 in all, ``nets_rerouted`` 67, as in L1; the
moved nets keep every slack at or above 0.05 ns in four views), signed off ``esraj_epd_eco131`` (SIGNOFF PASS, lock
among its 32 items) and ran release 1.2's bench on it with its listed misses; it was in ``checks-eco131``, past flat
timing, the clock report, hold buffers, reset X, the scan shift and the power bench, and in the strict antenna deck,
when it was stopped. The lane of releases 1.0 to 1.2 had signed off release 1.0 with its project checks and was in
release 1.1's sign-off run.

Whole sign-off runs took the lock in turn: seven of them ended between 01:17 and 02:43, and release 1.0's top, whose
layout was ready at about 01:35, waited about 25 minutes for its run. The lane of releases 1.0 to 1.2 is therefore the
longest: by R8c's times and these waits, a whole run in lanes should take about three and a half hours with the
hand-offs, which a session can hold when it starts the run early. The grade's and release 1.3's lanes asked for release
1.0's folder only for the files made before the lanes, and found them made each time, as their logs show.

Continuous integration
======================

``.ci/run`` from a clean clone with no HOME, beside R8c: at 86d6d73, 27 steps passed, 0 failed, in 12 min 16 s; at
aac232f, 27 passed, 0 failed, in 13 min 58 s. Neither change touches a CI step.

R8: the release run
===================

R8 ran ``make signoff SIGNOFF_ARGS=--release`` in lanes and then every hand-off target, one after the other, from a
clean clone of 1d2e9f3 under ``/var/cache`` with the locked limits beside it, on this machine (15 cores, 47 GB), from
09:54 UTC on 25 December. Sign-off ended at 12:39 (2 hours 45 minutes) and the seven hand-offs at 12:44, each with
exit 0. The grade's lane ended at 11:02 and release 1.3's at 11:29, both with exit 0; the lane of releases 1.0 to 1.2
ended at 12:39 with exit 1. The outline and pin checks of the grade and of release 1.3 passed with their self-tests.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - DEF md5
   * - ``epd_quad`` (release 1.0)
     - SIGNOFF PASS
     - +0.673 / +0.059
     - ``58bbd60b...``, equal to R8c's
   * - ``esraj_epd`` (release 1.0)
     - SIGNOFF PASS
     - +0.326 / +0.070
     - ``285c937b...``, equal to R8c's
   * - ``esraj_epd_eco`` (release 1.1)
     - SIGNOFF FAIL: goals (1,257 nets rerouted against 1,200), the listed miss
     - +0.225 / +0.071
     - ``8a458799...``, equal to R8c's
   * - ``esraj_epd_eco12`` (release 1.2)
     - SIGNOFF PASS
     - +0.075 / +0.069
     - ``b650dcbc...``, equal to R8c's
   * - ``epd_quad_150``
     - SIGNOFF PASS
     - +0.261 / +0.058
     - ``cb9d19f4...``, equal to R8c's
   * - ``esraj_epd_150``
     - SIGNOFF PASS
     - +0.048 / +0.087
     - ``75339f13...``, equal to R8c's
   * - ``epd_quad_13``
     - SIGNOFF PASS
     - +0.678 / +0.028
     - ``763c3d8b...``, equal to R7b's and R8d's
   * - ``esraj_epd_13``
     - SIGNOFF PASS
     - +0.047 / +0.063
     - ``f001f9bb...``, equal to R7b's and R8d's
   * - ``esraj_epd_eco131`` (release 1.3.1)
     - SIGNOFF PASS, 32 items, the lock among them
     - +0.052 / +0.063
     - ``0d02197f...``, equal to R8d's

The earlier releases' benches on the ECO'd tops (release 1.0's and 1.1's, and release 1.2's on release 1.3.1) end
OPEN on their listed misses. Every project check of releases 1.0, 1.2, 1.3 and 1.3.1 and of the grade passed, and of
release 1.1 every one but its strict antenna check, which did not end: at 12:01 a command of this session that was
meant to stop the development build's own antenna checks stopped every running antenna check by name, release 1.1's
in R8 among them (``eco-antenna-strict ... Terminated`` in the lane's log). That check was run again alone in R8's
folder (``make eco-antenna-strict``, 12:16 to 12:30): ``antenna_strict_markers_esraj_epd_eco 0 0 PASS``. The lane's
exit 1 therefore comes from release 1.1's listed goals miss and that stopped check.

Release 1.3.1's lane ran whole without a failure, so R8 closes the release run of release 1.3.1, and 1d2e9f3 is
tagged v1.3.1. R8 was started early in its session and ended in 2 hours 51 minutes, within the estimate above.

What failed or went unchecked
=============================

* Release 1.1's strict antenna check in R8 was stopped by hand, by mistake, and passed when run again alone on R8's
  layout (above). No other step of R8 was stopped.
* The hold analyses of releases 1.1 and 1.2 stopped in R8c; they passed only when run again with aac232f's script.
  In R8 they ran with it and passed.
* GDS files of R8 were not compared with R8c's by layer XOR; the DEF files of every level are byte-equal to R8c's,
  R8d's or R7b's.
* Release 1.0's levels in R8c were signed off without the locked limits beside the clone (above); in R8 every level
  had them.
