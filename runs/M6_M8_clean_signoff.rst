==============================================
M6 to M8: make signoff against the full limits
==============================================

Each run is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, after the locked
limits gained the outline goals: the partition's die area, and the top's die area and aspect. They carry the flow's
correction against sign-off (record C1, runs C2 to C4), the lane port registers fixed above their pins (record Q6
to Q11), the power checks of the bench and the make graph in which every project check depends on what it reads.

M6 (cd3e501) passed at both levels and in every project check in 24 min 37 s. M7 (21f2485) differs from it only in
where the routed repairs' extraction rules are written, so that those stages follow the scaling script's content
rather than its date. Its layouts equal M6's and C4's (the same DEF at both levels), and its figures equal M6's.
CI on a clean clone of the next commit then failed its placed-view steps: the wire values' file used the loop
variable ``corner``, which the script that writes the partition's placed views also uses, so those views were
written under a wrong name. The file's variables are its own now (c76cfbe). M8 (d3f8e5e) ran on that fix and again
gave the same layouts and figures in 23 min 45 s. The README, the pictures and ``runs/signoff.csv`` come from M8, and
a clean CI run of c76cfbe passed 14 of 14 steps.

::

    SIGNOFF PASS epd_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS esraj_epd: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  goals        6 of 6 items passed, 0 s
    POWER-BENCH: PASS: 12 runs
    clock_report: PASS
    antenna_strict_markers_epd_quad 0 0 PASS
    antenna_strict_markers_esraj_epd 0 0 PASS

The record item is not applicable with ``--record``, because the run writes the table that the item compares.

.. list-table:: Outline goals
   :header-rows: 1

   * - level
     - figure
     - bound
     - M8
   * - epd_quad
     - die area
     - at most 1,221,000 um2
     - 1,220,591 um2 (730.56 x 1,670.76 um)
   * - esraj_epd
     - die area
     - at most 6,617,000 um2
     - 6,616,890 um2 (3,247.68 x 2,037.42 um)
   * - esraj_epd
     - die width over height
     - 1.58 to 1.62
     - 1.594

.. list-table:: Against run M5 (sign-off's figures, partition / top)
   :header-rows: 1

   * - figure
     - M5
     - M8
   * - setup slack, slow (ns)
     - +0.548 / +0.230
     - +0.577 / +0.110
   * - hold slack, fast (ns)
     - +0.047 / +0.040
     - +0.042 / +0.045
   * - flat setup and hold (ns)
     - +0.397 and +0.028
     - +0.008 and +0.059
   * - partition clock offsets, slow (ns)
     - -0.026 to 0.000 on the flow's SPEF
     - -0.014 to +0.019 on each corner's SPEF
   * - hold buffers, share of cell area
     - 3.65% / 5.99%
     - 3.73% / 7.00%
   * - standard cell area (um2)
     - 269,810 / 240,925
     - 273,858 / 236,543
   * - wire length (um)
     - 834,777 / 1,532,190
     - 855,604 / 1,539,020
   * - power, workload (mW)
     - 30.6 / 146.2
     - 31.0 / 147.8
   * - static IR drop
     - 0.05% / 0.11%
     - 0.06% / 0.27%

The top's setup slack is lower than M5's because the flow no longer keeps 0.25 ns in hand for sign-off's heavier
reading: it now reads that itself, and its routed repair stopped at +0.008 ns on its own, more pessimistic,
extraction. The worst flat path (+0.008 ns) runs inside the LMS engine, and the worst top path at sign-off is the
vclk reset into ``u_quad0``. The flat check reads the partition on its own extraction and the top on its own, where
sign-off reads the partition through its views.

``make selftest`` ran on the build of C4, whose layouts equal these, after its sign-off run: each of its 22
self-tests saw its check fail the planted fault. The correlation tables were not made again and stay those of M5.
