====================================================
M9 to M11: input pin buffers and the routed clean-up
====================================================

Each run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, followed by
``make handoff``. They carry three changes after M8. Every input whose nearest load lies over 40 um from its pin gets a
buffer beside the pin after the tree, so that the top's timing models meet the routed top (record V1). The partition's
post-tree hook takes the placed constraints' ideal sclk delays off its ports, as the top's did, which removed the hold
buffers that padded scan and test inputs for no sign-off mode. Content stamps name project files from the project's
root, so that a build copied into another checkout keeps its routed stages.

M9 (b63913b) failed. The partition's new layout kept one Metal2 spacing fault and one antenna after the repair on
extracted wires, and the top's LVS then refused the partition, whose own sign-off had not passed::

    FAIL  antenna      net4871 on Metal2 at load_slew5226/A (ratio 352.63, at most 200.00)
    FAIL  routing      rules/Metal_Spacing/Metal2: net429 and net465 at 508.320 967.000 um
    FAIL  drc          rule/M2.b at (508.32, 967.00) in epd_quad
    SIGNOFF FAIL epd_quad (not signed off): 26 passed; failed: routing, antenna, drc
    ERROR lvs          inside/epd_quad: nothing shows that this macro is clean

The two nets join tie cells in neighbouring rows to neighbouring test pins at the edge of tap memory ``u_mem2``. The
router reported the fault as left after five rounds (its message is in the tools' notes), and a new route of the same two nets on the routed
database met it again. Moving the two tie cells two sites apart, with every other cell locked, and routing their nets
again cleared it, and the router's own antenna repair mended the antenna in the same pass. That is now a clean-up
stage after the repair on extracted wires at both levels (``flow/route_cleanup.tcl``, ace4b94), which does nothing
where the router left no fault, as at the top.

M10 (ace4b94) passed sign-off at both levels, and the model check, but the clock report failed. Two partitions came
out early of the top by more than the 0.1 ns allowed::

    clock_offset_u_quad2_vclk_slow -0.105 0.100 FAIL
    clock_offset_u_quad3_vclk_slow -0.107 0.100 FAIL
    clock_offset_u_quad2_sclk_slow -0.109 0.100 FAIL
    clock_offset_u_quad3_sclk_slow -0.111 0.100 FAIL

The tree stage pads the partitions' clock pins on the placement estimate. In M10 that estimate read all four
partitions 0.05 to 0.06 ns later than the routed layout did, where in M8 it had read them 0.005 to 0.014 ns earlier.
``u_quad2`` and ``u_quad3`` were estimated at -0.046 ns, inside the half-buffer window, and got no pad. The balance now
runs a second time on the routed top's extracted wires, ahead of its repair on them, and pads and routes what is
still early (c647dd7). On M10's database it read the partitions at -0.061 to -0.133 ns, padded each once, and left
them at -0.020 to +0.041 ns.

M11 (c647dd7) passed everything in 24 min 22 s, and ``make handoff`` wrote and checked the views::

    SIGNOFF PASS epd_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS esraj_epd: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  goals        6 of 6 items passed, 0 s
    POWER-BENCH: PASS: 12 runs
    clock_report: PASS
    liberty_setup_diff_ps_slow 7.8 10.0 PASS (783 arcs, 0 failed)
    liberty_setup_diff_ps_fast 3.6 10.0 PASS (783 arcs, 0 failed)
    antenna_strict_markers_epd_quad 0 0 PASS
    antenna_strict_markers_esraj_epd 0 0 PASS

71378ae then gave the routed levels' ECO placement and route one home (``flow/eco_route.tcl``). Run on a copy of the
build, it wrote the same final DEF and netlist at both levels as M11.

.. list-table:: Against run M8 (sign-off's figures, partition / top)
   :header-rows: 1

   * - figure
     - M8
     - M11
   * - setup slack, slow (ns)
     - +0.577 / +0.110
     - +0.673 / +0.326
   * - hold slack, fast (ns)
     - +0.042 / +0.045
     - +0.059 / +0.070
   * - flat setup and hold (ns)
     - +0.008 and +0.059
     - +0.210 and +0.023
   * - partition clock offsets, vclk and sclk (ns)
     - -0.014 to +0.043
     - -0.014 to +0.047
   * - vclk skew, flat, slow (ns)
     - 0.287
     - 0.413
   * - hold buffers, share of cell area
     - 3.73% / 7.00%
     - 3.36% / 5.63%
   * - standard cell area (um2)
     - 273,858 / 236,543
     - 272,000 / 236,075
   * - wire length (um)
     - 855,604 / 1,539,020
     - 850,362 / 1,529,501
   * - static IR drop, worse rail
     - 0.06% / 0.27%
     - 0.06% / 0.52%
   * - power, workload (mW)
     - 31.0 / 147.8
     - 31.0 / 148.0

The top's setup slack gained most: the ``pat_valid`` inputs and the vclk reset into the partitions, which bound it in
M8, now start from a buffer at the pin. The flat hold slack fell to +0.023 ns, at the fast corner in functional mode,
and is now the thinnest margin of the block. The top's VSS drop doubled to 6.2 mV at clock buffers in the north band,
still a quarter of the top's 2.0% share. The flat vclk skew rose to 0.413 ns of the 0.6 ns allowed, with the partitions'
registers padded later. None of these was analysed further.
