===========================
H2: hold by exposure in M11
===========================

Run M11 is ``make signoff`` from a clean clone of commit c647dd7 and passed at both levels. Since run C4 the layouts
have changed in four ways that bear on hold:

* Every input whose nearest load lies over 40 um from its pin gets a buffer beside the pin after the tree, which the
  repairs may not remove. The logs of M11 count 46 in the partition and 322 at the top, bare inputs included.
* The partition's post-tree hook takes the placed constraints' ideal-clock sclk delays off its ports before the
  tree's constraints are read, as the top's hook already did.
* The partition's repair on extracted wires is followed by a route clean-up.
* The routed top measures each partition's clock offset on extracted wires and pads the partitions' clock pins once
  more. In M11 it put one buffer on each of the four pins.

We read the five exposures from the databases of M11 at the fast corner with
``make hold-analysis HOLD_BUILD=<M11 build folder>``, as record H1 did for C4. No layout was made for this record.
Every figure below is from run M11 unless a column says C4.

Method
======

The method is that of record H1 (*Method*), with the same sorting of endpoints and buffers and the same south band
(y < 143.64 um at the top, y < 937.44 um in the partition). "Before" is the tree stage's ``4_1_cts.odb`` with its
519 (partition) and 688 (top) hold buffers taken out. The input pin buffers are placed in that same session after its
hold repair, so they stay in "before", although the tree stage's own repair did not see them. "After" agrees with
sign-off's hold slack at every endpoint of both modes to within 0.01 ps.

The analysis first stopped on M11, reading 1,142 hold buffers in the partition's logs against 726 in its layout.
The partition's first setup repair after the tree logged 416 hold buffers and was then taken back whole by the
router, which the log count did not allow for. The count now leaves out the buffers of a repair that was taken back.
It still stops when the router's message for that is not given, and on the databases of C4 it gives every figure of
record H1 unchanged.

Results
=======

.. list-table:: Partition ``epd_quad``, run M11, fast corner
   :header-rows: 1

   * - exposure
     - worst hold before (ns)
     - worst hold after (ns)
     - hold buffers
     - area (um2)
     - in the south band
   * - partition ports
     - -0.216
     - +0.059
     - 208
     - 2,357
     - 200
   * - tap memory ports
     - -0.496
     - +0.119
     - 336
     - 4,331
     - 3
   * - vclk and aclk
     - no such paths
     - no such paths
     - 0
     - 0
     - 0
   * - scan chains (shift)
     - -0.186
     - +0.073
     - 7
     - 76
     - 6
   * - south band (both modes)
     - -0.216
     - +0.059
     - 299
     - 3,640
     - 299
   * - none of the five
     - -0.193
     - +0.137
     - 175
     - 2,375
     - 90
   * - every endpoint, func / shift
     - -0.496 / -0.216
     - +0.059 / +0.059
     - 726
     - 9,139
     - 299

.. list-table:: Top ``esraj_epd``, run M11, fast corner
   :header-rows: 1

   * - exposure
     - worst hold before (ns)
     - worst hold after (ns)
     - hold buffers
     - area (um2)
     - in the south band
   * - partition ports
     - +0.365
     - +0.313
     - 0
     - 0
     - 0
   * - tap memory ports
     - inside the partitions
     - inside the partitions
     - 0
     - 0
     - 0
   * - vclk and aclk
     - +0.241
     - +0.282
     - 162
     - 2,172
     - 0
   * - scan chains (shift)
     - +0.020
     - +0.070
     - 9
     - 82
     - 1
   * - south band (both modes)
     - -0.120
     - +0.102
     - 574
     - 8,190
     - 574
   * - none of the five
     - -0.344
     - +0.081
     - 781
     - 10,692
     - 573
   * - every endpoint, func / shift
     - -0.344 / -0.023
     - +0.070 / +0.070
     - 952
     - 12,946
     - 574

Hold buffers take 3.36% of the partition's standard-cell area (9,139 of 272,000 um2) and 5.63% of the top's
(12,946 of 229,957 um2), against 10% at each level. In the partition, 265 buffers serve both the memories and the
ports and are counted under the memories. Outside the five, the partition's buffers pad its outputs (``out_*`` 75,
``tap_*`` 64, ``hist_*`` 36). At the top they pad its own ports (``edge_*`` 261, ``pat_*`` 290, ``cap_*`` 17,
``s_axi_*`` 63), the record memory (144) and 6 other registers.

Exposures
=========

Partition ports
---------------

The port budgets are unchanged: every partition input has a minimum delay of -0.2 ns and every output -0.3 ns, so
that the partition pads its side of each boundary path and the top pads none. The top pads none in M11 (2 in C4).
Its boundary paths held +0.365 ns before repair and +0.313 ns after it (``u_pattern/acc_tset[11]`` into
``u_quad0/in_tset[11]``). The routed stage's extra clock pad on each partition delays capture in the partitions, and
is the likely reason for the 0.019 ns lost against C4. The partition padded its inputs with 208 buffers (2,357 um2). The worst input before
repair is still ``in_level[2]`` at -0.216 ns, which has no pin buffer. After repair the partition's worst path is
``in_tset[11]`` into ``u_lane1/stage1_tset[4]`` at +0.059 ns, which is the margin of this exposure and of the level.

Tap memory ports
----------------

Clocking of the memories is unchanged: a short buffer chain brings each memory's clock pins to the registers'
arrival, and hold into the memories is repaired with 0.05 ns more uncertainty. The tap port inputs now reach port B
through a pin buffer (29 of the 32 ``tap_wdata`` bits, and ``tap_addr``, ``tap_we``, ``tap_req``, ``tap_lane``), so
``tap_wdata[20]`` into ``u_mem0`` B_DIN[20] reads -0.496 ns before repair (-0.538 ns in C4). The memories took 336
buffers (4,331 um2), 240 of them in the tree stage, and 3 now stand in the band. After repair the worst memory pin is
``A_ADDR[3]`` of ``u_mem0`` at +0.119 ns.

vclk and aclk
-------------

The divider at the root of the vclk tree and the shared insertion target of the aclk tree still keep these paths
apart from the repairs' needs. Before repair they held +0.241 ns (vclk to aclk) and +0.249 ns (aclk to vclk). After
repair they hold +0.282 and +0.390 ns. The 162 buffers on these paths (2,172 um2) were again put in mostly after
the tree (124 of them), as in C4, where H1 found them to follow from the global-route stage's estimate.

Scan chains
-----------

Chains, lockup latches and the sclk padding at the tree multiplexers are unchanged. With the stale sclk delays gone
from the partition's tree stage, its scan inputs are padded to need: ``scan_in[1]`` into its first flop holds
+0.073 ns after repair, where C4 read +1.212 ns. Buffers on paths from ``scan_in``, ``scan_en`` or ``test_mode`` fell
from 56 (849 um2) to 13 (129 um2), and the partition's scan row from 33 buffers to 7. Its chains now hold +0.073 ns
in shift, and +0.244 ns into ``scan_out``.

At the top the chains hold +0.070 ns after repair (``u_record/lms_en_q`` to ``u_lms/width_delta_q[0][4]``, also the
top's worst func hold), +0.163 ns into lockup latches and +0.621 ns out of the partitions. The scan inputs held
+0.020 ns before repair, with their pin buffers (8 on ``scan_in``, 1 on ``scan_en``).

South band
----------

At the top, 574 of the 952 hold buffers (8,190 of 12,946 um2) stand in the band under the partitions, and only 1 of
them serves the five exposures:

.. list-table:: Top hold buffers in the south band, run M11
   :header-rows: 1

   * - they feed
     - buffers
     - worst hold before (ns)
     - worst hold after (ns)
   * - ``edge_*`` outputs, func minimum of -0.2 ns
     - 261
     - -0.120 (func)
     - +0.115 (func)
   * - from ``pat_*`` inputs, shift minimum of 0 ns against sclk
     - 290
     - +0.002 (shift)
     - +0.108 (shift)
   * - from ``cap_*`` inputs, shift minimum of 0 ns
     - 17
     - -0.022 (shift)
     - +0.102 (shift)
   * - other registers
     - 5
     -
     -
   * - scan chains
     - 1
     -
     -

The pattern inputs hold +0.280 ns in func mode before repair, so their 290 buffers are still paid for the tester's
shift budget alone. With the pin buffers in place the shift paths read +0.002 ns before repair, inside the repair's
0.05 ns margin but no longer failing. Most of these buffers were put in by the tree stage's repair, ahead of the pin
buffers, and the shift paths now hold +0.108 ns, so part of this padding is more than the pin buffers leave needed.
Standard cells cover 20.9% of the band (80,984 of 387,962 um2), and hold buffers are 10% of those cells. The band's
worst path after repair is ``cap_error[7]`` in shift at +0.102 ns.

In the partition, 299 of the 726 buffers (3,640 um2) lie below the memories, where standard cells cover 34.4% of the
rows. They serve the inputs (200), the outputs (90), the scan chains (6) and the memories (3). The margin there is
the level's, +0.059 ns.

C4 against M11
==============

.. list-table:: Hold by exposure, record H1 (C4) against record H2 (M11), fast corner
   :header-rows: 1

   * - figure
     - C4
     - M11
     - cause
   * - partition hold buffers, area share
     - 777, 3.73%
     - 726, 3.36%
     - sclk delays taken off the partition's ports after the tree (scan row 33 to 7)
   * - partition buffers from scan and test inputs
     - 56, 849 um2
     - 13, 129 um2
     - the same
   * - partition worst after, ports
     - +0.042 (``srst_n`` removal)
     - +0.059 (``in_tset[11]``)
     - not traced
   * - partition worst before, memory ports
     - -0.538
     - -0.496
     - pin buffers on the tap port inputs
   * - partition memory buffers
     - 366
     - 336
     - not traced, the tree stage put in 36 fewer
   * - partition worst after, scan
     - +0.102
     - +0.073
     - scan inputs padded to need
   * - top hold buffers, area share
     - 1,240, 7.00%
     - 952, 5.63%
     - the global-route stage's repair put in 260, not 533 (see below)
   * - top ``edge_*`` output buffers
     - 418
     - 261
     - the same
   * - top scan buffers
     - 56
     - 9
     - the same
   * - top worst after, ports
     - +0.332
     - +0.313
     - likely the partition clock pins padded once more on the routed top
   * - top worst after, func / shift
     - +0.083 / +0.045
     - +0.070 / +0.070
     - not traced
   * - top south band buffers
     - 753, 9,428 um2
     - 574, 8,190 um2
     - fewer ``edge_*`` buffers

At the top, the tree stage put in about as many buffers as in C4 (688 against 707, placement's 2 included). The
global-route stage's repair found 77 endpoints under its margin, the worst at -0.014 ns, where in C4 it found 163,
the worst ``s_axi_rdata[11]`` at -0.173 ns. That stage is the first repair to see the 322 pin buffers, but C4's worst
there was an output, which has none, so the pin buffers alone do not explain the drop.

Not analysed
============

* Why the top's global-route stage read so much less hold trouble than in C4. The drop in ``edge_*`` output buffers
  and in top scan buffers follows from it and is likewise not traced.
* Why the partition's memory row took 30 fewer buffers, which the tree stage put in before any pin buffer existed.
* "Before" is a placement estimate on the tree stage's database, which now holds the pin buffers and cells that the
  hold repairs resized. It does not reproduce the flow's repairs, which read both corners and both clock sets.
* A buffer is counted by the paths it lies on, not by the endpoint whose miss put it in.
* How much of the ``pat_*`` padding could go, now that the pin buffers add delay on those inputs.
* Hold at the slow and typical corners.
