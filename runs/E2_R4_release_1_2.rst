======================================
E2 and R4: release 1.2 as a second ECO
======================================

Release 1.2 changes the LMS update (*Esraj-EPD specification*, LMS update and Release 1.2): every tap and every capture
get dither words of their own, an error of one code or less moves no tap, and an error beyond ERR_LIMIT is used as the
limit instead of skipping the capture. The change lies in ``epd_lms`` alone, as ``eco/rtl-1.2.patch`` after release
1.1's patch, and is built as an ECO on the routed top of release 1.1. Runs E2 are the development of that ECO on the
development build, and R4 is the release run from a clean checkout.

The model, before and after
===========================

The closed-loop sweep of the model tests (*Esraj-EPD specification*, Step range) runs release 1.1's and release 1.2's
rules over 2,880 cases (every allowed step setting, levels 0 and 1, offsets of -120 to 120 codes) for widths all at 255
and widths drawn as the workload draws them. The long form took 22 minutes on 8 processes, and the default model
tests, which hold its short form, take about a minute.

.. list-table:: Closed-loop sweep, release 1.1 against release 1.2
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cases frozen by a limit, widths 255, no noise (L = 1 / 16 / 126 / 127)
     - 328 / 171 / 4 / 0
     - 0 at every L from 1 to 127
   * - cases frozen by a limit, widths 255, noise of 0 or 1 (L = 1 / 16 / 127)
     - 2,880 / 2,880 / 636
     - 0
   * - cases frozen by a limit, drawn widths, no noise (L = 1 / 16)
     - 967 / 1,357
     - 0
   * - worst error after settling, widths 255, no noise
     - 127
     - 1, every case at rest by 5,120 captures
   * - worst error after settling, widths 255, noise of 0 or 1, or -1, 0 or +1
     - 128
     - 1, every case at rest by 7,168 captures
   * - worst error after settling, drawn widths
     - 128
     - 56 to 63, never at rest (bound missed)

Settling means 84 errors in a row within one code, twice the lag plus one, from which the specification derives the
bound of one code at width 255. Within the first 42 errors in a row a noisy loop can still move (up to 27 codes).

With drawn widths the bound is missed. The four width taps and tb are nearly collinear at widths of 160 plus or minus
38, so the loop restores them 200 to 450 times more slowly along four directions, the rounding walks them there, and
the lag makes it ring. Leakage of the width taps (43 to 60 codes, and it pulls needed taps to 0) and four fraction bits
per width tap (18 to 20 codes, but 16 more bits per tap set than the tap words hold) were tried in the model, and a
dead band of 2 and a lower step range in scratch runs (17 to 48 codes). Release 1.2 ships the cheapest rule that
meets the bound at width 255, and the miss is listed.

The ECO
=======

E2a: the first patch
--------------------

The first patch put the used error's compare with the dead band and the limit in series with the multiplier. The ECO
stage rebuilt the fan-in cones of 130 changed registers: 1,201 cells added, 1,069 removed, and 50 congestion passes
moved 1,374 of the start's nets aside to route it. The stage read setup -2.75 ns on the products and sums, about 50
cells from ``error_q`` to ``product_q``, which the ECO could not mend without resizing start cells. The RTL patch then
registered the used error in frame cycle 0 (``error_used_q``, 8 new scan flops on one new clock leaf), and the
rebuilt cones of that RTL overflowed the global route and left 365 route faults.

E2b: old cones kept under a substitution
----------------------------------------

Most of the change is a change of operands: the multipliers read ``error_used_q`` where they read ``error_q``, lane 1's
dither masks read the register turned by 16 bits, and the counters' skip loses the limit term. The patch generator
now keeps an old cone whole where the new one reads some of its inputs from elsewhere, either a bus bit by bit, the
same bus turned, or one net cut and read from the new design, proves each register with the solver, and copies only
the cells that unchanged logic still reads as they were. The patch fell to 215 cells before repair and 15 removed.

Two faults came up on the way, both in the generator and both seen by sign-off's equivalence and structure checks of
the development layout: a copied buffer that read its own output (a combinational loop), and 24 dither bits whose next
state differed from the design because the per-register proofs do not see conflicts between registers. A start net
that gained a moved pin of a cell of release 1.1, 1,077 um away, was closed to the repair and cost 0.98 ns of setup;
such nets are now open to the repair. The last patch is proved equal to the patched RTL by the equivalence checker and
by sign-off.

The goals of the configuration were set from the patch of E2b's first layout and committed before its first sign-off
run (321 cells added, 23 removed, 730 nets rerouted, nothing resized or moved). That run failed on equivalence, so the
patch changed, and the goals were not changed after it. The final layout meets them.

.. list-table:: The ECO'd tops, sign-off's figures
   :header-rows: 1

   * - figure
     - release 1.1 (R3)
     - release 1.2 (development layout)
   * - cells added / removed / resized / moved
     - 510 / 205 / 0 / 0
     - 246 / 15 / 0 / 0
   * - nets rerouted (goal)
     - 1,257 (1,200, missed)
     - 708 (730)
   * - vclk setup, slow corner, func
     - +0.225 ns
     - +0.075 ns (``error_q[7]`` to ``lms_skipped[15]``)
   * - hold, fast corner
     - +0.071 ns
     - +0.069 ns
   * - flat timing, setup / hold (``make checks-eco12``)
     - +0.104 / +0.052 ns
     - +0.020 / +0.051 ns
   * - flat vclk skew, slow corner / insertion delay
     - 0.428 / 2.97 ns
     - 0.497 / 3.04 ns
   * - clock slew, worst
     - 60 ps
     - 129 ps (``error_used_q``, on its own leaf)
   * - hold buffers, share of cell area
     - 5.59%
     - 5.54%
   * - static IR drop, VSS
     - 0.53%
     - 0.54%
   * - power, workload, typical corner
     - 148.1 mW
     - 148.5 mW
   * - coverage, lines and branches / mutants, all and control
     - 99.85% and 99.67% / 90% and 95%
     - 99.86% and 99.68% / 90% and 95%

The flat setup margin of +0.020 ns is the thinnest of the block, on the LMS engine's paths into the kept cones. The
flat vclk skew grew by 0.07 ns at the slow corner with the new register's leaf, and stays under the 0.6 ns limit.

R4: the release run
===================

R4 is ``make signoff SIGNOFF_ARGS=--release`` followed by ``make handoff`` from a clean checkout of 8c6788c, with the
build folder empty, on this machine's 15 cores.

It took 35 minutes 37 seconds, and ``make handoff`` 12 seconds. ``make signoff`` ends with exit status 2, as a run
with listed misses must. Its verdicts::

    SIGNOFF PASS epd_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS esraj_epd: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL esraj_epd_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults
    SIGNOFF PASS esraj_epd_eco12: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PARTIAL esraj_epd_eco12-bench10 (not signed off): 0 passed; open: bench, gatesim; ...
    SIGNOFF PARTIAL esraj_epd_eco12-bench11 (not signed off): 0 passed; open: bench, gatesim; ...

Release 1.1's ECO'd top fails its rerouted-nets goal alone (1,257 against 1,200), as in R3, and its bench variant is
partial on its listed probes. The benches of releases 1.0 and 1.1 on release 1.2 are partial on the runs listed in
``signoff/pending``. ``make checks``, ``checks-eco`` and ``checks-eco12``, the strict antenna deck on all four GDS
files and both removed-cell lists passed, ``make selftest`` afterwards saw each of its 38 checks fail its planted input
(release 1.2's among them), and ``make handoff`` delivered release 1.2's views (its netlist is the ECO'd
top's). ``make handoff-1.1`` and ``make handoff-1.0`` still build the earlier releases' views. The layouts of releases 1.0 and 1.1 are byte-equal to R3's (DEF and netlist), and release 1.2's to the
development layout on which the figures above were taken.

CI from a clean clone with an empty build folder passed 18 of 18 steps in 4 minutes 51 seconds on f066d00, the commit
that added release 1.2's sign-off configuration, and in 5 minutes 6 seconds on 68cd85f, which differs from the tagged
commit in this record alone. Release 1.2 adds two steps: ``eco12-sources`` (under a second) and ``function-eco12``, the
lock, design, bench and mutant checks of its configuration (42 seconds).

E2c: the patched netlist proved before placement
=================================================

The two faults of E2b came from conflicts between registers, which the generator's proofs, one register at a time,
cannot see. The ECO stage now writes the start's netlist with the patch applied, before any placement, and proves it
equal to the patched RTL with the equivalence checker, with scan held off, the scan outputs removed and the
partitions as boxes. A difference, an undecided proof or a checker that cannot run stops the stage there. On the
stage's own patches (both releases, rebuilt after the change)::

    release 1.1: [INFO FLW-1106] ECO: 409 cells added, 205 removed (patched netlist, before placement)
                 Verdict: EQUIVALENT (exit 0)   netlist 0.2 s, proof 6.6 s
    release 1.2: [INFO FLW-1106] ECO: 214 cells added, 15 removed (patched netlist, before placement)
                 Verdict: EQUIVALENT (exit 0)   netlist 0.2 s, proof 6.1 s

``make selftest-eco12`` plants a conflict in a copy of release 1.2's patch, the data pin of ``error_used_q[1]`` on the
net of ``error_used_q[0]``, and passes only if the proof finds the difference and the stage stops::

    suspect: u_lms/error_used_q[1]$_DFFE_PP_ (sg13g2_sdfrbpq_1) net at its data ... Verdict: NOT-EQUIVALENT (exit 1)
    SELFTEST eco12-patch-proof: PASS: the check failed the bad input with exit 2; make final-eco12 stopped at the
    proof, layout not started

Both ECO'd tops rebuilt byte-equal to R4's DEF and netlist with the proof in place. The proof covers the netlist
before the stage's own buffers and repairs, which the equivalence check of the final netlist still covers alone.

D1: the kit's extra DRC rules on the delivered GDS
===================================================

The release bars leave the kit's extra DRC rules out above 10,000 cells, so R4 did not run them on release 1.2's ECO'd
top, whose GDS ``make handoff`` delivers. D1 is sign-off's drc check alone on R4's own build (a checkout of v1.2 with
R4's build folder), without the release bars, so that the extra rules run::

    signoff run signoff/esraj_epd_eco12.toml --only drc --out <own folder>

    PASS  drc          3 of 3 items passed, 485 s
            note: black boxes, not checked inside: epd_quad (passed in build/signoff/epd_quad/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules; gds/wires: 0 shapes of the database are missing from the GDS;
          gds/cells: 0 cells differ between the GDS and the database; drc_violations 0

The 862 rules are the main deck and its six extra rule files (``extra0`` to ``extra5`` in the run's drc folder). No
marker was found, so nothing is fixed or listed. The partition's GDS inside it is R4's, which R4's own partition run
checked with the extra rules (its configuration sets them on at every size).

What failed or went unchecked
=============================

* The error bound with drawn widths is missed (56 to 63 codes after settling), as above.
* The kit's extra DRC rules were left out of R4 on release 1.2's ECO'd top. D1 ran them afterwards on R4's GDS, with
  no marker. The run-table rows of the ECO'd top were written by a sign-off run of every other check on the
  development layout, which the release run's layout equals.
* The patch generator's per-register proofs do not see conflicts between registers. Sign-off's equivalence check and
  the equivalence checker, which compare the whole netlist with the RTL, are what caught them, and both pass on the
  final layout.
* Release 1.0's and 1.1's benches fail on release 1.2 in every run that checks taps after an update, as the change
  must (``signoff/pending``). Their other runs pass.
* Metal density and fill, as in the earlier releases.
