==============================================================
U1: release 1.3.2, the reset mend, and the same on the grade
==============================================================

Two resets reached flops of another running domain with their assertion asynchronous, against the rule under
*Esraj-EPD specification*, Resets, in every release from 1.0 and in the 150 MHz grade. The capture FIFO's read side
took the vclk reset's first copy and the mclk reset's first copy in vclk, so an mclk reset near a vclk edge cleared
``rd_valid`` and switched the head word in mid-cycle, and the LMS engine could take bits of two captures. The
register block took the vclk reset's first copy into ``vclk_in_reset`` and the AXI ready flops, so a vclk reset near
an aclk edge could leave a write without a response, give it two, or leave a register half written. Tracing every
reset net of the top then found RULE_FLAGS, read on aclk, on the same first copy. A bench without delays cannot see
any of this at the ports, and sign-off's crossing check does not judge reset-domain crossings.

``eco/rtl-1.3.2.patch`` puts each of these on the copy whose assertion is synchronized, and applies unchanged to release
1.3.1's RTL and to release 1.2's, the grade's. Release 1.3.2 is the ECO ``eco132`` on release 1.3.1's routed top, and
the grade takes the same patch as the ECO ``eco150`` on its own routed top. Everything here but the release runs R9a and
R9 (at the end) ran in the development build on this machine, whose release 1.3, 1.3.1 and grade tops were rebuilt with
DEF files equal to R8c's and R8d's (release 1.3 ``f001f9bb``, release 1.3.1 ``0d02197f``, grade ``75339f13``).

The patch of the layout
=======================

The ECO template's cone comparison leaves reset pins alone, so the stage takes its patch from ``flow/eco_resets.py``,
which writes it from the start's netlist by the rules of the change, and proves the patched netlist against the
patched RTL before anything is placed. Three versions were routed:

.. list-table::
   :header-rows: 1

   * - patch
     - eco132 (release 1.3.2)
     - eco150 (grade)
     - what it showed
   * - one new buffer for each group of moved pins (RULE_FLAGS, the register block, the FIFO) on the tree net of
       the synchronized copy nearest to the group's centre
     - 36 cells new, setup +0.045 ns
     - 16 cells new, setup +0.044 ns
     - 27 and 4 repair buffers on long nets; one buffer drove 16 RULE_FLAGS pins, past the fanout limit
   * - groups of at most seven pins, each on the free tree net nearest to it
     - 56 cells new, setup +0.045 ns
     - 26 cells new, setup **-0.694 ns**
     - the FIFO's read-reset gate read a tree net far down the copy's tree, and the recovery path through both
       trees (``u_crg/u_vclk_reset/delayed`` to ``u_capture/read_bin[0]`` RESET_B) missed by 0.694 ns at 6.6665 ns
   * - registers on the nearest tree net, gates that drive a reset tree at the copy's root
     - 44 cells new, 10 removed, setup +0.045, hold +0.054 ns
     - 12 cells new, 3 removed, setup +0.043, hold +0.059 ns
     - kept

Both proofs of the kept patch are EQUIVALENT (eqcheck, test_mode, scan_en and sclk held at 0). The third version's
net names first gave the tie cells and their nets the same name, which the sign-off's netlist reader refused; the
nets were renamed and the stage run again with the same figures.

eco132 adds two flops (the FIFO synchronizers' second copies) with their tie cells and clock leaves, five buffers in
front of the synchronized copy's nets, and 33 repair buffers on the long new nets to the FIFO's write-side gate and
to the RULE_FLAGS flops at the partition edges, 500 to 900 um from the nets they read. The patch's own estimate of
repair, one buffer per 400 um of half perimeter, gave 26 cells in all, so ``cells_added`` in
``esraj_epd_eco132.toml`` is the route's 44, set before the first sign-off run. eco150's 12 lie within its estimate
of 17.

Bench
=====

``reset_edges`` (in ``eco/tb-1.3.2.patch``) asserts each reset at five points of a cycle against a capture at the
FIFO head and four kinds of AXI transfer; ``tb/epd_reset_edge_check.sv`` watches the nets inside. Sign-off's bench
has its twelve runs, so ``reset_edges`` runs ahead of ``reset_mclk`` (``+first=reset_edges``).

.. list-table::
   :header-rows: 1

   * - RTL, period
     - build
     - seeds
     - result
   * - release 1.3.1, 7.5 ns
     - sign-off's, and with the checker
     - 1 to 5
     - FAIL (FIFO head changed 0.750 ns after a vclk edge; a write response missing after 40 aclk cycles; a register
       written at the vclk reset read ``ffafd001``, expected ``00502ffe``)
   * - release 1.3.2, 7.5 ns
     - both
     - 1 to 5
     - PASS
   * - grade without the mend, 6.6665 ns
     - both
     - 1 to 3
     - FAIL
   * - grade with the mend, 6.6665 ns
     - both
     - 1 to 3
     - PASS
   * - release 1.3.2 with ``tapc_req`` on the aclk reset's first copy
     - with the checker
     - 1 to 3
     - FAIL (tap request changed 2.2 to 6.1 ns after a vclk edge), the case of review row R6
   * - the twelve runs of ``esraj_epd_eco132.json`` and ``esraj_epd_eco150.json``
     - with the checker and the power checks (``make eco132-reset-edges``, ``eco150-reset-edges``)
     - 1
     - PASS; their self-tests on the RTL before the mend fail, as they must

The AXI monitor's rule of no ready in reset now models the port's view of the vclk logic's second reset, from the
first vclk edge after ``rst_vclk_n`` falls to the third after it rises. With the old rule the new run failed on
release 1.3.2 when the reset asserted after the master's sample point, a case the specification allows.

Sign-off and checks
===================

Each level's figures were first written to ``runs/signoff.csv`` by a run with ``--record`` and every group but drc
and lvs, and then signed off by a whole run with ``--release`` (``make RELEASE=1.3 signoff-eco132`` and
``make GRADE=150 signoff-eco150``), which also ran the earlier release's bench on it, the project's checks, the reset
edge checks and their self-tests. The kit's extra DRC rules, which ``--release`` leaves out above 10,000 cells, ran
in a run of ``--only drc`` of each level beside them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``esraj_epd_eco132`` (release 1.3.2)
     - ``esraj_epd_eco150`` (grade)
   * - verdict
     - SIGNOFF PASS, 32 passed
     - SIGNOFF PASS, 32 passed
   * - setup slow / hold, top
     - +0.052 / +0.063 ns (release 1.3.1's in R8)
     - +0.044 / +0.087 ns (the grade's +0.048 / +0.087 in R8)
   * - cells added / removed, nets rerouted
     - 44 / 10, 87 (goals 44 / 15, 92)
     - 12 / 3, 34 (goals 17 / 4, 74)
   * - worst recovery, slow, and removal, fast
     - +1.190 ns (``u_crg/u_vclk_reset/chain[1]`` to the output stage), +0.138 ns (the divider's own reset)
     - +0.399 ns (``u_crg/u_vclk_reset/delayed`` to ``u_capture/read_bin[0]``), +0.351 ns (the same copy to
       ``u_pattern/rule_flags[3]``)
   * - flat setup / hold
     - +0.057 / +0.026 ns
     - +0.048 / +0.089 ns
   * - flat skew vclk / sclk, partition offsets, aclk_out offset, vclk insertion
     - 0.542 / 0.542 ns, -0.016 to +0.050 ns, +0.139 ns, 3.38 ns
     - 0.404 / 0.445 ns, -0.067 to +0.018 ns, +0.146 ns, 2.99 ns
   * - hold buffers, partition / top
     - 3.44 / 6.21%
     - 3.27 / 6.57%
   * - static IR drop, top; workload power, top
     - 0.34%; 151.6 mW
     - 0.12%; 168.6 mW
   * - coverage, lines / branches; mutants all / control
     - 99.86 / 99.69%; 26 of 30, 19 of 20
     - 99.86 / 99.68%; 26 of 30, 19 of 20
   * - timing models, slow / fast
     - 6.7 / 3.9 ps
     - 7.4 / 3.7 ps
   * - strict antennas; DRC with the extra rules
     - 0 markers; clean (``--only drc``, 3 of 3 items, 69 min)
     - 0 markers; clean (``--only drc``, 3 of 3 items, 64 min)
   * - earlier release's bench on the ECO'd top
     - release 1.3.1's: bench and gatesim pass
     - release 1.2's: bench and gatesim pass

The sign-off lines of the whole runs::

    SIGNOFF PASS esraj_epd_eco132: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS esraj_epd_eco150: 32 passed; not applicable: rebuilt, faults

The four surviving mutants of each are those of release 1.3.1 in R8: the record control's two registers without
their reset (``report_pin_q``, ``lms_dout_q``, which ``make prove-report-pin`` covers), a lane clock gate's enable and
test enable stuck at 1, and the control mutant of a tap memory's read enable.

The first whole runs stopped on the tie nets' names (above), on the missing supply rules of eco132's start (its
recording run failed grid and ir, with 170,486 supply pins on no net), and, for the hold analysis of eco150, on a
sign-off session that names the grade's partition views under ``build/grade-150``, which the analysis's build did not
hold (f55921d). ``make RELEASE=1.3 signoff-eco132`` then ended with exit 0, its hold analysis taking f55921d's fix
in a make of its own, and ``make GRADE=150 signoff-eco150``, run again whole at 4e9cdbd, ended with exit 0 and the
same verdict. A run with ``--release --record`` together is refused by sign-off, and one without ``--release`` runs
the extra DRC rules for over an hour a top, which is why the figures were recorded apart. Release 1.3.1's top was
not rebuilt by the supply fix: only the ECO stage changed, and eco150's DEF is byte-equal before and after it
(``99a8c362``); its GDS was written again and was not compared by layer.

Release run R9a, stopped
========================

R9a ran ``make signoff SIGNOFF_ARGS=--release`` in lanes from a clean clone of a4e77a4 with the locked limits beside
it, from 13:40 UTC, and was stopped by hand at 15:18 so that this session could land. The grade's lane had ended with
exit 0 at 15:12: both grade levels, then ``esraj_epd_eco150`` SIGNOFF PASS (32 items, +0.044 / +0.087 ns, 12 / 3
cells, 34 nets) with release 1.2's bench, every project check, the reset edge checks and their self-tests. Release
1.3's lane had signed off both release 1.3 levels, ``esraj_epd_eco131`` and ``esraj_epd_eco132`` (SIGNOFF PASS, 32
items, +0.052 / +0.063 ns, 44 / 10 cells, 87 nets), and was in ``checks-eco132``, past its liberty check, when it was
stopped; the lane of releases 1.0 to 1.2 was in release 1.1's checks. The DEF files of eco150 (``99a8c362``) and
eco132 (``fa3b6b00``) are byte-equal to the development build's, and those of the grade's and release 1.3.1's tops to
R8's. R9a does not count as a release run.

R9: the release run
===================

R9 ran ``make signoff SIGNOFF_ARGS=--release`` in lanes and then every hand-off target, one after the other, from a
clean clone of 5f5b6e2 under ``/var/cache`` with the locked limits beside it, on this machine (15 cores, 47 GB), from
15:52 UTC on 25 December. Sign-off ended at 18:17 (2 hours 24 minutes) and the eight hand-offs (``handoff``, which
delivers release 1.3.2, then ``handoff-1.3.2``, ``-1.3.1``, ``-1.3``, ``-1.2``, ``-1.1``, ``-1.0`` and ``-150``) at
18:22, each with exit 0. The grade's lane ended at 17:21 and release 1.3's at 18:08, both with exit 0; the lane of
releases 1.0 to 1.2 ended at 18:17 with exit 1, and its log holds no failed make target: the exit comes from release
1.1's listed goals miss alone. The outline and pin checks of the grade and of release 1.3 passed with their
self-tests.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - DEF md5
   * - ``epd_quad`` (release 1.0)
     - SIGNOFF PASS
     - +0.673 / +0.059
     - ``58bbd60b...``, equal to R8's
   * - ``esraj_epd`` (release 1.0)
     - SIGNOFF PASS
     - +0.326 / +0.070
     - ``285c937b...``, equal to R8's
   * - ``esraj_epd_eco`` (release 1.1)
     - SIGNOFF FAIL: goals (1,257 nets rerouted against 1,200), the listed miss
     - +0.225 / +0.071
     - ``8a458799...``, equal to R8's
   * - ``esraj_epd_eco12`` (release 1.2)
     - SIGNOFF PASS
     - +0.075 / +0.069
     - ``b650dcbc...``, equal to R8's
   * - ``epd_quad_150``
     - SIGNOFF PASS
     - +0.261 / +0.058
     - ``cb9d19f4...``, equal to R8's
   * - ``esraj_epd_150``
     - SIGNOFF PASS
     - +0.048 / +0.087
     - ``75339f13...``, equal to R8's
   * - ``esraj_epd_eco150`` (the grade's ECO)
     - SIGNOFF PASS, 32 items, the lock among them
     - +0.044 / +0.087
     - ``99a8c362...``, equal to the development build's and R9a's
   * - ``epd_quad_13``
     - SIGNOFF PASS
     - +0.678 / +0.028
     - ``763c3d8b...``, equal to R8's
   * - ``esraj_epd_13``
     - SIGNOFF PASS
     - +0.047 / +0.063
     - ``f001f9bb...``, equal to R8's
   * - ``esraj_epd_eco131`` (release 1.3.1)
     - SIGNOFF PASS, 32 items
     - +0.052 / +0.063
     - ``0d02197f...``, equal to R8's
   * - ``esraj_epd_eco132`` (release 1.3.2)
     - SIGNOFF PASS, 32 items, the lock among them
     - +0.052 / +0.063
     - ``fa3b6b00...``, equal to the development build's and R9a's

eco132 added 44 cells, removed 10 and rerouted 87 nets, and eco150 12, 3 and 34, as in the development build. The
earlier releases' benches on the ECO'd tops end PARTIAL as they did before: release 1.0's and 1.1's on releases 1.1 and
1.2, and release 1.2's on release 1.3.1, with bench and gatesim open on their listed misses; release 1.2's on the
grade's ECO and release 1.3.1's on release 1.3.2 with both passed. Every project check of every release and of the grade
passed (``checks-eco``, ``checks-eco12``, ``checks-eco131``, ``checks-eco132`` and ``checks-eco150`` among them), with
the reset edge checks of both ECOs, the hold analyses, the spare and metal-change checks and every self-test that the
lanes run. No step of R9 was stopped.

Release 1.3's lane, which holds release 1.3.2, and the grade's ran whole without a failure, so R9 closes the release run
of release 1.3.2 and of the grade's ECO, and 5f5b6e2 is tagged v1.3.2. R9 was started in the first minutes of its
session and ended in 2 hours 30 minutes with the hand-offs, within the estimate of about three hours.

Continuous integration
======================

``.ci/run`` from a clean clone with no HOME: at 4e9cdbd, 33 steps passed, 0 failed, in 15 min 35 s; at 4fc7ae2,
which adds only documents and records to 5f5b6e2, 33 passed, 0 failed, in 13 min 32 s.

Not run or not met
==================

* R9a was stopped (above). R9 ended whole and gave the development build's figures and DEF files for both ECOs.
* The self-tests of the hold-buffer check and of the hold analysis plant faults by taking hold buffers off an ECO's
  list of removed cells. Neither ECO removes a hold buffer, so they have nothing to plant and were not run for
  eco132 and eco150; they stand as run for releases 1.1 and 1.2.
* The paths check of an ECO'd top times ERR_LIMIT's crossing, which release 1.1 added. Neither ECO adds a crossing,
  so the check judges their registers' paths alone and its crossing self-test was not run for them.
* The ID is release 1.3.1's (0x45504402) in release 1.3.2, so software cannot tell the two apart by a register.
