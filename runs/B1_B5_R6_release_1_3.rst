=========================================
B1 to B5 and R6: release 1.3 with spares
=========================================

Release 1.3 is release 1.2's function laid out anew at 133.33 MHz at both levels, in release 1.0's outline and pin
order, with spare cells for metal-only changes (*Esraj-EPD specification*, Release 1.3 and Spare cells). It is built
by ``make RELEASE=1.3`` into ``build/release-1.3``. Runs B1 to B5 were made in the development build, and run R6 is
``make signoff SIGNOFF_ARGS=--release`` and every handoff target from a clean clone of b11be47 with an empty build
folder.

Runs
====

* **B1, partition.** Synthesis of release 1.0's partition RTL gave release 1.0's netlist byte for byte (11,014 cells,
  233,611 um2), so the 1,194 um2 of headroom at 52% holds exactly. The hook placed four clusters (92 cells, 1,052 um2)
  and the stitch chained the four spare flops (chains of 1,198 and 1,199 flops). Global routing from Metal2 up used
  28% of Metal2 with one overflow, and detailed routing ended with no violation and no Metal1 wire. Sign-off failed
  only on its record, which the later run with ``--record`` wrote.
* **B2, top, first placement.** The hook stopped with FLW-0965: on release 1.3's global placement the pattern and
  output registers lay in 29 of the south band's rows, and with whole rows kept out no cluster came within reach of
  them. This is review N10. The keep-out became each such register's row for 20 um on either side, and the spare
  check reads the same margin.
* **B3, top.** 48 clusters (720 cells, 8,796 um2) and SIGNOFF PASS but for the record, while flat timing failed at
  the fast corner: ``flat_hold_func_fast -0.005 0.000 FAIL`` on ``edge_code[35]``, where sign-off read +0.074 ns.
  The flat check reads an output's hold against the reference register's late arrival, as records F1 and F2 found
  for ``edge_code[76]`` and ``scan_out[7]``. A routed repair with 0.1 ns of hold margin for every endpoint did not
  move that port.
* **B4, top.** The top's routed repair now holds the edge outputs to a hold requirement 0.12 ns larger than the
  constraints' (``TOP_OUTPUT_HOLD_MARGIN`` in the top's release settings, in the flow only). The repair read the
  edge outputs at -0.044 ns against the larger requirement and brought every endpoint to +0.060 ns. Flat hold at the
  fast corner became +0.066 ns in functional mode and +0.024 ns in shift.
* **B5.** ``make RELEASE=1.3 signoff-levels SIGNOFF_ARGS=--record``: SIGNOFF PASS for ``epd_quad_13`` (29 checks)
  and ``esraj_epd_13`` (30 checks) and every project check. The spare checks, the rehearsal, the hold analysis, the
  pin check, the slack by unit and ``make handoff`` were run on its layouts.

Spare cells as built
====================

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - clusters, cells, area
     - 4, 92, 1,052 um2
     - 48 (37 vclk, 5 aclk, 6 mclk), 720, 8,796 um2
   * - cells of a cluster
     - 16 gates, 1 flop, 5 tielo, 1 tiehi
     - 10 gates, 1 flop, 3 tielo, 1 tiehi
   * - utilization at first placement, without / with spares
     - 54.81 / 54.89% (51.9% at synthesis, 51.99% with spares)
     - 81.16 / 81.30% (partitions as macros)
   * - nearest cluster, worst register
     - 590 um (lanes), 335 um (memory channels), reach 650 um
     - 169 to 179 um by unit, reach 200 um
   * - clusters of the unit's domain within reach
     - 3 for each unit
     - u_lms 15, u_regs 5, u_capture 6, u_record 12, u_pattern 29, u_output 13 (at least 4)
   * - tie loads, Metal1 wire on spare nets
     - at most 7, none
     - at most 7, none

The spare check passed on the placed, tree-stage and routed layouts of both levels (``spare_failures_* 0 0 PASS``),
and failed on each planted fault: a cluster removed (``mix: cluster lanes01 has no cell``), an input left floating
(``spare_lanes01_nand2_1_0/B is floating``), a tie joined on Metal1 (``spare_lanes01_low_0 has a Metal1 wire``) and a
top flop on the aclk root (``spare_vclk_00_sdfrbpq_1_0/CLK is on net1710 (from aclk)``). The spare flops sit on leaves
of their own trees, between 2.56 and 3.32 ns of the slow corner's vclk arrival, inside the range of the registers.

Each unit's worst setup slack at the slow corner on the routed levels (``make RELEASE=1.3 unit-slack``), the gates in
series that a change through a cluster at the reach can take on that path (0.3 ns for each 100 um of reach and 0.1 ns
for each further gate), and the registers whose slack covers the one-gate detour:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - worst slack (ns)
     - detour (ns)
     - gates on the worst path
     - registers that can take a detour
   * - lanes 0 to 3
     - 515 each
     - +0.794 to +1.024
     - 1.95
     - none
     - 450 to 452 each
   * - memories 0 to 3
     - 63 each
     - +0.682 to +0.730
     - 1.95
     - none
     - none
   * - tap port
     - 38
     - +0.989
     - 1.95
     - none
     - 15
   * - partition registers
     - 43
     - +0.685
     - 1.95
     - none
     - none
   * - u_lms
     - 526
     - +0.084
     - 0.60
     - none
     - 493
   * - u_regs
     - 214
     - +2.288
     - 0.60
     - 17
     - 213
   * - u_capture
     - 359
     - +1.731
     - 0.60
     - 12
     - 357
   * - u_record
     - 311
     - +0.040
     - 0.60
     - none
     - 249
   * - u_pattern
     - 336
     - +0.581
     - 0.60
     - none
     - 335
   * - u_output
     - 192
     - +4.448
     - 0.60
     - 39
     - 192
   * - u_crg
     - 15
     - +5.368
     - 0.60
     - 48
     - 13

No partition unit can take a change on its worst path at the partition's reach, and the memory wrappers' registers
none at all. At the top the LMS engine, the record path and the pattern stage cannot take one on their worst paths,
but almost all of their registers can.

Paths by class
==============

Worst slow-corner setup slack of each class (``make RELEASE=1.3 path-classes``, placed with the placement estimate
and final with the slow extraction). The limiting paths of the top are release 1.2's LMS datapath and the history
read from the partitions into the record's holding register.

.. list-table::
   :header-rows: 1

   * - class
     - placed (ns)
     - final (ns)
     - final endpoint
   * - partition memory read
     - +0.719
     - +0.682
     - ``u_mem2/a_rdata[23]``
   * - partition loop stage B
     - +0.654
     - +0.794
     - ``u_lane2/last_code[6]``
   * - partition read outputs
     - +1.067
     - +0.613
     - ``tap_rdata[4]``
   * - top from partitions
     - +0.527
     - +0.040
     - ``u_record/hold_data_q[49]`` from ``u_quad0/hist_data[45]``
   * - top LMS engine
     - +0.335
     - +0.084
     - ``u_lms/product_q[1][15]``
   * - top record memory read
     - +0.492
     - +0.421
     - ``u_record/recr_data_q[15]``
   * - top tap port into partitions
     - +0.640
     - +0.470
     - ``u_quad2/tap_we``

Rehearsal of a metal-only change
================================

``make RELEASE=1.3 metal-change`` frees input A of ``spare_lanes01_nand2_1_0`` (partition) and of
``spare_vclk_00_nand2_1_0`` (top) from its tie net, joins it to the output of the cluster's first inverter, cuts the
tie net back to the branches that still serve a pin, and routes only those two nets with every other net held. The
new nets run 9.1 um and 11.3 um on Metal2 to Metal5 with no Metal1 wire. Sign-off's frozen check, with base layers,
ports, pins, pin order and outline kept and Cont, Metal1 and the grid's TopVia1 to TopMetal2 held::

    PASS  frozen       12 of 12 items passed
            note: layer/Metal1: frozen.except allows 1 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The one exception is the new net itself, whose Via1 onto the driving inverter's open output counts as a change of
Metal1 (the via's enclosure), as review N12 foresaw. Without it the check reads ``fail layer/Metal1: 1 changes:
spare_lanes01_inv_1_0_y (Via1_YY new at 184.8 421.26)``. On a copy with one spare moved by three sites the same check
fails at both levels: ``fail base_layers: 2 changes: spare_east_a21oi_1_0 (sg13g2_a21oi_1 gone from 526.56 1277.64
R0)``.

Against release 1.2
===================

Sign-off's figures at the slow (setup) and fast (hold) corners, partition / top, and the project's flat checks.
Release 1.2's are those of run R4, whose layouts R5 rebuilt.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup, partition / top
     - +0.673 / +0.075 ns
     - +0.678 / +0.047 ns
   * - hold, partition / top
     - +0.059 / +0.069 ns
     - +0.028 / +0.063 ns
   * - flat setup / hold
     - +0.020 / +0.051 ns
     - +0.052 / +0.024 ns
   * - flat vclk skew, slow corner
     - 0.497 ns (release 1.0: 0.413 ns)
     - 0.537 ns
   * - vclk insertion, slow corner
     - 3.04 ns
     - 3.38 ns
   * - hold buffers, partition / top
     - 3.36 / 5.54%
     - 3.44 / 6.22% (spares left out of the area)
   * - static IR drop, worse rail, partition / top
     - 0.056 / 0.54%
     - 0.049 / 0.33%
   * - workload power, partition / top
     - 31.0 / 148.5 mW
     - 31.3 / 151.5 mW
   * - standard-cell area with spares, partition / top
     - 272,000 / 242,188 um2
     - 275,542 / 254,143 um2
   * - standard-cell area without spares
     - the same
     - 274,490 / 245,347 um2
   * - wire length, partition / top
     - 850,362 / 1,579,190 um
     - 861,146 / 1,606,630 um

Flat setup is +0.052 ns against release 1.0's +0.210 ns. The limiting paths are release 1.2's LMS datapath
(``u_lms/product_q``), which release 1.0 does not have, and the history read from ``u_quad0`` into the record's
holding register. The flat vclk skew is 0.537 ns against release 1.0's 0.413 ns. Its late end is the record memory's
read registers (3.38 ns at the slow corner) and its early end the output registers in the south band (2.56 ns). The
spare flops lie inside that range. The top's tree was built anew around the spare clusters, and the skew was not
traced further than its two ends.

Release run R6
==============

Run R6 is ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``, ``handoff-1.2``, ``handoff-1.1``,
``handoff-1.0`` and ``handoff-150``, from a clean clone of b11be47 with an empty build folder on 15 cores. Sign-off took
93 minutes and the handoffs 2 more.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``epd_quad``, ``esraj_epd`` (release 1.0)
     - SIGNOFF PASS, SIGNOFF PASS
   * - ``esraj_epd_eco`` (release 1.1)
     - SIGNOFF FAIL on its goals alone, the listed rerouted-nets miss
   * - ``esraj_epd_eco12`` (release 1.2)
     - SIGNOFF PASS
   * - ``epd_quad_150``, ``esraj_epd_150`` (grade)
     - SIGNOFF PASS, SIGNOFF PASS
   * - ``epd_quad_13``, ``esraj_epd_13`` (release 1.3)
     - SIGNOFF PASS (30 checks), SIGNOFF PASS (31 checks)

Every project check of release 1.3 passed in R6: flat timing, skew, insertion and offsets, hold buffers, reset X on
RTL and netlists, the scan shift through all ten chains, the power bench, the timing models, the strict antennas, the
hold analysis, the spare check on the tree-stage and routed layouts and its four self-tests, the rehearsal and its
moved copies, and ``pins-13`` with its self-test. The layouts of release 1.3 rebuilt byte for byte to B5's (DEF and
netlist of both levels), and those of releases 1.0, 1.1 and 1.2 and of the grade to R5's: ``cmp`` of the DEF, netlist
and SPEF files of all six of their final folders, 36 files, found no difference. The views of ``make handoff-1.2``,
``handoff-150`` and ``handoff-1.0`` equal R5's file for file but for the merged GDS, whose header carries the date.

The hold analyses of the ECO'd tops of releases 1.1 and 1.2 stopped in R6 on a fault of their script: it still called
the hold-buffer check's log reader with a list after that reader was changed to one log. It was mended in 12f2da1 and
both ran on R6's build: ``hold_exposure: PASS`` twice.

``make -n`` of fifteen earlier targets (placement, back end and floorplan checks of both levels, the ECO stages, the
grade's levels and hold analysis, the handoffs of releases 1.1 and of the grade, the grade's pin check) from an empty
build gave the same commands at 9d494f7 and at release 1.3's commit, but for the makefile line numbers in the error
lines of the handoff targets, which an empty build cannot dry-run to the end in either version. CI on a64ffa5 passed
24 of 24 steps in 7 min 25 s, three of them release 1.3's, and again on 34c82c4 in 7 min 48 s, from a clean clone with
an empty HOME.

What failed or went unchecked
=============================

* B2 and B3 as above. Both were fixed at their cause before R6.
* A fix to the lane, which goes into all four lanes, gets 8 gates a lane and spare registers for two lanes from the
  lane-pair clusters (review N6). A flop more in each lane-pair cluster would have left 15 um2 of the headroom.
* The rehearsal joins two spares of one cluster. A change at the full reach into a freed functional input was not
  rehearsed (N13), and no spare antenna diode is placed (N14).
* The partition check does not see the spare gates' dont_touch, which DEF does not carry, and the placement's
  legality is left to sign-off's placement check.
* The hold-buffer check accounts for a buffer removed between saved databases. A buffer that a later repair removes
  inside the stage that logged it, as on the grade's P3 partition, still fails the check.
