==========================
H1: hold by exposure in C4
==========================

The specification expects hold trouble in five places: wide buses with small minimum input delays that meet partition
ports with long insertion delay, the write ports of the 16 tap memories, paths between vclk and aclk at 2:1, scan
chains that cross the vclk, aclk and mclk trees and the partitions, and hold buffers that land in the crowded south
band. We read all five from the databases of run C4 at the fast corner, before and after hold repair, with
``make hold-analysis HOLD_BUILD=<C4 build folder>``. No layout was made for this record. The layouts of C4 equal those
of the signed-off run M8.

Method
======

Most hold repair happens in the tree stage, in the same session that builds the tree, and the setup repair after
placement had already put in a few hold buffers with ideal clocks (9 in the partition, 2 at the top). No saved
database therefore holds the tree without hold buffers. "Before" is the tree stage's ``4_1_cts.odb`` with every hold
buffer taken out (597 in the partition, 707 at the top), its wires estimated from placement with the flow's fast
wire values. "After" is sign-off's own session on its final layout and fast extraction, which agrees with sign-off's
slack at every endpoint of both modes to within 0.01 ps. Both stages read sign-off's effective constraints.

Endpoints are sorted into the exposures as follows:

* Partition ports are the paths from the partition's data inputs (``in_*``, ``lane_en``, ``meas_*``, ``tap_*``,
  ``rst_n``, ``srst_n``) to its registers and outputs, and at the top the paths into those pins of the partitions.
* Tap memory ports are the paths that end on an ``A_*`` or ``B_*`` pin of a tap memory, clocks excepted. The tap port
  inputs drive port B directly, so their paths into the memories count here.
* vclk and aclk paths are launched on one and captured on the other.
* Scan chains are the shift-mode paths that end on a scan data or scan enable pin, a lockup latch, a partition's
  ``scan_in`` or a ``scan_out`` port.
* The south band takes every endpoint in it, in either mode. At the top the band lies under the partitions
  (y < 143.64 um, the core's lower edge plus 120.96 um). In the partition we took the rows below the tap memories
  (y < 937.44 um), which hold the four lanes.

The first three are read in func mode. A hold buffer belongs to the exposures of the endpoints that its output
reaches and of the startpoints that reach its input. One that serves several counts under the first of memory, ports,
vclk and aclk, and scan, which puts the 287 partition buffers on the tap port's paths into port B in the memory row,
and 2 top buffers in the ports row that also lie on aclk to vclk paths. A buffer lies in the south band when its
centre does.

Results
=======

.. list-table:: Partition ``epd_quad``, run C4, fast corner
   :header-rows: 1

   * - exposure
     - worst hold before (ns)
     - worst hold after (ns)
     - hold buffers
     - area (um2)
     - in the south band
   * - partition ports
     - -0.216
     - +0.042
     - 208
     - 2,449
     - 192
   * - tap memory ports
     - -0.538
     - +0.126
     - 366
     - 4,939
     - 0
   * - vclk and aclk
     - no such paths
     - no such paths
     - 0
     - 0
     - 0
   * - scan chains (shift)
     - -0.169
     - +0.102
     - 33
     - 495
     - 28
   * - south band (both modes)
     - -0.216
     - +0.042
     - 312
     - 3,926
     - 312
   * - none of the five
     - -0.179
     - +0.134
     - 170
     - 2,319
     - 92
   * - every endpoint, func / shift
     - -0.538 / -0.216
     - +0.042 / +0.042
     - 777
     - 10,202
     - 312

.. list-table:: Top ``esraj_epd``, run C4, fast corner
   :header-rows: 1

   * - exposure
     - worst hold before (ns)
     - worst hold after (ns)
     - hold buffers
     - area (um2)
     - in the south band
   * - partition ports
     - +0.345
     - +0.332
     - 2
     - 29
     - 0
   * - tap memory ports
     - inside the partitions
     - inside the partitions
     - 0
     - 0
     - 0
   * - vclk and aclk
     - +0.176
     - +0.247
     - 184
     - 2,714
     - 0
   * - scan chains (shift)
     - -0.005
     - +0.083
     - 56
     - 659
     - 3
   * - south band (both modes)
     - -0.070
     - +0.045
     - 753
     - 9,428
     - 753
   * - none of the five
     - -0.291
     - +0.105
     - 998
     - 12,732
     - 750
   * - every endpoint, func / shift
     - -0.291 / -0.046
     - +0.083 / +0.045
     - 1,240
     - 16,134
     - 753

Hold buffers take 3.73% of the partition's standard-cell area and 7.00% of the top's, against 10% at each level.
Outside the five exposures, the partition's buffers all pad its outputs. At the top, 783 lie on paths to or from
its own ports (edge, pattern, capture, AXI and resets), 157 pad the record memory, whose ``A_DIN[55]`` was the top's
worst path before repair at -0.291 ns, and 58 other registers.

Exposures
=========

Partition ports
---------------

The port budgets give every partition input a minimum delay of -0.2 ns and every output -0.3 ns, so that each
partition pads its own side of a boundary path and the top pads none. At the top the boundary paths held +0.345 ns
before repair and +0.332 ns after it, and no buffer stands on them alone. The partition padded its inputs with 208
buffers (2,449 um2) and its outputs with 170 (2,319 um2), 4,768 um2 in all, where *Port budgets* estimated about
5,600 um2. The worst input before repair was ``in_level[2]`` into its lane register at -0.216 ns. After repair the
ports row is the partition's worst path, a removal check from ``srst_n`` at +0.042 ns. That is the margin left on
this exposure and at the whole level.

Tap memory ports
----------------

Each memory's clock pins are brought to the registers' arrival by a short buffer chain after the tree, and the tree
stage repairs hold into them with 0.05 ns more hold uncertainty than elsewhere. The tap port inputs reach port B
straight from the partition's pins with the -0.2 ns budget, against the memory's long input hold time, so
``tap_wdata[20]`` into ``u_mem0`` read -0.538 ns before repair, the worst of the level. The memories took 366 buffers
(4,939 um2), 276 of them in the tree stage. None is in the band, since they stand in the memory channels and along
the north edge where the tap port enters. After repair the worst memory pin is ``A_ADDR[4]`` of ``u_mem0`` at
+0.126 ns, so the extra uncertainty still shows as 0.08 ns over the level's worst.

vclk and aclk
-------------

The divider sits at the root of the vclk tree and the aclk tree has the same insertion target, so that these paths
need no padding. Before repair they held +0.194 ns (vclk to aclk) and +0.176 ns (aclk to vclk, ``rule_clear[0]`` to
``rule_flags[0]``), which bears that out. Even so, 184 buffers (2,714 um2) stand on these paths, 173 of them put in
by the repair after global routing. We read that stage once by hand: ``5_1_grt.odb`` without the 533 buffers that its
repair added, in the flow's own session (both corners, both clock sets, the global route's estimate). It read
``rule_clear[0]`` to ``rule_flags[0]`` at -0.005 ns in func and -0.048 ns between the shift copies of the two clocks,
and 27 paths into the endpoints of these buffers under the 0.05 ns repair margin (10 in func, 17 between the shift
copies). After repair the paths hold +0.247 ns (vclk to aclk) and +0.391 ns (aclk to vclk), more than sign-off
needs.

Scan chains
-----------

Chains are stitched by location and ordered by tree, with a lockup latch at every change of tree or partition, and
the sclk branches of the three trees are padded at their multiplexers to one mean arrival. In shift, the worst top
path before repair was ``scan_in[0]`` into the first flop at -0.005 ns, and into lockup latches +0.149 ns. After repair
the chains hold +0.083 ns at the top (``u_record/hold_tag_q[7]`` to ``u_lms/tag_q[7]``, which is also the top's
worst func hold, since func mode times the scan data pins too), +0.158 ns into lockup latches and +0.673 ns out of
the partitions. The partition's chains hold +0.102 ns, and +0.267 ns into ``scan_out``.

The partition's scan inputs are padded far beyond need. Sign-off reads ``scan_in[1]`` and ``scan_in[0]`` into their
first flops at +1.212 and +1.239 ns, where they read +0.275 and -0.169 ns before repair. The partition's tree-stage
constraints (``4_cts.sdc``) still hold the placed stage's input delays against the ideal sclk beside the new ones:

::

    set_input_delay -0.2000 -clock [get_clocks {sclk}] -min -add_delay [get_ports {scan_in[0]}]
    set_input_delay -0.2000 -clock [get_clocks {sclk}] -min -add_delay -reference_pin
      [get_pins {u_lane1\/stage8_tap0[3]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]

The first counts from the clock port, about 1.7 ns ahead of the registers, and the tree stage's repair started at
-1.727 ns on that path. ``scan_en`` and ``test_mode`` carry the same stale delays. 56 buffers (849 um2) lie on paths
from ``scan_in``, ``scan_en`` or ``test_mode``, most of them on the enable nets, which neither sign-off mode times.
The top's post-tree hook removes these delays before it sources its constraints again (runs T4 to T7), but the
partition's does not. The same step in the partition's hook should save most of those 849 um2, but it was not
tried here.

South band
----------

At the top, 753 of the 1,240 hold buffers (9,428 of 16,134 um2) stand in the band under the partitions. Only 3 of
them serve the five exposures. The rest pad the top's own ports on the south edge:

.. list-table:: Top hold buffers in the south band, run C4
   :header-rows: 1

   * - they feed
     - buffers
     - worst hold before (ns)
     - worst hold after (ns)
   * - ``edge_*`` outputs, func minimum of -0.2 ns
     - 418
     - -0.070 (func)
     - +0.208 (func)
   * - from ``pat_*`` inputs, shift minimum of 0 ns against sclk
     - 289
     - -0.046 (shift)
     - +0.057 (shift)
   * - from ``cap_*`` inputs, shift minimum of 0 ns
     - 17
     - -0.017 (shift)
     - +0.045 (shift)
   * - other registers
     - 26
     -
     -
   * - scan chains
     - 3
     -
     -

In func mode the pattern inputs held +0.245 ns without any buffer, so the 289 buffers on them are paid for the
tester's shift budget alone. Standard cells cover 20.6% of the band (79,817 of 387,962 um2), and hold buffers are
12% of those cells. The band's worst path after repair is ``cap_tag[1]`` in shift at +0.045 ns, the top's worst
shift hold.

In the partition, 312 of the 777 buffers (3,926 um2) lie below the memories, where standard cells cover 34.5% of the
rows. They serve the inputs (192), the outputs (92) and the scan chains (28). The margin there is the
level's, +0.042 ns.

Not checked
===========

* "Before" is an estimate on placement, on the tree stage's database, whose cells the hold repairs had resized in a
  few places (20 in the partition, 6 at the top). The flow's own repairs read both corners and both clock sets in one
  session, with the flow's constraints and margins, which these figures do not reproduce.
* The hand reading of the global-route stage above is not part of ``make hold-analysis``, and it leaves open why that
  stage's estimate read the aclk to vclk paths about 0.18 ns tighter than the placement estimate and sign-off do.
* A buffer is counted by the paths it lies on, not by the endpoint whose miss made the repair put it in.
* Hold at the slow and typical corners.
