=================================================
P1 to P6 and R5: the 150 MHz grade, laid out anew
=================================================

The grade is release 1.2's RTL, synthesized and laid out at both levels for vclk at 6.6665 ns, in release 1.0's
outline, with the pins and pin order unchanged (*Esraj-EPD specification*, Speed grade 150). P1 to P6 were built with
``make GRADE=150`` in the development build, each from the stage that its change touched. P6's layouts are the
grade's; R5 rebuilt them from a clean checkout with the releases before it.

.. image:: ../doc/images/esraj_epd_150.png

The picture is the grade's routed top (``make GRADE=150 final-top``, R5's layout): the four partitions in one row,
the pattern and output stages in the south band, and the record memory in the north band with the rows above it left
empty.

Synthesis and placement
=======================

Synthesis at the grade's period met its own estimate at both levels, with no RTL change::

    epd_quad  [FLOW-040] 11079 cells, 2393 of them registers; the clock of 6.67 ns is met with 0.12 ns to spare
              latest path u_lane0/g_width3.history3[1] to u_lane0/stage7_product3[17]
    esraj_epd [FLOW-040] 8810 cells, 1953 of them registers; met with 0.01 ns to spare
              latest path u_lms/step_w_q[2] to u_lms/sum_q[1][31]

The partition's cells come to 234,509 um2 at scan-twin size, 52.0% of release 1.0's core and under the ceiling of
234,805 um2, so the released outline holds. At first placement ``make GRADE=150 check-floorplan-quad`` reads 53.8%
(release 1.0: 53.6%), and both floorplan and scan checks pass (446 and 1,209 items).

The worst path of each class at the slow corner, from ``make GRADE=150 path-classes`` on P6's databases (placement
estimate, then the final database with its slow extraction), in ns:

.. list-table::
   :header-rows: 1

   * - level, class
     - placed
     - routed
     - what limits it
   * - partition, tap memory read
     - +0.310
     - +0.252
     - the memory's 5.5 ns clock to output, then the collision multiplexer into ``a_rdata``
   * - partition, loop stage B
     - +0.236
     - +0.515
     - ``history1`` to ``last_code``: the t0 product, the 21-bit sum and the clamp
   * - partition, loop stage A
     - +0.484
     - +0.737
     - ``history1`` to ``stage8_product1``, the t1 product
   * - partition, read outputs
     - +0.645
     - +0.164
     - ``tap_rdata`` from the port register to the north edge, against 2.67 ns
   * - top, pattern into the partitions
     - +0.019
     - +0.804
     - ``u_regs/lane_en`` (aclk) through the accept rule to ``in_valid``, against the partition's 2.9 ns
   * - top, tap port into the partitions
     - +0.666
     - +0.075
     - ``u_lms/tap_wdata_q`` across the north band to ``u_quad3``
   * - top, from the partitions
     - -0.040
     - +0.040
     - ``hist_valid`` and ``tap_rdata`` of the outer partitions into ``u_record`` and ``u_lms``
   * - top, LMS engine
     - -0.040
     - +0.190
     - the same ``tap_rdata`` path; inside the engine, ``error_q`` to ``error_used_q``
   * - top, record memory read
     - +0.307
     - +0.172
     - the memory's clock to output into ``rec_rdata_q`` (see P5 and P6)
   * - top, vclk to aclk and aclk to vclk
     - +2.474 / +0.019
     - +2.553 / +0.704
     - aclk to vclk is the lane enable path above
   * - top, edge outputs, pattern inputs, AXI, resets
     - +2.359 / +1.849 / +2.642 / +0.116
     - +2.324 / +1.641 / +2.410 / +0.521
     - not limiting

The lane loop meets the grade with room once the tree is built: both stages close in one vclk cycle each, as the
specification splits them. The classes that bind are the memory reads at both levels and the north band's boundary
paths, where a top register sits up to 1.4 mm from the partition pin that it serves.

Runs
====

P1: first layout
----------------

Both levels were routed with the released flow at 6.667 ns and the partition budgets scaled to the cycle. The
partition signed off its slack (setup +0.239 ns, hold +0.026 ns); the top failed two items::

    fail setup/func/slow_1p08V_125C: -0.10383 ns, u_record/u_mem/u_macro/A_DOUT[43] to u_record/rec_rdata_q[43]
         16 of 4575 endpoints miss
    fail min_period/func/slow_1p08V_125C: -0.19331 ns, u_quad0/vclk; 4 of 4 endpoints miss

The record memory's clock pin was reached at 2.98 ns, 0.43 ns after the registers that take its read data, through
tree nets that the router took round the memory, as record A1 found at 7.5 ns. The partitions' minimum period of
6.860 ns is the timing model's: it folds the largest setup uncertainty of the clocks on the vclk pin into the
minimum period, sclk's 0.6 ns, and the path behind it (a tap memory read) needs 6.26 ns. Written without setup
uncertainty, the view changes in that figure alone (``diff`` of the two slow views: the ``minimum_period`` values only).

P2: the north band
------------------

The grade took record A1's fixes for the next full layout: the rows between the record memory and the north core
edge are blocked, and the memory's grid halo is 1.5 um on its north side. Its partition views leave out setup
uncertainty. The top then read setup +0.126 ns and hold +0.089 ns. Its static VSS drop, first measured in P4's
sign-off, is 0.12% against release 1.2's 0.54%.

P3 and P4: lane input budget
----------------------------

The budget note put the lane inputs at 2.7 ns, then the review at 2.9 ns (*Design review*, G3), since the accept
decision starts at the aclk lane enables. Each change rebuilt the partition and the top. P3 read top setup +0.022 ns
(``u_quad0`` ``hist_data`` into ``u_record/hold_data_q[48]``), flat setup +0.026 ns and flat vclk skew 0.340 ns. Its
hold-buffer check failed on the partition::

    hold_buffers: FAIL: .../epd_quad.def holds 810 cells named like hold buffers, but the 17 logs keep 811

One of the 539 hold buffers that the tree stage's hold repair logged (``hold6920``) is not in that stage's database,
and no log line says what removed it. The stage's later repairs rebuild cones of logic. The check did not fail on the later layouts, where no repair removed a hold buffer, and it is
listed below. P4 passed setup (+0.124 ns) but failed sign-off's sdc check::

    fail period/func: aclk, aclk_out: 13.334 ns (at most 13.333, [[timing.clock]] period_ns)

aclk is generated at twice the vclk period, and the limits give vclk 6.667 ns and aclk 13.333 ns. The grade is
therefore constrained at vclk 6.6665 ns, 0.5 ps inside its limit, so that aclk is 13.333 ns. The timing model check
also stopped at the fast corner: the latest mclk path ended at a scan lockup latch, which closes on the falling edge,
and the check now reads a clock's arrival off its rising-edge flops alone.

P5: vclk at 6.6665 ns
---------------------

The new period gave a new partition tree, which put ``u_mem2``'s two clock pins on different leaves, and the tree
hook stopped (``ODB-1200 InsertBufferBeforeLoads: Load pin 'u_mem2/u_macro/B_CLK' is not connected``). The hook now
puts a chain of memory clock buffers in front of each leaf's pins. P5 signed off the partition at +0.261 / +0.058 ns,
but the top kept 12 ps, again on the record memory's read::

    u_record/u_mem/u_macro/A_CLK            2.9447 (late, slow corner)
    u_record/rec_rdata_q[42]/CLK            2.5635 (early, capture)
    0.0117   slack (MET)

The placement estimate had read the memory's clock 0.02 ns before its registers; the extracted wires read it 0.38 ns
after.

P6: the record memory's clock on the routed top
-----------------------------------------------

On the routed top, ahead of its repair on extracted wires, the memory's clock pin now moves up the tree through
buffers to the latest net that arrives no later than the mean of its read registers, and the net is routed again
(``flow/record_clock_top.tcl``, selected by the grade)::

    [INFO FLW-0983] Record memory clock: 2.942 ns before, 2.772 ns now, on clknet_14_3__f__00611_;
                    its read registers at 2.910 ns

The top's worst setup moved to the tap port into ``u_quad3`` and the outer partitions' history into ``u_record``::

    SIGNOFF PASS epd_quad_150: 29 passed
    SIGNOFF PASS esraj_epd_150: 30 passed
    figures: period_ns=6.6665 setup_slack_ns=0.048129 hold_slack_ns=0.086703 power_mw=168.58

Sign-off found no violation left on the routed layouts, so no repair on the routed database beyond the flow's own
was needed, and the RTL is release 1.2's without a change.

Against release 1.2
===================

Release 1.2 is R4's: release 1.0's partition and release 1.2's ECO'd top at 7.5 ns. The grade is P6, which R5
rebuilt byte for byte. Sign-off's figures are at the slow corner for setup and the fast corner for hold; flat timing,
skew and insertion are the project's checks (``make checks``, ``make checks-eco12``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 7.5 ns (R4)
     - grade, 6.6665 ns (P6, R5)
   * - setup, partition / top
     - +0.673 / +0.075 ns
     - +0.261 / +0.048 ns
   * - hold, partition / top
     - +0.059 / +0.069 ns
     - +0.058 / +0.087 ns
   * - flat setup / flat hold
     - +0.020 / +0.051 ns
     - +0.045 / +0.089 ns
   * - flat vclk skew, slow / fast
     - 0.497 / 0.241 ns
     - 0.401 / 0.231 ns
   * - vclk insertion, slow
     - 3.04 ns
     - 2.98 ns
   * - partition clock offsets, slow
     - -0.021 to +0.037 ns
     - -0.065 to +0.020 ns
   * - hold buffers, partition / top
     - 3.36% / 5.54%
     - 3.27% / 6.58%
   * - static IR drop, partition VDD / VSS
     - 0.056% / 0.042%
     - 0.098% / 0.049%
   * - static IR drop, top VDD / VSS
     - 0.107% / 0.540%
     - 0.119% / 0.117%
   * - power, workload, typical corner, partition / top
     - 31.0 / 148.5 mW
     - 35.5 / 168.6 mW
   * - standard-cell area, partition / top
     - 272,000 / 242,188 um2
     - 273,936 / 243,055 um2
   * - wire length, partition / top
     - 850,362 / 1,579,190 um
     - 891,935 / 1,544,310 um
   * - timing model against the routed top, setup / clock to output, slow
     - 7.3 / 4.9 ps
     - 7.4 / 4.9 ps
   * - edges per 1,000 cycles, cycles per record, latency
     - 8,008 / 6 / 10
     - 8,000 / 6 / 10

Flat setup is +0.045 ns on the tap port into ``u_quad3``, where release 1.2's +0.020 ns was on the LMS engine's paths
into the cones that its ECO kept; the fresh layout has no kept cones. Flat vclk skew is 0.401 ns, 0.1 ns under
release 1.2's, with the tree no longer crossing the record memory. Power rises with the clock, by 1.13 at the top.
The workload bench counts 8,000 edges per 1,000 cycles, where 7.5 ns counted 8,008. Neither is spare rate. The most
that 16 pins at one edge every two cycles can give is 8,000, and the 8 extra edges come from where the count's window
opens. The window starts when the LMS_COUNT read returns, 1.5 vclk periods after a rising edge, and that is the time
of a falling edge, where the bench checks the outputs and counts their edges. It ends on a rising edge 1,027 counted
cycles later (500 cycles, the tap write and 500 cycles). At 7.5 ns the read and the check fall in the same time step,
the simulator takes the read first, and the window holds that falling edge's 8 edges as well. At the grade the bench
rounds the half period to 3.333 ns (1 ps resolution), so vclk runs at 6.666 ns, while the read's two delays round to
1.000 and 9.000 ns. The read then returns 1 ps after the falling edge, whose edges stay out of the window.

We checked this with a copy of the bench that prints the window's bounds, and the bench in ``tb/`` is unchanged:

.. list-table::
   :header-rows: 1

   * - vclk
     - window opens
     - falling edge at the start
     - window closes
     - falling edges in the window
     - edges
     - printed
   * - 7.5 ns
     - 9,330.000 ns
     - 9,330.000 ns
     - 17,036.250 ns
     - 1,028
     - 8,224
     - 8,224 / 1,027 = 8,007.8, so 8,008
   * - 6.6665 ns (6.666 ns in the bench)
     - 8,292.505 ns
     - 8,292.504 ns
     - 15,141.819 ns
     - 1,027
     - 8,216
     - 8,216 / 1,027 = 8,000.0

The window spans 1,027.5 periods. At 7.5 ns the falling edges at 9,330.0 + 7.5k ns for k = 0 to 1,027 lie in it, 1,028
of them. At the grade the edges at 8,292.504 + 6.666k ns lie in it for k = 1 to 1,027, because the edge at k = 0
comes 1 ps before the window. The unchanged bench prints 8,008 at 6.666, 6.667, 7.0, 7.2 and 8.0 ns as well, so
8,000 is the exception that the grade's rounding makes. A simulator that ordered the same time step the other way
would print 8,000 at 7.5 ns.

Every project check passed on P6: flat timing, the clock report (skew, insertion, partition and aclk_out offsets),
hold buffers, the four-state reset simulation on the RTL and both netlists, the scan shift through the partition's two chains and the top's eight,
the power bench's twelve runs, the timing models at both corners (783 setup and 484 clock-to-output arcs), the strict
antenna deck on both GDS files (0 markers, 112 and 266 s), the floorplan and scan checks, and the hold-exposure
analysis of record H2 (``make GRADE=150 hold-analysis``: every exposure positive after repair, the worst +0.087 ns
on a scan data pin). The kit's extra DRC rules ran on both grade GDS files in P6's sign-off without the release bars
(862 rules, no marker).

R5: the release run
===================

R5 is ``make signoff SIGNOFF_ARGS=--release``, ``make handoff`` and ``make handoff-150`` from a clean clone of
6e46e85 with an empty build folder, on 15 cores. The three took 48 minutes 54 seconds, the grade's levels about 13 of
them. ``make signoff`` ended with exit status 2, for the listed misses and one failure of our own::

    SIGNOFF PASS epd_quad: 30 passed
    SIGNOFF PASS esraj_epd: 31 passed
    SIGNOFF FAIL esraj_epd_eco (not signed off): 31 passed; failed: goals
    SIGNOFF PASS esraj_epd_eco12: 32 passed
    SIGNOFF PASS epd_quad_150: 30 passed
    SIGNOFF PASS esraj_epd_150: 31 passed

Release 1.1's ECO'd top fails its rerouted-nets goal alone, and the bench variants of releases 1.0 and 1.1 fail the
listed runs (``signoff/pending``), as in R4. Every project check of every release passed (``checks``,
``liberty-check`` and ``antenna-strict`` of release 1.0 and of the grade, ``checks-eco`` and ``checks-eco12``), except
the grade's hold analysis, which stopped reading sign-off's session::

    hold_exposure: ERROR: .../build/grade-150/signoff/esraj_epd_150/timing/func/fast_1p32V_m40C/sta.tcl:
                   .../build/grade-150/grade-150/flow/epd_quad/abstract/epd_quad_fast.lib is missing

The analysis mapped sign-off's ``build/`` folder to the grade's own. 00e0665 maps it to the build root, and the
analysis then ran on R5's build from e8e20e4, which changes no stage input (``hold_exposure: PASS``). ``make pins-150``
came after R5 too, and on R5's build from e8e20e4 found both levels' outline and pins equal to release 1.2's
(``pins_equal_epd_quad 1``, ``pins_equal_esraj_epd 1``); its self-test failed the planted pin.

The layouts of releases 1.0, 1.1 and 1.2 are byte-equal to R4's (``cmp`` of the DEF and netlist of both levels and of
both ECO'd tops), and the grade's to P6's. The GDS files carry their write time and were not compared. Both handoff
targets wrote their views, which the handoff checks passed. The layout picture above is R5's, drawn by the final
stage and scaled to 1,000 pixels.

CI from a clean clone of e8e20e4 with an empty build folder and an empty HOME (``.ci/run``) passed 21 of 21 steps in
4 minutes 55 seconds. The grade adds three: ``grade-synth`` (both levels, 2 s), ``grade-flow-quad`` (the partition's
placement with its flow checks, 9 s) and ``grade-early-quad`` (sign-off's early run on the placed partition, 5 s).

What failed or went unchecked
=============================

* The hold-buffer check failed once, on P3's partition, where a setup repair removed a hold buffer that the tree
  stage had logged. Its count then differs from the logs without a log line to explain it. A later layout can meet
  this again, and the check will fail on it rather than guess.
* The workload bench's edge count reads 8,008 or 8,000 by where its window opens (above). Both are the full rate.
* vclk is constrained at 6.6665 ns, because the limits' two periods (6.667 and 13.333 ns) are not in the 1:2 ratio
  that the block's divider makes. No check is relaxed by it.
* The partition's lane input budget (2.9 ns) is the review's figure. The released top takes up to 2.71 ns there, and
  the grade's top was judged by the partitions' views, not by that budget.
* Setup margins of the grade's top are thin at the north band's boundary paths (+0.048 ns sign-off, +0.045 ns flat).
