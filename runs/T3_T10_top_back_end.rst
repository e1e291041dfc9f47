===================================
T3 to T10: top scan, tree and route
===================================

These runs take the top from the T2 placement through scan stitching, the clock tree, routing and the full sign-off,
first on the placed partition's views and then on the routed partition (Q5). Figures are the sign-off command's.

T3 routed cleanly but missed setup by 0.567 ns on the record memory's read data. The kit's Liberty gives the record
memory's A_DOUT a max_capacitance of "6.4e-14" in a library whose unit is the picofarad, so repair hung a small buffer
on every read data pin. The flow now reads run-time copies of that Liberty with the limit at 0.064 pF. Sign-off reads
the kit's files unchanged and passes the pin. The read path went to +0.05 ns.

T4 to T7, on the routed partition's views, fixed the remaining misses one at a time: the tree builder's buffer distance
pushed vclk insertion to 4.6 ns and was dropped; the placed SDC's ideal sclk port delays stayed beside the new ones
after the tree and asked for phantom hold on scan_en, so the post-tree hook removes them; aclk created on its
multiplexer stopped sclk there, so the flow SDC adds a copy of sclk on that pin once the tree is built; and hooks pad
the sclk branches and the partition clock pins to the top's mean arrival.

T8 failed only the rtl check, on a top netlist synthesized before the record pin fix (e2c9e30). T9 was resynthesized
and passed every sign-off check but record, and the project's clock report then found u_quad0 clocked 0.110 ns early
against the 0.1 ns limit. T10 corrected the partition clock pins:

::

    SIGNOFF PASS esraj_epd: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: setup_slack_ns=0.15599 hold_slack_ns=0.053769 power_mw=146.61 die_area_um2=6.6169e+06
             cell_area_um2=2.3764e+05 wire_length_um=1.532e+06

The project's own checks on the T10 outputs, flat across both levels:

::

    flat_setup_func_slow 0.288 PASS, flat_hold_shift_fast 0.052 PASS (all eight flat figures pass)
    clock_skew_vclk_slow 0.282 0.600 PASS, sclk skew 0.412 ns, vclk insertion about 2.86 ns
    partition offsets +0.010 to +0.074 ns (limit 0.1), aclk_out +0.14 ns (limit 0.3)
    hold_buffer_share_pct_esraj_epd 5.89 10.00 PASS, hold_buffer_share_pct_epd_quad 3.65 10.00 PASS
    scan_shift: esraj_epd: 8 chains, 11503 flops, PASS
    reset_x_check: esraj_epd_netlist PASS

The flow reads some routed paths 0.2 to 0.3 ns better than sign-off, so the flow keeps extra setup, hold and
capacitance margins. Not checked: the kit's extra DRC rules (left out above 10,000 cells, as a release does), metal
density, and ``make signoff`` from a clean checkout. The scan hooks were changed after T10 only to create the chain
file's folder, which a clean build needs.
