=================================
Q6 to Q11: lanes under their pins
=================================

The routed partition of run M4 had its standard cells gathered in the middle of the south part, with the rows along
the south edge, where the lane ports sit, nearly empty. These runs read the placed database, find the cause and judge
two kinds of fix at placement. All of them ran the partition from its synthesized netlist of run M5 to placement with
4 threads; Q10 was also carried through routing and both sign-off runs.

Reading the placement (Q6)
==========================

Q6 is the placed database of run M5 (0ced011). The lanes' registers are the only cells that keep their lane's name, so
they stand for their lanes. A lane's quarter of the south edge is 182 um wide.

.. list-table:: Lane registers in Q6 (um)
   :header-rows: 1

   * - lane
     - quarter of the edge (x)
     - centroid (x, y)
     - x, 10th to 90th percentile
     - y, 10th to 90th percentile
   * - 0
     - 0 to 182
     - 143, 595
     - 44 to 227
     - 353 to 826
   * - 1
     - 182 to 365
     - 299, 570
     - 225 to 386
     - 312 to 807
   * - 2
     - 365 to 548
     - 497, 375
     - 402 to 625
     - 195 to 561
   * - 3
     - 548 to 730
     - 597, 645
     - 496 to 683
     - 217 to 890

The lanes keep their order from west to east, but the cells fill only y = 300 to 900 um at about 50% density, and the
band below y = 300 um holds almost nothing but the port buffers. Port registers sat 188 um from their pins on average
and up to 450 um, and the output registers, of the smallest size, drove those wires with slews up to 0.56 ns at the
slow corner (placement estimate). Port paths had 1.7 ns (inputs) and 3.5 ns (outputs) of setup slack, so timing gave
the placer no reason to pull them down.

The cause is the memory channels. Lane i reads tap memory i, and the memories face each other in pairs across two
channels, so lanes 0 and 1 both pull toward the mouth of the west channel (x = 137 to 217 um) and lanes 2 and 3 toward
the east one, with about 60 nets each against 31 port nets. Both lanes of a pair cannot sit at one mouth, so the
placer stacks them; at a target density of 0.55 the cluster then ends well above the south edge.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - change from Q6
     - lanes (register centroids, y in um)
     - port registers from their pins (mean)
     - largest output-port slew
     - setup WNS at placement
     - HPWL
   * - Q6
     - none (run M5)
     - 595, 570, 375, 645
     - 188 um
     - 0.56 ns
     - +0.927 ns
     - 744,511 um
   * - Q7
     - density 0.40
     - 635, 359, 331, 665
     - not read
     - not read
     - not read
     - not read
   * - Q8
     - density 0.353 (uniform plus 2%)
     - 636, 335, 325, 686
     - not read
     - not read
     - not read
     - not read
   * - Q9
     - each lane's registers in a region over its quarter
     - stopped in global placement
     -
     -
     -
     -
   * - Q10
     - port registers fixed above their pins, density 0.55
     - 590, 380, 346, 590
     - 20 um
     - 0.11 ns
     - +0.796 ns
     - 749,371 um
   * - Q11
     - as Q10, density 0.45
     - 573, 312, 324, 584
     - 12 um
     - 0.11 ns
     - +0.724 ns
     - 779,207 um

Q7 and Q8 spread the cells over the whole south part, but the pairs still stack, now with lanes 1 and 2 in the south
and lanes 0 and 3 in the north. Q9 stopped at once (GPL-0301, 112% utilization outside the regions): the router's
placer closes a region to every cell outside its group, so registers alone cannot be fenced, and clock and repair
buffers could not join the lanes' groups.

Q10 fixes each of the 120 lane port registers in the lowest rows, on the free sites nearest its pin
(``flow/lane_ports_quad.tcl``, before global placement). The lanes now reach the south edge in lane order, each from
its own quarter, and still meet at the channel mouths further up, which the memory arrangement of the specification
decides. Port wires are short and driven with sharp edges, for 0.13 ns of internal setup slack at placement and 0.65%
more wire. Q11's lower density only costs more wire and slack.

Decision
========

Q10 was carried through routing. On the flow of run M5 it gave +0.222 ns of setup at the partition's sign-off, against
+0.548 ns in M5, with the worst paths on the north side (``tap_lane`` into the memories), which the anchors do not
touch; that flow's timing read routed paths better than sign-off (record C1). One route also lost the port buffer of
``lane_en[2]`` to timing-driven placement, which the post-tree hook now restores, as the top's does. With the flow's
timing corrected (runs C2 to C4 in record C1) the partition signs off at +0.577 ns setup and +0.042 ns hold, so the
anchors are kept: the partition's port timing no longer depends on where the placer puts a lane, and its views give
the top short, sharp port edges.
