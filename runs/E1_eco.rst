=============================
E1: the error limit as an ECO
=============================

Release 1.1 adds ERR_LIMIT (*Esraj-EPD specification*, Release 1.1) as a functional ECO on the routed top of release
1.0. ``rtl/`` and ``tb/`` stay as released; ``eco/rtl.patch`` and ``eco/tb.patch`` are applied to copies under the
build folder, and ``make final-eco`` takes the routed top of release 1.0 to the ECO'd top's DEF, netlist, SPEF and
GDS. The partition is not touched. The layouts were built on the build of run R1 while the stage was written; the
figures below are those of the release runs R2 and R3, whose ECO'd layouts equal the last of them.

The patch
=========

``flow/eco_cones.py`` compares the netlist that the routed top was built from with the netlist of the patched RTL,
synthesized by the same script. A register input whose cone has the same structure is unchanged; one that random
words tell apart is changed; the solver decides the rest (1,881 inputs whose cones differ only in synthesis' choice
of gates). It found exactly the registers that the RTL change touches::

    registers added 14          err_limit[6:0] (aclk), err_limit_q[6:0] (vclk, behind the LMS clock gate)
    registers changed 42        skip_q, lms_applied, lms_skipped, s_axi_rdata[6:0], s_axi_rresp[1], s_axi_bresp[1]
    cells in new cones 344
    nets of the start reused 51, each behind a new buffer
    cells of the old cones read by nothing else 198

Outputs and macro inputs keep their functions, which the script checks the same way. Where a new cone computes a
function that a net of the start layout already carries, the patch reuses that net through a new buffer, rather
than building the logic again (463 cells without reuse). The goals of the ECO's sign-off configuration were set from
these figures before the run (half as many cells again for repair and for the old cones' buffers, twice the 600
nets that the patch creates or connects, and no start cell resized or moved).

The stage
=========

``flow/eco_top.tcl`` locks every cell of the start, builds the new registers as scan flops and the new cones beside
the old ones, moves the changed registers' data pins to them, and removes what the old cones leave without a load.
Each group of new registers joins the scan chain right after the register beside it (chain 1 after
``u_regs/lane_en[0]``, chain 5 after ``u_lms/error_q[0]``), and gets a copy of that register's clock leaf buffer,
driven from the leaf's own input. The placer spreads the new cells alone, with the start locked, and legalizes them.
Repairs may size only new cells and buffer only the nets that the patch touches (``tools/eco_repair.tcl`` turns off
the router's cell moves). The incremental global route does not reroute the start's nets round its overflow. After
detailed routing the stage repairs on extracted wires until slack and limits are met, then fills and hands the
database to the flow's final stage under the variant ``eco``. The whole ECO takes about a minute.

::

    [INFO FLW-1106] ECO: 409 cells added, 205 removed
    [INFO FLW-1111] ECO global route: worst setup -0.209 ns, worst hold -0.098 ns
    [INFO FLW-1111] ECO extracted, round 1: worst setup -0.018 ns, worst hold 0.060 ns
    [INFO FLW-1118] ECO extracted, round 1: 5 capacitance and slew limits missed
    [INFO FLW-1111] ECO extracted, round 2: worst setup 0.104 ns, worst hold 0.060 ns
    [INFO FLW-1113] ECO: 205 cells removed, 510 cells new after repair

Before and after
================

Release 1.0 is run R1's sign-off of the top; release 1.1 is R3's sign-off of the ECO'd top (``signoff run
signoff/esraj_epd_eco.toml``) and its project checks (``make checks-eco``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - goal or limit
   * - cells added
     -
     - 510
     - at most 613
   * - cells removed
     -
     - 205
     - at most 297
   * - cells resized, cells moved
     -
     - 0, 0
     - 0, 0
   * - nets rerouted
     -
     - 1,257
     - at most 1,200 (missed, listed)
   * - setup, slow corner, functional mode
     - +0.326 ns
     - +0.225 ns
     - >= 0
   * - hold, fast corner
     - +0.070 ns
     - +0.071 ns
     - >= 0
   * - flat setup / hold
     - +0.210 / +0.055 ns
     - +0.104 / +0.052 ns
     - >= 0
   * - vclk skew, slow / fast
     - 0.413 / 0.226 ns
     - 0.428 / 0.235 ns
     - 0.6 ns
   * - vclk insertion
     - 2.95 ns
     - 2.97 ns
     - 5.1 ns
   * - hold buffers, top
     - 5.63%
     - 5.59%
     - under 10%
   * - new registers' paths, aclk to vclk
     -
     - setup >= +4.141 ns, hold >= +0.499 ns
     - >= 0
   * - timing models against the block, slow / fast
     - 7.8 / 3.6 ps
     - 7.3 / 4.7 ps
     - 10 ps
   * - static IR drop, top
     - 0.52%
     - 0.53%
     - 2.0%
   * - power, workload, typical corner
     - 148.0 mW
     - 148.1 mW
     -
   * - equivalence of the netlist with the patched RTL
     -
     - proved (``make checks-eco``)
     - proved
   * - coverage of the patched RTL, lines and branches
     -
     - 99.85% and 99.67%
     - 90%
   * - mutants caught, all and control
     -
     - 90% and 95%
     - 85% and 70%

The worst setup path moved into the patch's LMS logic, from ``u_lms/error_q`` into the new skip rule and the skip
count, and flat timing finds the same on ``u_lms/error_q[1]`` to ``u_lms/product_q[1][15]``.

How the stage got there
=======================

Each attempt below was a full ECO on R1's build and a sign-off run of the layout groups (``--only``).

* The first ECO placed each new cell at the mean of its neighbours and let the repairs work on the whole top. They
  buffered 29 of the start's nets, the partitions' ``hist_data`` outputs among them (setup -0.142 ns into
  ``u_record/hold_data_q``), and legalization moved a tie cell. The start's nets not touched by the patch are now
  don't-touch, and every start cell stays locked until the end.
* Cells placed at their neighbours' mean landed inside the partitions and moved up to 416 um on legalization; the
  global route overflowed 2,045 times and read -5.5 ns. The placer now spreads the new cells with the start locked
  (-0.2 ns at global route).
* New instances without the database's escaped names (``u_regs\/err_limit\[0\]...``) read in DEF as cells of a
  module, and sign-off found 44 nets with partial parasitics and a power run that did not fit the layout.
* Reusing start nets directly loaded them past their drivers: an ``sg13g2_inv_1`` of the old skip logic drove
  171 fF, and setup fell to -0.33 ns. Each reused net now drives one new buffer.
* The nearest clock leaves with room lay 176 to 707 um from the new registers, and their clock slew reached 206 ps
  (limit 150). Each group now has its own leaf buffer.
* Rerouted nets: 1,602 with the release's global-route reserve, 1,526 with 0.3 on Metal2 and Metal3, 1,442 to 1,460
  with the new cells spread to densities of 0.35 and 0.25, and then 1,185 with the start's logic reused. The leaf
  buffers took it back to 1,255, and turning off the global route's overflow removal cut the start's nets moved
  aside from 407 to 292 (our count from the DEF files) but left sign-off's figure at 1,257.

The limit rule
==============

The limit rule has a hazard of its own, which the design review found and the model's limit sweep confirms
(*Esraj-EPD specification*, Step range). At the allowed steps no limit from 1 to 16 is safe, because a settled loop
can leave the limit by its own whole-LSB steps and then never adapts again. The specification and the integration
notes say so, and how to detect a lock-out.

The same sweep found that with the limit off, a TMU that adds 0 or 1 code of noise to each error drove the loop to
the full error range at every allowed step, and some loops that looked settled later swung out by up to 127 codes.
The specification's "settles within one code" therefore holds for the noiseless plant only. That is a claim of
release 1.0, and it was not changed.

What failed or went unchecked
=============================

* The goal on rerouted nets is missed: 1,257 against 1,200, and it stands in ``signoff/pending``. Sign-off counts
  new and removed nets as rerouted, and the goal counted only the nets that the patch creates or connects, not the
  about 200 nets of the removed cones. Of the start's nets whose pins did not change, 292 were moved aside by the
  router.
* Release 1.0's bench fails its two probes of 0x003C as an unmapped address on release 1.1 (``make eco-bench-1.0``),
  as the change maps ERR_LIMIT there. Every other check of that bench passes on the ECO'd netlist.
* The equivalence checker compares the partitions as boxes without their scan inputs, which the ECO'd netlist
  stitches into the top's chains, and relies on the partition's own proof that those inputs reach only its scan
  outputs while ``scan_en`` is 0.
* Metal density and fill, as in release 1.0.
