=========================================================
K1 to K3 and R7: release 1.3.1 in metal on release 1.3
=========================================================

Release 1.3.1 adds ``ERR_LIMIT.wide_band`` and the ID 0x45504402 (*Esraj-EPD specification*, Release 1.3.1) as a
metal-only change on release 1.3's routed top. The function, its model figures, the RTL patch, the bench, the written
edits and their proof are done. The change's route is not: with every other net held, no route of wide_band into the
LMS engine closed, so release 1.3.1 has no routed top, no sign-off run, no mask list and no hand-off. This record gives
what was built and run, the routes that were tried and what limits them, and the other fixes of this round.

K1: function, model, bench and proof
====================================

The model (``loop_sweep.py hold --rules 1.2,1.3.1-wide --after 1000000``, 2,880 cases a row, about 37 minutes each on
3 processes) gives the figures of *Loop figures with the wide band*: at release 1.2's step range the wide band leaves
drawn widths at 53 to 63 codes, and halves the rms. The settling test follows the band, and a band-2 loop at rest at
+2 counts as settled with a worst error of 2 (``model/test_wide_band.py``). The model's tests pass (165 passed, 6 long
forms skipped, 245 s).

The bench adds eight runs, each chained after a release 1.2 run because a bench holds at most twelve:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the eight new runs alone and the twelve entries, seed 1, both simulators
     - pass
   * - the eight entries with new runs, seeds 2 to 20
     - 152 of 152 pass
   * - sign-off ``--only design,bench`` and ``coverage,mutants`` on the patched RTL
     - design 14/14, bench 17/17; lines 99.857%, branches 99.687%, mutants 26/30 and 19/20 control (release 1.2:
       27/30 and 19/20; mutant 28, ``lms_dout_q``'s reset, ran out of its proof's time here)
   * - sign-off's gatesim on a netlist synthesized from the patched RTL, ``register_map`` included
     - 12 of 12 from three random starts and from all ones
   * - release 1.2's bench on the patched RTL
     - every run fails on its ID reads alone, and ``rules_fifo`` also on four read-backs of writes that set bit 8,
       as the change must

Each new check failed on a planted fault in a copy of the RTL (ID left at 0x45504401, band ignored, the live band in
place of the copy, the band cleared by the vclk reset or kept through the aclk reset, bit 8 written with strobe 0,
CTRL bit 8 disturbed, the clamp rule off at +/-2, a lost write after an aclk reset).

The edits' netlist is proved equal to the resynthesized patched RTL before anything is routed
(``make RELEASE=1.3 eco131-proof``)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The proof's self-test plants read data bit 1's term on ERR_LIMIT's decode in place of the ID's, and the proof refuted
it (``selftest-eco131-proof``: ``Verdict: NOT-EQUIVALENT (exit 1)``).

K2: the route
=============

The change touches 43 nets, and every route touched exactly those (``scripts/eco_nets.py``). The register block's
joins routed clean in every attempt. The LMS engine's did not: its compare and the copy's select sit in the channel
between the record memory's south edge (y = 1874.88 um) and the partitions' north edge (1814.4 um), and wide_band has
to get there from the register block, about 1,800 um away. Release 1.3 fills that channel:

.. list-table:: Horizontal tracks of the start's signal nets across the channel (y 1815 to 1875 um, about 143 tracks a layer)
   :header-rows: 1

   * - cut at x (um)
     - 1232 (west end)
     - 1300
     - 1457
     - 1620
     - 1750
     - 1900
     - 2017 (east end)
   * - Metal3
     - 115
     - 125
     - 105
     - 90
     - 95
     - 120
     - 127
   * - Metal5
     - 136
     - 137
     - 121
     - 97
     - 109
     - 129
     - 136

Over the memory Metal1 to Metal4 are the macro's own and Metal5 carries its grid straps every 20 um, so no net can
come down over it. Every way in ends at one of the channel's mouths or crosses the memory's south strap.

.. list-table:: Routes of the change (violations of touched nets that the router left)
   :header-rows: 1

   * - way of wide_band's last leg, and what the session added
     - left
   * - over the memory from vclk_17 straight down to vclk_21
     - 1, a short to VSS where the leg crosses the south strap on Metal5
   * - round the west end (vclk_20, vclk_30), as above
     - 1, the same short at x = 1509 um
   * - round the west end, Metal5 blocked over the memory in the session
     - 4, Metal2 at the channel's west mouth
   * - round the east end (vclk_16, vclk_17, vclk_01 or directly), Metal5 blocked over the memory
     - 3 to 6, beside the partitions' pins at the channel's south edge and in cluster vclk_01
   * - the spots of each violation blocked in later rounds, up to 8 rounds
     - 3 rising to 2,185, or a net left without wire
   * - a global route of the whole start first (incremental), off-track wires, antennas in metal
     - 3 to 4 in each way
   * - the held nets in the way let move aside, in up to four passes
     - 3 to 22, or a moved net left without wire
   * - east end, the partitions' pin row blocked, two nets in the way moved aside, router seeds 0, 1 and 2
     - 1, 4 and 1: a short between the two moved nets

A route that moves start nets aside also misses the goal, since those nets count as rerouted. The extractor refuses
the best routed layout (``RCX-0577``, the short to VSS), so nothing after the route was built: no final database, no
timing, no sign-off run. The build now stops at the route with the violation count, and release 1.3.1 stays open.

What limits it is the base: the channel south of the record memory carries the LMS engine's and the record's traffic
at 90 to 96% of its tracks, with six vclk spare clusters in it, and the memory's grid leaves no way across it. A later
base should keep the channel wider or the spare clusters out of it (trace W3 below), and give a change that must reach
the LMS engine a cluster north of the memory with a reserved track into the channel.

K3: the other findings of release 1.3
=====================================

W1, hold buffers. The check now measures the hold repair's cells in the final database as a share of standard-cell
area, counts a logged buffer that a stage removed again inside the same stage as removed, and still fails on a stage
that adds more than its logs keep, an unparsed count, a missing database or log. P3's partition, rebuilt from
f517314, reproduced the old failure (``holds 810 cells named like hold buffers, but the 17 logs keep 811``;
``hold6920`` gone inside the tree stage) and now passes: ``4_1_cts: 551 added (552 inserted, 0 in repairs taken back,
1 removed within the stage)``, 3.64%. Release 1.3 reads 3.44% and 6.22% as before. Four new self-test cases.

W2, dry run. A stamp whose content would change reads as ``changed-NAME`` under ``make -n``, a name that is always
out of date, so the dry run lists the stages to redo and writes nothing. Recipes that run sign-off call sub-makes as
``$(RUN_MAKE)``, because make runs every line that names ``$(MAKE)`` even in a dry run; ``make -n signoff`` had run
sign-off before. Listing of the build's 74 stamps with sizes and times, before and after ``make -n signoff`` and
``make -n RELEASE=1.3 final-top eco131``: equal (``diff`` empty).

W3, skew and the late path (``make RELEASE=1.3 skew-trace`` with the final views)::

    SKEW all            slow 11101 sinks  first 2.680  mean 2.915  last 3.217  spread 0.537
    SKEW u_record/rec_rdata_q* slow    55 sinks  first 3.041  mean 3.142  last 3.217  spread 0.176
    SKEW u_output/*     slow   192 sinks  first 2.691  mean 2.717  last 2.755  spread 0.064

The two ends share the trunk up to ``clkbuf_7_0_0__00611_`` (1.114 ns). The tree builder put
``clkbuf_11_0_0__00611_``, which feeds 456 sinks including all of ``u_record``, in the 24 um channel between
``u_quad1`` and ``u_quad2``, 430 um south of its parent and loads; its net is routed 2,230 um for about 1,340 um
direct, round the memory's east end, because the channel south of the memory is congested. That net alone adds about
0.28 ns, and the record read registers end 0.44 ns late; at the tree stage the top's sinks were within 0.070 ns.
Release 1.0 had the same net long (record A1), half as long. The path into ``u_record/hold_data_q[49]`` goes from
+1.041 ns at placement to +0.040 ns routed (the record's +0.527 ns at placement is another path): 0.11 ns of clock,
0.31 ns of repair buffers beside ``u_quad0/hist_data[45]``, whose 0.274 pF the partition drives with a ``buf_1``, and
0.58 ns of wire along y = 1822 um, 40 to 46% above its estimate. The next base should keep clock buffers out of the
partition channels, take record A1's north-band fixes, keep spares out of the channel south of the memory and drive
the history outputs harder. A metal-only change keeps every cell and can change none of this.

W4, Metal1 under a Via1 on a spare's pin. The patched GDS was not built, so the mask list comes from the DEFs: the
best route of K2 (over the memory, one short) spliced into release 1.3's DEF, both read with the LEFs and compared
layer by layer (``scripts/mask_changes.py compare --lef ...`` on ``esraj_epd.def`` and the patched DEF)::

    LAYER 7/0 Metal1 as read from DEF: 24 shapes of difference, 1.3230 um2
    LAYER 8/0 Via1 as read from DEF: 28 shapes of difference, 0.7372 um2
    LAYER 15/0 Metal5 as read from DEF: 14 shapes of difference, 418.3490 um2
    MASKS Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

Metal1 changes: the Metal1 enclosure of each new Via1 on an open spare output, and of the one removed from the emptied
tie cell, reaches beyond the LEF's pin shapes. A cell's own Metal1 in its GDS may cover part of that, which only the
patched GDS would show. With the GDS, ``make RELEASE=1.3 eco131-masks`` gives the list; its self-test, one box planted
on Metal3 in a copy of release 1.3's GDS, named Metal3 alone (``selftest-eco131-masks``, passed).

R7
==

Release run from clean clones with empty build folders, in two parts run side by side to fit the session: R7a,
``make signoff SIGNOFF_ARGS=--release`` of 68035f0, which rebuilt and signed off releases 1.0, 1.1 and 1.2 in order
and then went on to the grade, where it was stopped at the session's end; R7b, the tail of ``make signoff`` for release 1.3 and 1.3.1 of bf30fd4 (``RELEASE=1.3
signoff-levels`` with ``--release``, its hold analysis, the spare checks, the rehearsal, ``signoff-eco131``) and
``make handoff-1.3`` and ``make handoff``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup slow / hold (ns)
     - against R6
   * - ``epd_quad``, ``esraj_epd`` (release 1.0)
     - SIGNOFF PASS, SIGNOFF PASS
     - +0.673 / +0.059, +0.326 / +0.070
     - equal
   * - ``esraj_epd_eco`` (release 1.1)
     - SIGNOFF FAIL on ``nets_rerouted`` alone (listed)
     - +0.225 / +0.071
     - equal
   * - ``esraj_epd_eco12`` (release 1.2)
     - SIGNOFF PASS
     - +0.075 / +0.069
     - equal
   * - ``epd_quad_13``, ``esraj_epd_13`` (release 1.3)
     - SIGNOFF PASS, SIGNOFF PASS, every project check, hold analysis, spare checks, rehearsal
     - +0.678 / +0.028, +0.047 / +0.063
     - equal
   * - ``esraj_epd_eco131`` (release 1.3.1)
     - not run: the proof passed (EQUIVALENT), the route left 1 violation (43 nets touched), and the build stopped
     -
     -

Release 1.3's DEF files from R7b are byte-equal to those built earlier in this session from 68035f0's inputs (md5
763c3d8b... for the partition, f001f9bb... for the top), and its sign-off figures equal B5's and R6's; R6's own build
went with the machine it ran on, so no file of it was compared. R7a passed the project checks of releases 1.0, 1.1 and 1.2 (``checks-eco``
and ``checks-eco12``: PASS), the earlier releases' benches on them ran with their listed misses, and the frozen lists
of both ECOs equal the committed ones; it was stopped in the grade at the session's end, so the grade and the hand-offs
of releases 1.0 to 1.2 and of the grade were not run in R7. R7b took 66 minutes; ``make handoff-1.3`` wrote release 1.3's views,
and ``make handoff`` stopped at release 1.3.1's route.

What failed or went unchecked
=============================

* The change's route did not close (K2), so release 1.3.1 has no routed top, no sign-off of ``esraj_epd_eco131``, no
  project checks on it, no mask list from a GDS and no hand-off; W4 is answered from DEF and LEF alone. ``make handoff`` delivers release 1.3.1 and
  stops at its route; ``make handoff-1.3`` delivers release 1.3.
* The change's timing after routing, the hold of its new paths (review Y6, Y7), its antennas (Y4) and the emptied tie
  net's state (Y10) are unmeasured.
* The spare check's and the net list's self-tests for release 1.3.1 need the routed change and were not run.
* Release 1.0's top, for W3's comparison, was not rebuilt; that comparison rests on record A1.
