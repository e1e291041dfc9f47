==============================
R2 and R3: release runs of 1.1
==============================

Both runs are ``make signoff SIGNOFF_ARGS=--release`` followed by ``make handoff``, each in a fresh clone with an
empty build folder: R2 of 7334367, R3 of 923559c. Between the two, the only change is the run table's rows for the
ECO'd top, which R2 showed missing and which were recorded from R2's layout. ``make signoff`` now builds release 1.0
at both levels, signs both off, runs release 1.0's project checks, and then builds and signs off the ECO'd top of
release 1.1 and runs its project checks. Release bars leave the kit's extra DRC rules out above 10,000 cells.

R2
==

R2 took 30 min 53 s on 15 cores and ended with exit 2, because of the ECO'd top::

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

On R3's build ``make selftest`` failed each planted fault, those of the ECO's checks included (33 of 33, in 2 min 22 s), and CI on
a clean clone of 923559c passed 16 of 16 steps in 4 min 6 s.

What failed or went unchecked
=============================

* The ECO'd top misses its goal on rerouted nets (record E1), and with the release bars a listed item is not a pass,
  so its verdict stays FAIL on that one goal.
* Release 1.0's bench on release 1.1 fails its two probes of 0x003C as an unmapped address, listed as pending.
* The kit's extra DRC rules did not run in R2 or R3. The ECO'd layout passed them once, in a run of its own.
* Density and fill, as in release 1.0. The typical timing model is written and not compared with the block.
