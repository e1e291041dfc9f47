==============================
R2 and R3: release runs of 1.1
==============================

Both runs are ``make signoff SIGNOFF_ARGS=--release`` followed by ``make handoff``, each in a fresh clone with an
empty build folder: R2 of 7334367, R3 of 923559c. Between the two, the only change is the run table's rows for the
ECO'd top, which R2 showed missing and which were recorded from R2's layout. ``make signoff`` now builds release 1.0
at both levels, signs both off, runs release 1.0's project checks, and then builds and signs off the ECO'd top of
release 1.1 and runs its project checks. Release bars leave the kit's extra DRC rules out above 10,000 cells.

Release 1.1
===========

Release 1.1 adds one register, ERR_LIMIT at 0x003C, above which a capture is not used by the LMS engine (*Esraj-EPD
specification*, LMS update and Release 1.1; *Esraj-EPD interface*). It is built as an ECO on the routed top of
release 1.0, whose partition is unchanged: 510 cells added, 205 removed, none resized or moved (record E1). ``rtl/``
stays as released, the RTL and bench changes are patches in ``eco/``, and ``make final-eco`` builds the ECO'd top
from the routed database of release 1.0.

.. figure:: ../doc/images/esraj_epd_eco_zoom.png

   The ECO on the routed top (run R3): new cells red, new nets orange, rerouted nets of release 1.0 blue.

The picture shows the north band of the ECO'd top (``make image-eco``), and ``doc/images/esraj_epd_eco.png`` shows
the whole top. The release's figures are those of R3.

* Signed off: ``epd_quad`` and ``esraj_epd`` of release 1.0, again from RTL to GDS, with ``SIGNOFF PASS`` at both
  levels.
* Not signed off: the ECO'd top passes every check of its sign-off configuration but one goal. It reroutes 1,257
  nets where the goal set from the patch before the run allows 1,200. Three attempts lowered the start's nets that
  the router moves aside, but not the total, and the goal stands in ``signoff/pending`` (record E1). Its verdict with
  the release bars is therefore not a pass. Every project check passes on the ECO'd top (``make checks-eco``), and
  ``make handoff`` delivers its views.
* Release 1.0's bench passes on release 1.1 but for its two probes of 0x003C as an unmapped address, which now reach
  ERR_LIMIT (``make eco-bench-1.0``, listed in ``signoff/pending``). This is the one change in behaviour with the
  limit at 0 that the specification states.
* The limit rule itself has a hazard, and no limit from 1 to 16 is safe at the allowed steps (record E1).

At release 1.1 the following are closed: the specification, reference model, frozen RTL of release 1.0, testbench,
constraints by mode, both levels routed to GDS with scan, clock trees and timing views, full sign-off runs from a
clean checkout with and without the release bars, the views for chip integration with the model check, the
integration notes, and the project's own checks, each of which ``make selftest`` shows failing on a planted fault.
For release 1.1 itself: the specification's change with its review (*Design review*, rows L1 to L13), the patches,
the model and bench of the limit rule, the ECO stage and its sign-off configuration, and the project's checks on the
ECO'd top.

R2
==

R2 took 30 min 53 s on 15 cores. Of that, 4 minutes went to both levels of release 1.0 to GDS, 7 to their two
sign-off runs, 9 to the strict antenna check of both GDS files, and 11 to release 1.1, of which the ECO itself takes
under a minute, its sign-off 3.5 and the strict antenna check of its GDS 5.5. With R3, ``make signoff`` with the
release bars takes 26 to 31 minutes on this machine's 15 cores. Without them, each sign-off run also applies the
kit's extra DRC rules, which run on one core each and took 72 minutes on the ECO'd top alone (run E1, beside another
full run).

R2 ended with exit 2, because of the ECO'd top::

    SIGNOFF PASS epd_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS esraj_epd: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL esraj_epd_eco (not signed off): 30 passed; failed: goals, record; not applicable: rebuilt, faults
       nets_rerouted fail 1257 (at most 1200)
       run error runs/signoff.csv has no row for esraj_epd_eco: run once with --record, and commit it

The run table's rows for the ECO'd top were then written by ``signoff run signoff/esraj_epd_eco.toml --record`` on
R2's build, with every group but drc (the kit's extra rules take over an hour on this layout). The same layout, built
on R1's build, had passed drc with the extra rules in 72 minutes (``PASS drc 3 of 3``). Every other step of R2
passed, and R2's layouts equal those on which the ECO was developed and R1's at both levels of release 1.0 (DEF,
netlist and chain files compared with cmp).

R3
==

R3 took 26 min 30 s for ``make signoff`` and 13 s for ``make handoff``, on 15 cores::

    SIGNOFF PASS epd_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS esraj_epd: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL esraj_epd_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults
       nets_rerouted fail 1257 (at most 1200)
    SIGNOFF PARTIAL esraj_epd_eco-bench10 (not signed off): 0 passed; open: bench, gatesim
    antenna_strict_markers_epd_quad 0 0 PASS
    antenna_strict_markers_esraj_epd 0 0 PASS
    antenna_strict_markers_esraj_epd_eco 0 0 PASS
    checks-eco: PASS

The ECO'd top's record check now passes (22 of 22 figures within 2% of the run table), and so do its frozen,
drc (release bars), lvs and levels checks. ``make signoff`` ended with exit 2, for the ECO'd top's goal alone, and
``make handoff`` with exit 0, delivering the ECO'd top's views into ``build/handoff``. R3's DEF, netlist and chain
files equal R2's for the ECO'd top and R1's at both levels of release 1.0.

.. list-table:: Project checks in R3
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1 (ECO'd top)
     - limit
   * - flat setup, func slow / hold, func fast
     - +0.210 / +0.056 ns
     - +0.104 / +0.053 ns
     - >= 0
   * - vclk skew, slow / fast
     - 0.413 / 0.226 ns
     - 0.428 / 0.235 ns
     - 0.6 ns
   * - hold buffers, top
     - 5.63%
     - 5.59%
     - under 10%
   * - timing models, setup slow / fast
     - 7.8 / 3.6 ps
     - 7.3 / 4.7 ps
     - 10 ps
   * - strict antenna markers
     - 0, 0
     - 0
     - 0

On R3's build ``make selftest`` failed each planted fault, those of the ECO's checks included (33 of 33, in 2 min 22 s),
and CI on a clean clone of 923559c passed 16 of 16 steps in 4 min 6 s.

CI (``make ci``) reads the tools' versions and runs the model's tests, sign-off's function checks of the top (lock,
design, bench, coverage, mutants) and the partition's lock and design checks, the patches of release 1.1 and the lock,
design, bench and mutant checks of the ECO's configuration on the patched copy, the four-state reset check of both
levels' RTL, the bench with the power checks and their self-tests, the partition flow through placement with its
equivalence proof and floorplan check, the top's placement on the placed partition's views with its flow and floorplan
checks, the self-tests of the floorplan and flow checks, and the early sign-off of both placed levels. It ends with a
line that counts the steps passed and failed.

What failed or went unchecked
=============================

* The ECO'd top misses its goal on rerouted nets (record E1), and with the release bars a listed item is not a pass,
  so its verdict stays FAIL on that one goal.
* Release 1.0's bench on release 1.1 fails its two probes of 0x003C as an unmapped address, listed as pending.
* The kit's extra DRC rules did not run in R2 or R3. The ECO'd layout passed them once, in a run of its own.
* Density and fill, as in release 1.0. The typical timing model is written and not compared with the block.
* Sign-off's mutant draws on the top count survivors, because its bench stays at the ports. Three of them change only
  the lane clocks or the tap reads and are caught by the bench's power checks (``make power-bench``). The removed
  resets of ``report_pin_q`` and of ``u_record``'s ``lms_dout_q`` change no output in any mode that the specification
  allows, which ``tb/README.rst`` reasons out, and the equivalence checker gave no answer on either, even on smaller
  jobs. Sign-off replaces the second when its own proof finishes within its time, so the top's figure is 27 of 30 on
  an idle machine and can be 26 of 30 on a slower or busier one. That still meets the floor of 85%, but with nothing
  to spare.
