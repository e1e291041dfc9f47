=====================================
S1: first synthesis and history depth
=====================================

The first full synthesis of each level sets the history depth and the outlines. Counts are from the synthesis script
with every register kept under its own name, before scan, the clock tree and repair.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells (no buffers or ties)
     - flops
     - clock gates
     - cell area (um2)
     - macros (um2)
   * - epd_quad, HISTORY_DEPTH 4
     - 11,003
     - 10,894
     - 2,393
     - 4
     - 199,016
     - 385,067 (four tap memories)
   * - esraj_epd, partitions as black boxes
     - 8,519
     - 7,970
     - 1,927
     - 2
     - 154,315
     - 93,181 (record memory)

A trial synthesis of the partition with HISTORY_DEPTH 3 gave 9,053 cells and 171,344 um2, against 11,062 cells and
195,758 um2 at depth 4 in the same trial. Depth 4 comes nearest the planned 17,000 cells a partition, so it stays.
Even so the partition is about 35% under the plan, and the top about 15% under its planned 10,000 cells. Nothing was
padded. The corrected planned sizes are about 11,000 cells a partition and 8,500 at the top.

The partition has 2,393 flops against the 1,425 of the plan, because every lane carries its operands through nine
stages, but its standard-cell area with scan flops (about 254,000 um2 placed) is still near the plan's 255,000 um2.
At 52% utilization the floorplan script gives a partition of 730.56 x 1670.76 um and a top of 3247.68 x 2037.42 um
(1.594:1).

The synthesis estimate of the partition met 7.5 ns by 0.05 ns, with the lane loop (history1 through the t0 product,
the sum and the clamp into last_code) as its longest path. The top's estimate met as well.
