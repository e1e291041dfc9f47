============================================
M1 to M5: make signoff from a clean checkout
============================================

Each of these runs is ``make signoff`` in a fresh clone with an empty build folder: synthesis, both layouts to GDS,
the partition's views, both sign-off runs and the project's own checks. Times are wall-clock on this machine at the
flow's pinned thread counts (8 for the partition, 6 for the top).

M1 (eeeb00d) rebuilt the T10 layout exactly. Both levels passed, every project check passed, and the top's
figures equalled T10's to the last digit (setup +0.15599 ns, hold +0.053769 ns, 146.61 mW). It took 15 min 42 s.

A CI run from a clean clone then placed the top on the placed partition's views, where the scan stitcher stopped:

::

    [ERROR FLW-0955] Chain 1: a mclk segment of synchronizer stages alone: {u_crg/u_mclk_reset/chain[0]$_DFF_PN0_}
      {u_crg/u_mclk_reset/chain[1]$_DFF_PN0_} {u_capture/u_write_reset/chain[0]$_DFF_PP0_} ...

The stitcher took every stage of a reset synchronizer for a first stage. Only the meta flops and bit 0 of the reset
chains are first stages now (463a22d), and the flow check of the placed top then found the stitcher's latches, ties
and buffers with open supplies, which it now connects. CI places the top again.

M2 (cb14cd8) carried that stitcher change into the routed top. Both sign-off runs passed, but the project's clock
report failed:

::

    clock_offset_u_quad0_vclk_slow 0.105 0.100 FAIL
    clock_offset_u_quad1_vclk_slow 0.075 0.100 PASS

The post-tree hook pads each partition's clock pin until the partition's mean arrival, estimated from placement
and the view's clock-tree paths, meets the mean of the top's vclk registers. Against the routed and extracted
top, the estimates were off as follows (slow corner, ns):

.. list-table::
   :header-rows: 1

   * - arrival
     - placement estimate
     - extracted
   * - mean of the top's 1,406 vclk registers
     - 2.846
     - 2.702
   * - u_quad0 clock pin
     - 1.086
     - 1.002
   * - u_quad1 to u_quad3 clock pins
     - 1.022 to 1.034
     - 0.970 to 0.992
   * - inside the partition, pin to mean flop
     - 1.806 (view)
     - 1.807 (flat)

The partition's own insertion was right. The top's deep tree read 0.14 ns slower in the estimate than extracted,
its pins only 0.03 to 0.08 ns slower, so padding to the mean left every partition late. The hook now pads to
0.09 ns early of the mean (ef339e1).

M3 (addffed) also ran the kit's extra DRC rules on the partition and the strict antenna check on both GDS files.
Everything passed, in 28 min 8 s, with the partitions now within 0.026 ns of the top:

.. list-table::
   :header-rows: 1

   * - figure
     - M1
     - M2
     - M3
   * - top setup slack, slow corner (ns)
     - +0.156
     - +0.016
     - +0.230
   * - top hold slack, fast corner (ns)
     - +0.054
     - +0.067
     - +0.040
   * - flat setup, func slow / flat hold, shift fast (ns)
     - +0.288 / +0.052
     - +0.154 / +0.087
     - +0.397 / +0.028
   * - partition offsets from the top, vclk slow (ns)
     - +0.010 to +0.037
     - +0.075 to +0.105
     - -0.026 to 0.000
   * - hold buffers, top (% of cell area)
     - 5.89
     - 6.06
     - 5.99

M3 ran in a clone outside the project's usual folder, so the sign-off command found no locked limits to compare,
and printed lock as not applicable. M4 ran beside the project and compared them.

M4
==

M4 (dfc964d) is the run of record, ``make signoff SIGNOFF_ARGS=--record`` in a clone beside the project, after the
bench gained a case for an accepted edge on an idle lane whose enable falls. The layout equals M3's, since nothing
that the flow reads changed. It took 28 min 41 s, and ``make selftest`` on its outputs passed every self-test in a
further 22 s.

::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed          (862 KLayout rules, the kit's extra rules included)
    PASS  mutants      2 of 2 items passed          (28 of 30 and 19 of 20 caught)
    SIGNOFF PASS epd_quad: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed        (99058 instances, 13932 nets, 654 ports)
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS esraj_epd: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: setup_slack_ns=0.22978 hold_slack_ns=0.040093 power_mw=146.17 cell_area_um2=2.409e+05

The project's checks on the M4 outputs:

::

    flat_setup_func_slow 0.397 0.000 PASS, flat_hold_shift_fast 0.028 0.000 PASS (all eight figures pass)
    clock_skew_vclk_slow 0.225 0.600 PASS, clock_skew_sclk_slow 0.225 0.600 PASS, clock_insertion_vclk_slow 2.838
    clock_offset_u_quad1_vclk_slow -0.026 0.100 PASS (the largest of the four), clock_offset_aclk_out_slow 0.153 0.300 PASS
    hold_buffer_share_pct_epd_quad 3.65 10.00 PASS, hold_buffer_share_pct_esraj_epd 5.99 10.00 PASS
    reset_x_check: esraj_epd_netlist: 6 outputs over 64 cycles after reset, PASS
    scan_shift: esraj_epd: 8 chains, 11503 flops, PASS
    antenna_strict_markers_epd_quad 0 0 PASS, antenna_strict_markers_esraj_epd 0 0 PASS

Not checked: the kit's global density rules, which the sign-off configuration leaves out because fill is left to the
chip that integrates the block. The kit's density deck, run by hand on the M4 partition GDS, reads Activ 34.25%,
Metal1 26.5%, Metal2 to Metal4 17 to 20%, Metal5 2.3%, TopMetal1 11.6% and TopMetal2 0%, against minimums of 35%
(25% on the top metals). The top's GDS reads Activ 32.2%, Metal1 23.7%, Metal2 to Metal4 14 to 16%, Metal5 3.4%,
TopMetal1 10.1% and TopMetal2 12.8%.

M5
==

M5 (0ced011) is ``make signoff`` once more after the two levels' pin scripts came to share their procedures. Both
final DEF files equal M4's line for line, both sign-off runs passed with their figures within the record, and every
project check passed again. It took 30 min 4 s.
