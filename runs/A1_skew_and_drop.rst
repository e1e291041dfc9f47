=========================================
A1: flat vclk skew and the top's VSS drop
=========================================

Between runs M8 and M11 the flat vclk skew at the slow corner rose from 0.287 to 0.413 ns (limit 0.6 ns), and the top's
static VSS drop rose from 3.25 to 6.19 mV (0.27% and 0.52% of the supply, against the top's 2.0% share). R1's layouts
equal M11's, so both figures stand in release 1.0. We read them from the kept builds of M8 and R1 and made no new
layout.

Clock arrivals are the clock report's own files, which time the block flat on each corner's extraction. To see what
the tree stage saw, we read the top's own sinks with the router's timer on the tree stage's database and the flow's
placement estimate, and on the final database with the slow extraction. The second gives the clock report's arrivals
to within 0.1 ps. Drops, currents and instance powers are sign-off's, from the IR analysis of each run.

Skew
====

Both ends of the spread are sinks of the top, at both corners and in both runs. The partitions' own sinks lie between
2.542 and 2.730 ns in M8 and between 2.502 and 2.698 ns in R1 (slow corner), well inside the top's spread, so the
padding of their clock pins moves neither end. M10, whose routed stage did not yet pad the partitions, read the same
skew as M11::

    clock_skew_vclk_slow 0.287 0.600 PASS      M8
    clock_skew_vclk_fast 0.127 0.600 PASS      M8
    clock_skew_vclk_slow 0.413 0.600 PASS      M10, M11, R1
    clock_skew_vclk_fast 0.226 0.600 PASS      M10, M11, R1

.. list-table:: Earliest and latest vclk sinks, flat, mid arrival in ns, place in um
   :header-rows: 1

   * - run, corner
     - earliest
     - latest
     - skew
   * - M8, slow
     - ``scan_lockup_7_31`` 2.518 at (2,817, 138)
     - ``u_pattern/accepted_last[7]`` 2.805 at (1,584, 1,835)
     - 0.287
   * - R1, slow
     - ``scan_lockup_4_15`` 2.399 at (1,570, 119)
     - ``u_pattern/accepted_last[9]`` 2.812 at (1,830, 1,824)
     - 0.413
   * - M8, fast
     - ``u_pattern/sample_valid[0]`` 1.083 at (116, 414)
     - ``u_record/rec_rdata_q[33]`` 1.210 at (1,220, 1,881)
     - 0.127
   * - R1, fast
     - ``scan_lockup_3_14`` 1.027 at (1,174, 138)
     - record memory ``A_CLK`` 1.252 at (1,624, 1,934)
     - 0.226

In R1 the early end is the south band, with scan lockup latches, most on a leaf buffer of their own, and about 0.02 ns
later the output stage's registers. The late end is the north band just south of the record memory (x 1,232.10 to
2,016.58 um, y 1,874.88 to 1,993.66 um), with registers of ``u_record`` and ``u_pattern`` and the memory's own clock
pin. sclk in shift mode runs through the same tree and has the same two sinks at its ends at the slow corner.

The top's tree was built anew after M8 from a different placement, with 344 buffers where M8 had 431. On the tree
stage's placement estimate it held the top's own sinks within 0.121 ns (0.134 ns in M8). On extracted wires the north
band's subtree below ``clkbuf_11_0_0__00611_`` (220 sinks) came out 0.18 to 0.25 ns later than that estimate, and the
three south band subtrees 0.04 to 0.08 ns earlier. The gated branch of the LMS engine, which runs along the memory's
south edge, came out 0.09 to 0.20 ns later. Four nets of the late subtree join buffers south of the record memory to
buffers in the rows north of it. The router takes them around the memory, where the estimate priced straight wires
across it:

.. list-table:: Clock nets of the late subtree that cross the record memory, R1
   :header-rows: 1

   * - net
     - routed (um)
     - half-perimeter (um)
   * - ``clknet_11_0_0__00611_``
     - 1,454
     - 722
   * - ``clknet_12_1_0__00611_``
     - 894
     - 360
   * - ``clknet_13_5__f__00611_`` (memory clock)
     - 1,046
     - 205
   * - ``clknet_13_7__f__00611_``
     - 623
     - 301

On the latest sinks' path the estimate read 2.586 ns and the extraction 2.812 ns. Three of the nets above lie on that
path and add 0.15 ns to its late arrival. The trunk net ahead of them, ``clknet_9_0__f__00611_`` along the memory's
south edge (898 um routed, 618 um half-perimeter), adds 0.06 ns, in part through the slow edge it gives the
``sg13g2_buf_1`` that it drives. M8's tree crossed the memory too, once (``clkbuf_13_12_0__00611_`` in the row above the
memory feeds leaves below it), and its north subtree gained at most 0.13 ns. Over the whole north band the clock nets
were routed at 1.13 times their half-perimeter in M8 and at 1.21 in R1, against 1.09 and 1.13 in the south band.

VSS drop
========

The worst VSS drop sits on the same Metal1 rail in both runs: the VSS rail at y = 1,995.84 um of the row directly north
of the record memory. Its lower edge lies 0.04 um inside the 2.0 um halo of the memory's supply grid, and the grid put
no via stack on it under the 11 TopMetal1 straps that cross the memory. The rail has 32 via stacks, and each rail above
it has 43. It is fed only at x = 1,167.8 and 2,075.0 um, so 907 um of 0.44 um Metal1 (about 280 ohm) carry the row's
current. The power grid stage warned of this rail in the floorplan logs of M8 and R1. Away from it the top's worst VSS
drop is 1.53 mV, in the south band, in both runs.

The grid is the same in M8 and R1. What changed is the current drawn from the rail and where. In R1 three clock
drivers stand near the middle of the unfed span, ``clkbuf_13_4__f__00611_`` and ``clkbuf_13_5__f__00611_`` of the vclk
tree and ``clkbuf_6_9__f__00612_`` of the mclk tree, at x = 1,630 to 1,690 um, and draw 79 uA of the rail's 103 uA.
In M8 the row's largest drivers stood at x = 1,261 to 1,383 um, nearer the west feed, and one at 1,953 um. The
partitions' clock pads are not involved: all six stand in the south band at y = 128 to 136 um.

::

    drop/VSS 0.27058 % (at most 2), 3.25 mV at clkbuf_14_22__f__00611_ (1382.76, 1996.22)    M8
    drop/VSS 0.51575 % (at most 2), 6.19 mV at clkbuf_13_4__f__00611_ (1649.72, 1996.14)     M11, R1

A one-dimensional model of the rail, with each cell's current taken from sign-off's instance power at 1.2 V and the
rail held at its two feeds, gives 2.68 mV in M8 and 5.86 mV in R1 at the worst point. The 0.3 to 0.6 mV left to
sign-off's 3.25 and 6.19 mV is about what it reads on the rails above (0.4 to 0.8 mV).

.. list-table:: Figures by run
   :header-rows: 1

   * - figure
     - M8
     - M11 and R1
   * - flat vclk skew, slow / fast (ns)
     - 0.287 / 0.127
     - 0.413 / 0.226
   * - spread of the top's own sinks on the tree stage's estimate, slow (ns)
     - 0.134
     - 0.121
   * - subtree that crosses the memory, extraction against estimate (ns)
     - -0.01 to +0.13
     - +0.18 to +0.25
   * - south band subtrees, extraction against estimate (ns)
     - -0.10 to -0.06
     - -0.08 to -0.04
   * - top's vclk tree buffers
     - 431
     - 344
   * - worst VSS drop (mV)
     - 3.25 at x = 1,383 um
     - 6.19 at x = 1,650 um
   * - current on the unfed rail (uA), of it clock buffers
     - 82, 74
     - 103, 94
   * - via stacks on that rail / on the rails above
     - 32 / 43
     - 32 / 43

Proposed fixes
==============

The release 1.0 flow stays as it is. For the next release we propose:

* Narrow the record memory grid's halo on its north side to less than 1.96 um in the top's power grid. With 1.5 um the
  power grid stage, run on a copy of R1's floorplan database, put a via stack at every strap on that rail (43), gave no
  warning and added nothing else to either supply net. The rail model then reads 0.18 mV along the rail above its via
  stacks, so the top's worst VSS drop would be the south band's 1.53 mV (0.13%).
* Keep the top's cells out of the rows between the record memory and the north core edge (x = 1,230 to 2,019 um, about
  21 um high) with a placement blockage. No tree net would then have to cross the memory, and the rail would carry no
  current whatever the grid. If the late subtree then gains over the estimate no more than the other north band
  subtree did (+0.08 ns), the skew falls to about 0.34 ns.
* The rest of the spread is the placement estimate reading the north band late and the south band early. The routed
  top already balances the partitions against the top's mean on extracted wires. The same balance over the top's own
  subtrees at the tree's eleventh level, padding the early ones toward the mean, would put one pad (0.10 ns) on each of
  the three south band subtrees. That gives about 0.31 ns alone and 0.24 ns with the blockage, with the top's mean
  0.04 ns later and the partitions' offsets at -0.05 to +0.01 ns.

Balancing the partitions toward the mean rather than from one side, or spreading their pads, would change neither
figure, because the partitions set neither end of the skew and their pads draw from rails in the south band.

A smaller change was tried with the timer only. ``clkbuf_10_0_0__00611_`` at the head of the late subtree is a
``sg13g2_buf_1`` driving a ``sg13g2_buf_16``. On R1's final database with its extracted wires unchanged, the skew reads
0.360 ns with ``sg13g2_buf_2`` in its place and 0.344 ns with ``sg13g2_buf_8``.

Not checked
===========

* No layout was built with any of these changes. The skew estimates are arithmetic on R1's arrivals, and a new tree
  would place its buffers differently. The drop estimate is the rail model, not sign-off's analysis.
* The 11 via stacks that the narrower halo adds were not checked against the kit's rules beside the memory's edge.
* The top's own vclk sinks span 0.413 ns in R1 at the slow corner, over the 0.4 ns that *Port budgets* (Clock arrival)
  gives them, and 61 of them (56 in ``u_record``, 5 in ``u_pattern``) lie 0.20 to 0.24 ns after the top's mean, past the
  0.2 ns that the port budgets assume. No project check judges these shares. Flat timing, which reads the real arrivals,
  passes.
* M10's build was not kept, so its figures come from the log of its ``make signoff``. The tree estimate was compared
  with the extraction at the slow corner only, and the aclk and mclk trees were not analysed.
