========================
T1 and T2: top placement
========================

The top was placed with the Q2 partition's placed abstract (LEF and per-corner timing views written one corner a
session). The four partitions stand in one row at 24 um spacing over a 121 um south band, with a 200 um north band
holding the record memory, its pins facing south.

In T1 the placer filled the channels between partitions with logic, and the worst path reached +0.171 ns. T2 put soft
blockages over those channels, which keep standard cells out while still admitting repeaters.

.. list-table::
   :header-rows: 1

   * - figure
     - T1
     - T2
   * - setup WNS, slow corner
     - +0.171 ns
     - +0.384 ns
   * - hold WNS, fast corner (before the tree)
     - -0.265 ns
     - -0.247 ns

The worst vclk paths of T2 are the record memory's A_DOUT into ``u_record/rec_rdata_q`` and ``recr_data_q``. Both
levels meet the placement target (no worse than -0.375 ns). The top's flow check at first failed because the flow SDC
left ``aclk_out`` without a clock in shift mode; the flow SDC now gives it one, and the check accepts the forwarded
clock port by name. The partition figures at the top are estimates from a placed partition, not a routed one.
