==============================
Q1 and Q2: partition placement
==============================

Both runs take the partition from its synthesized netlist through the floorplan, macro and pin placement, the power
grid, the scan flop swap and timing-driven placement with repair, at the slow and fast corners with 5% derates and
0.225 ns setup uncertainty.

Q1 ran an earlier partition RTL with 2,608 flops. Its synthesis estimate missed by 0.51 ns on the tap read data
(``u_mem1/b_rdata[17]`` to ``tap_rdata[17]``) and on the lane loop (about 33 cells). After placement and repair it met
with +0.615 ns, the worst paths being the tap memories' A_DOUT into the read registers.

Q2 ran the committed partition RTL. The memories stand on end in the north part as two face-to-face pairs with their
pins across 80 um channels, and the lanes fill the south part.

.. list-table::
   :header-rows: 1

   * - figure
     - Q1
     - Q2
   * - setup WNS, slow corner
     - +0.615 ns
     - +0.813 ns
   * - hold WNS, fast corner (before the tree)
     - -0.523 ns
     - -0.513 ns
   * - die
     - 730.56 x 1727.46 um
     - 730.56 x 1670.76 um
   * - utilization, placed
     - 54%
     - 53.6% (52.0% at the floorplan)

The worst setup endpoints of Q2 are the memories' A_DOUT into ``u_mem*/a_rdata``, whose 5.2 ns clock-to-output
leaves little for the wire. The worst hold exposure is ``tap_wdata`` into ``B_DIN`` (-0.51 ns fast, about -1 ns slow),
which the clock tree stage must pad, as the plan expects. The flow's checks passed: logs clean, floorplan check 446
items, and the placed netlist proved equivalent to the RTL with scan held off.

A trial global route of Q2, not carried on, showed 40 tracks of overflow (36 on Metal2), tightest at the pin edge of
``u_mem2`` (86%). The next run must open the pin channels before routing.
