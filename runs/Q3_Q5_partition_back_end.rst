========================================
Q3 to Q5: partition scan, tree and route
========================================

These runs take the Q2 placement through scan stitching, the clock tree, routing and the full sign-off. Stages run
with 8 threads. Area is standard cells plus the four tap memories (385,067 um2) over a core of 1,192,061 um2.

Q3: scan, clock tree and global route
-------------------------------------

The scan flops are stitched by location after global placement, along a space-filling curve from the core's
south-west to its south-east corner, into two chains of 1,196 and 1,197 flops with a buffer beside each scan port.
The tree is built in clusters of 8 sinks with 160 um between root buffers and a 0.3 ns skew bound: 502 buffers,
latency 1.72 to 1.97 ns at the slow corner.

Global route with the floorplan's Metal2 adjustment of 0.65 ended with 13 tracks of overflow, all in the channels
between the memories and tightest at the pin edge of ``u_mem2``. Cutting the capacity of those channels further made
it worse, since a region adjustment only removes tracks.

.. list-table::
   :header-rows: 1

   * - Metal2 adjustment
     - overflow (tracks)
     - tightest area
   * - 0.65 (floorplan)
     - 13
     - 80%
   * - 0.65, channels cut by 0.4 more
     - 814
     - 81%
   * - 0.55
     - 2
     - 85%
   * - 0.50
     - 0
     - 89%

At 0.50 the repair on global-route wires took setup from +0.697 to +0.867 ns and hold from -0.116 to +0.072 ns with
223 hold buffers.

Q4: detailed route and the first full sign-off
----------------------------------------------

Detailed routing closed with no violations after one antenna round (92 nets, 95 jumpers, one diode). The first timing
checks failed hold by 0.049 ns at the fast corner from ``in_tset[0]`` to ``u_lane0/mem_addr[1]``, because the
extracted clock wires put those registers 0.08 ns after the port budget's reference. A repair on the extracted wires
ahead of the fill cells cleared it (+0.062 ns). The full run then failed three items:

::

    SIGNOFF OPEN epd_quad (not signed off): 26 passed; open: gatesim, rtl, record

gatesim stopped every gate-level run at the first clock edge on an RTL assertion of the top that judged the random
power-up state, and rtl found ``srst_n`` described as synchronous while the lanes use it as an asynchronous clear.
Both were corrected in 4cde0a0. record needed the first row of ``runs/signoff.csv``.

Q5: memory clock pins at the registers' arrival
-----------------------------------------------

Flat through the top, the memory clock pins came 0.15 to 0.19 ns ahead of the partition's registers, which spent half
of the partition's 0.4 ns skew share. Two buffers in front of each memory's clock pins fixed that, for 0.14 ns of setup.

.. list-table::
   :header-rows: 1

   * - figure
     - Q4
     - Q5
   * - setup slack at sign-off
     - +0.686 ns
     - +0.548 ns
   * - hold slack at sign-off
     - +0.056 ns
     - +0.047 ns
   * - memory clock pins against the registers' mean, slow
     - -0.19 ns
     - +0.04 ns
   * - partition sinks' spread, flat, slow / fast
     - 0.247 ns / not measured
     - 0.110 / 0.049 ns
   * - hold buffers, share of cell area
     - 692 (3.28%)
     - 761 (3.65%)

::

    SIGNOFF PASS epd_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    figures: setup_slack_ns=0.54843 hold_slack_ns=0.047041 power_mw=30.555 die_area_um2=1.2206e+06
             cell_area_um2=2.6981e+05 wire_length_um=8.3478e+05

The project's own checks on the Q5 outputs:

::

    hold_buffer_share_pct_epd_quad 3.65 10.00 PASS
    scan_shift_epd_quad_scan_out0_wrong_bits 0 0 PASS
    scan_shift_epd_quad_scan_out1_wrong_bits 0 0 PASS
    reset_x_epd_quad_netlist_hist_valid 0 0 PASS

A rebuild from the clock tree gave the same DEF, SPEF and netlist byte for byte. Not checked: the kit's extra DRC
rules (left out above 10,000 cells, as a release does) and metal density, since no metal fill is added.
