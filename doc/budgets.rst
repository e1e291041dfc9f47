============
Port budgets
============

Each partition is hardened and timed on its own, and the top sees it only through its timing views. Every path that
crosses a partition edge therefore has two owners, and the port budgets decide where its delay and its hold margin
are spent. A budget is an input or output delay counted from the mean vclk arrival at the level's own registers, as
signoff's ``at_mean_arrival`` gives it, so that it follows the built clock tree.

Reference arrival
=================

The port budgets of the specification count from the mean clock arrival at the registers of the level that owns the
ports. For ``epd_quad`` these are the partition's own registers. For ``esraj_epd`` they are the top's own registers,
with the partitions read through their timing views, so that no register inside a partition is among them.

We use this reference because sign-off judges the port limits against it. Sign-off times each level on its own
layout, with memories and partitions read through their Liberty views, and its constraint helper counts every budget
from the register nearest that level's mean arrival, at each corner. The constraints delivered for chip integration
name the same registers, so the chip times the block's ports against the same reference.

The project's flat timing check reads both levels as one design. Left to itself, the helper would then average over
the partitions' registers as well, and could pick a register inside a partition, whose clock path shares less of the
tree with the top's port registers. The check therefore first finds each clock's register on the top alone, with the
partitions by their views, and reads the constraints with those registers in place of the helper (run record *F1:
reference of the flat timing check*).

Clock arrival
=============

The skew limit of 0.6 ns per domain is split into 0.4 ns among a partition's own sinks, 0.4 ns among the top's, and at
most 0.1 ns between a partition's mean arrival and the top's. We take a register to lie within half of its level's
share (0.2 ns) of that level's mean. Seen from a partition, a top register is then clocked between 0.3 ns before and
0.3 ns after the partition's mean arrival, and the partition's own registers within 0.2 ns of it.

Delays on the top side
======================

The figures are read from the kit's Liberty for the scan flop that every register becomes (sg13g2_sdfrbpq_1), with
the 5% derates applied. The wire figure uses the platform's signal wire resistance and capacitance.

.. list-table::
   :header-rows: 1

   * - quantity
     - fast corner
     - slow corner
   * - clock to output, light load, sharp clock
     - 0.12 ns
     - 0.30 ns
   * - clock to output, 40 fF
     - 0.19 ns
     - 0.50 ns
   * - hold time at the data pin
     - below 0
     - below 0
   * - wire with a sg13g2_buf_4 every 300 um, per mm
     - 0.25 ns
     - 0.7 ns

The lane buses run from the pattern and output stages in the south band to the partition's south edge, a few hundred
micrometres. The tap port, lane enables and measurement select run from the north band to the partition's north edge,
up to about 1.4 mm for the partition farthest from the LMS engine and the registers. The resets leave ``epd_crg`` at
the middle of the south edge and reach each partition's side, up to about 1.6 mm.

Minimum delays
==============

An input's earliest arrival is the earliest launch, 0.3 ns before the partition's mean, plus the fastest clock to
output of 0.12 ns, with no credit taken for the wire. That is -0.18 ns, and we budget -0.2 ns.

An output must hold its value until the latest top register that takes it has been clocked, 0.3 ns after the
partition's mean, and the hold time of that register is below zero at the fast corner. The output minimum is
therefore -0.3 ns. The partition's own hold uncertainty of 0.05 ns comes on top, so its outputs hold until 0.35 ns
after its mean edge.

With these minimums the top needs no hold buffer on any boundary path, and every partition pads its own side within
its own hold allowance. The top cannot place a buffer inside a hardened partition, and its allowance (10% of about
130,000 um2) is far smaller than what 1,048 boundary bits would take. A partition has 129 input bits and 133 output
bits. At about 0.35 ns of padding each, one or two sg13g2_dlygate4sd3_1 cells (16.3 um2, 0.3 ns at the fast corner),
that is about 5,600 um2 a partition, against an allowance of about 25,000 um2 that also pays for the tap memories'
input padding.

A first estimate had used minimums of 0.15 ns on inputs and -0.1 ns on outputs. Those left up to 0.33 ns on every
input and 0.2 ns on every output to the top, about 17,000 um2 of hold buffers in all, more than the top's whole
allowance.

Maximum delays
==============

The maximums leave each side a share that its floorplan can meet. An input's maximum covers the latest launch
(0.3 ns), the clock to output (0.5 ns), the wire and any logic after the top register. An output's maximum covers the
earliest capture (0.3 ns), the top register's setup time, the wire and the logic before that register.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - min (ns)
     - max (ns)
     - top side at the slow corner
     - partition side
   * - ``in_valid``, ``in_code``, ``in_level``, ``in_tset``
     - in
     - -0.2
     - 2.5
     - 0.8 ns of launch and clock to output, 0.5 ns of rule check, 0.4 ns of wire
     - 4.6 ns to the lane input register
   * - ``lane_en``, ``meas_en``, ``meas_lane``
     - in
     - -0.2
     - 4.0
     - 0.8 ns, and 1.3 ns of wire from the north band
     - 3.1 ns to the lane clock gates
   * - ``tap_req``, ``tap_we``, ``tap_lane``, ``tap_addr``, ``tap_wdata``
     - in
     - -0.2
     - 2.5
     - 0.8 ns, and 1.3 ns of wire shared by four partitions
     - 4.6 ns to the memory's port B, which these pins drive directly
   * - ``rst_n``, ``srst_n``
     - in
     - -0.2
     - 3.0
     - 0.8 ns, and 1.5 ns of wire from the middle of the south edge
     - 4.1 ns for the reset tree and the recovery time
   * - ``out_valid``, ``out_code``, ``out_level``
     - out
     - -0.3
     - 2.5
     - 0.4 ns of early capture and setup, 0.4 ns of wire
     - 4.6 ns from the lane output register
   * - ``tap_rdata``, ``tap_ack``, ``hist_valid``, ``hist_data``
     - out
     - -0.3
     - 3.0
     - 0.4 ns, 1.3 ns of wire and 0.5 ns of selection among the four partitions
     - 4.1 ns from the registers beside the memories

The partition side is the period less the maximum, the setup uncertainty (0.225 ns) and the 0.2 ns by which the
partition's own register may be clocked early for an input, or late for an output. The tap read data must leave a
register, because the memory's clock to output (about 5.4 ns at the slow corner) does not fit in 4.1 ns.

Shift mode
==========

In shift mode the top sends sclk into the partition's vclk port, and the three clock trees are balanced from the test
multiplexers to the same limits as in functional mode. The minimums are therefore the functional ones. The maximum is
10 ns, half of the sclk period, on every partition port. At the top the tester drives and samples every data port,
scan ports included, with 0 to 10 ns against sclk.

Speed grade 150
===============

The 150 MHz grade runs vclk at 6.667 ns with release 1.2's logic, so every path keeps its work and loses 0.833 ns of
cycle. Setup uncertainty falls with the period to 0.200 ns on vclk and 0.400 ns on aclk, and hold uncertainty stays
at 0.05 ns. A path of the released layouts that had less than 0.808 ns of setup slack at 7.5 ns therefore fails at
6.667 ns unless the grade's own layout shortens it.

The figures below come from two sources. Cell and memory delays are read from the kit's slow Liberty
(sg13g2_stdcell_slow_1p08V_125C and RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C) with the 5% derates. Path
figures come from release 1.2's sign-off layouts and their slow-corner parasitics (the partition, and the top after
its second ECO with the partitions read through their timing views), timed again at 6.667 ns with the grade's clocks
and budgets. They show where the released placement stands at the new period. The grade's own layouts will give their
figures in the run records, and no figure here stands for them.

Lane recursion
--------------

The loop from ``last`` through the width, the t0 product and the clamp spans two cycles (*Esraj-EPD specification*,
Pipeline and latency). Loop stage A computes x and w0 from ``last`` into ``history1``. Loop stage B multiplies w0 by t0,
adds the product of t1 and h1 and the partial sum, shifts, clamps and writes ``last``. Each stage is a single-cycle
path, so each must fit one period by itself. Two cycles give 13.33 ns, less 0.40 ns of uncertainty.

.. list-table:: Worst paths of the loop stages, released partition at 6.667 ns, slow corner
   :header-rows: 1

   * - path
     - clock to output
     - logic and wire
     - setup
     - slack
   * - stage A: ``last_code`` to ``history1`` (x, w0)
     - 0.49 ns
     - 3.53 ns
     - 0.36 ns
     - +2.058 ns
   * - stage A: ``history1`` to ``stage8_product1`` (t1*h1)
     - 0.49 ns
     - 5.51 ns
     - 0.33 ns
     - +0.102 ns
   * - stage B: ``history1`` to ``last_code`` (t0*w0, sum, clamp)
     - 0.46 ns
     - 5.66 ns
     - 0.33 ns
     - +0.001 ns
   * - stage B: ``history1`` to ``out_code`` (lane output register)
     -
     -
     -
     - +0.016 ns

The loop's logic is 3.53 + 5.66 = 9.2 ns, and with clock to output and setup it takes 10.8 ns of the 12.9 ns that
two cycles leave. The loop as a whole has about 2 ns to spare, and all of it lies in stage A. Stage B has none. Its
path runs through 36 cells (the 10 by 9 bit product, a three-input sum of 21 bits and the clamp compare), and the
released placement meets 6.667 ns with 1 ps. The products of stage 6 (t2*h2 and t3*h3) keep +0.205 ns.

Stage B is therefore the first target of the grade's synthesis and placement, which now see 6.667 ns on it. Useful
skew can move only a little of stage A's spare into stage B, because every register stays within 0.2 ns of its
partition's mean arrival (*Clock arrival*). A later clock on ``last_code`` and ``out_code`` of up to 0.2 ns would
give stage B that much and take it from stage A, which can spare it.

The clock limits alone do not protect stage B. They allow ``history1`` to be clocked 0.2 ns late and ``last_code``
0.2 ns early, which would leave stage B at -0.399 ns. The grade's tree must therefore clock ``history1`` no later than
``last_code`` in every lane. If synthesis and placement still leave stage B short, work moves from stage B into stage
A, which has the spare. That changes the RTL inside the loop while keeping the outputs and the latency, so it is
reviewed as a change of architecture before it is made.

Tap memories
------------

The post-tree hook puts two buffers in front of each tap memory's clock pin, so that the memory is clocked at the
flops' target and its inputs can be padded for hold. In the released partition the pin lies 0.24 ns behind the leaf
buffer that feeds it and 0.20 ns behind the register that takes the word beside the macro. The memory's clock to
output is 5.30 ns in the slow Liberty at the clock slew and load in use (5.15 to 5.57 ns over its table), and 5.56 ns
with the derate, on either port.

.. list-table:: Tap memory read at 6.667 ns, worst path of the released partition (``u_mem0``, A_DOUT[29])
   :header-rows: 1

   * - item
     - ns
   * - period less uncertainty
     - 6.467
   * - clock pin later than the capture register
     - -0.196
   * - clock to output, derated
     - -5.563
   * - wire buffer (103 fF) and the collision multiplexer
     - -0.656
   * - setup of the scan flop
     - -0.315
   * - clock reconvergence credit
     - +0.127
   * - slack
     - -0.135

Port A fails by 0.135 ns and port B (``b_rdata``, no multiplexer but 0.46 ns of setup) by 0.066 ns. In all 32
``a_rdata`` and 4 ``b_rdata`` bits of the four memories lie below zero, and they are the partition's only failing
paths at 6.667 ns. The read fits only if the grade's layout wins back at least that much
from the items it controls: the register must stand at the macro's output pins, so that the buffer on 103 fF goes,
and the memory's clock pin should be no later than its capture register. An earlier clock pin eases hold at the
memory's inputs (B_DIN hold is 0.98 ns at the slow corner) and takes the same time from their setup. On port B those
inputs come straight from the tap port pins, which keep 0.34 ns at 6.667 ns by the table of *Partition ports*
(6.667 - 0.20 - 2.22 - 3.91 ns), so a clock pin 0.2 ns earlier leaves them 0.14 ns. The macro's minimum clock pulse
width of 0.4 ns is far below the 3.33 ns high phase.

Pattern in and edges out
------------------------

The grade's top ports keep the 133.33 MHz shares of the cycle: pattern inputs 0.3 ns minimum and 3.02 ns maximum,
corrected edges 2.31 ns maximum with 0.2 ns hold (minimum -0.2 ns).

Both have room on the top side. In the released top at 6.667 ns a pattern input reaches its register through 1.72
ns of buffers and keeps +1.018 ns, and an edge output leaves its register through a hold buffer of 1.04 ns and keeps
+2.152 ns. Hold at these ports does not change, because the minimums are those of release 1.0.

The partition side of the same paths is the lane input and lane output budget. The lane inputs carry the pattern
stage's accept decision, and that decision uses the lane enables, which come from the AXI registers in the north
band on aclk. The table of *Maximum delays* allowed 1.7 ns on the top side for the pattern register, the rule check
and a short wire. With the lane enable the top side is 0.8 ns of launch and clock to output, 1.3 ns of wire from the
north band and 0.5 ns of rule check, 2.6 ns. The released top takes 2.58 to 2.71 ns after its mean arrival to
``in_valid`` of each partition, so 2.22 ns leaves it 0.4 to 0.5 ns short. The partition side is generous: the
released partition takes 2.73 ns from ``in_valid`` to its registers, so at 2.22 ns it would keep 1.52 ns.

The accept decision starts at the aclk lane enables, and the aclk mean may sit up to 0.3 ns after the vclk mean, so
the top side is 2.9 ns. We therefore budget 2.9 ns for the lane inputs, not 2.22 ns. The partition side is then
3.37 ns against the 2.73 ns that the released placement uses. The lane outputs need no such move: the top side, from the partition pin to the
output register, takes 0.84 to 0.92 ns, and the partition 1.99 ns of its 4.05 ns.

aclk and vclk at 2:1
--------------------

aclk is every second vclk pulse, so its period is 13.333 ns and it is high for 3.333 ns, half a vclk period. Its
edges fall on every second vclk edge, and paths between the two clocks are single-cycle paths timed from one rising
edge to the next rising edge of the other clock, 6.667 ns in either direction. A vclk to aclk path carries aclk's setup
uncertainty of 0.400 ns, which is 6% of its 6.667 ns, and an aclk to vclk path carries vclk's 0.200 ns. Hold is
checked at the shared edge and does not change with the period.

In the released top at 6.667 ns the worst vclk to aclk path (LMS tap state into the register block's tap word)
keeps +2.566 ns. The worst aclk to vclk path keeps +0.074 ns: ``lms_en`` reaches the LMS engine's step copy through 6.0
ns, 0.78 ns of it in a hold delay cell. The lane enables into the partitions are aclk to vclk paths as well (above).
The AXI ports keep half the aclk period, 6.667 ns, and the worst AXI input path keeps +1.337 ns.

Hold
----

Hold is checked at the launching edge, so a shorter period does not ease it. The minimum delays stay those of
release 1.0 (-0.2 ns on partition inputs, -0.3 ns on partition outputs, 0.3 ns on pattern inputs, -0.2 ns on edge
outputs, 0 ns on capture and AXI), and so does each level's hold padding. The released partition keeps +0.059 ns at
the fast corner, unchanged by the period. The grade's layouts pad for hold as the releases did. The fast-corner
figures can only come from those layouts.

Partition ports
---------------

The grade's budgets start from the release values scaled by 6.667 / 7.5. The minimums stay, because the hold window
does not shrink. The partition side is the period less the maximum, the setup uncertainty (0.200 ns) and 0.2 ns of
early or late clocking, as in *Maximum delays*. The last two columns come from release 1.2's sign-off at 7.5 ns (run
R5, whose layouts are R4's). The partition's use is the period less the uncertainty, the release maximum and the worst
slack of the ports at the partition's own sign-off, so it counts the partition's own early or late clocking. The
slack through the views is that of the top's worst path into or out of the ports, timed through the partitions'
views, less the 0.808 ns that the shorter cycle takes (0.833 ns of period less 0.025 ns of uncertainty).

.. list-table:: Partition port budgets, 150 MHz grade
   :header-rows: 1

   * - ports
     - direction
     - min (ns)
     - max (ns)
     - partition side
     - released partition uses
     - slack through the views
   * - ``in_valid``, ``in_code``, ``in_level``, ``in_tset``
     - in
     - -0.2
     - 2.9
     - 3.37 ns
     - 2.73 ns
     - +0.248 ns
   * - ``lane_en``, ``meas_en``, ``meas_lane``
     - in
     - -0.2
     - 3.56
     - 2.71 ns
     - 2.53 ns
     - -0.144 ns
   * - ``tap_req``, ``tap_we``, ``tap_lane``, ``tap_addr``, ``tap_wdata``
     - in
     - -0.2
     - 2.22
     - 4.05 ns
     - 3.91 ns
     - -0.475 ns
   * - ``rst_n``, ``srst_n``
     - in
     - -0.2
     - 2.67
     - 3.60 ns
     - 3.18 ns
     - +0.490 ns
   * - ``out_valid``, ``out_code``, ``out_level``
     - out
     - -0.3
     - 2.22
     - 4.05 ns
     - 1.99 ns
     - +3.699 ns
   * - ``tap_rdata``, ``tap_ack``, ``hist_valid``, ``hist_data``
     - out
     - -0.3
     - 2.67
     - 3.60 ns
     - 3.46 ns
     - -0.444 ns

In the reset row the partition's use is recovery, and the slack through the views is the setup of the reset pins.
The two columns are not added to each other, because each comes from its own worst path and its own clock reference.
The partition's use counts from its mean arrival, and the views count from the clock at the partition's vclk pin as
the top delivers it.

Only the lane inputs move from the scaled figure. Three groups fail through the views on the released layouts, and no
split of the budget changes that, because the budget moves neither side of the path:

* Tap port inputs: ``tap_addr`` from the LMS engine into ``u_quad3`` fails by 0.475 ns. The partition uses 3.91 ns of
  its 4.05 ns, to the memory's port B and the collision register beside it.
* Read data and history outputs: ``hist_data`` of ``u_quad0`` into the record's holding register fails by 0.444 ns,
  over the wire from the partitions' north edge to the record control. The partition uses 3.46 ns of its 3.60 ns.
* Lane control inputs: ``meas_lane`` from the record control into ``u_quad3`` fails by 0.144 ns. The partition uses
  2.53 ns of its 2.71 ns.

All three run between the north band and the partitions' north edges, up to 1.4 mm, so their scaled budgets hold only
if the grade's top shortens that wire by buffering or placement.

Top internal paths
------------------

The same retiming of the released top finds 188 endpoints below zero at 6.667 ns. 110 are the record memory's read
into its data registers (worst -0.547 ns), 45 lie in the LMS engine (worst -0.733 ns, on the skip count, with the
applied count, the update's sums and products and the used error), and the rest are the boundary paths above (tap port, lane control and the history
holding register) and the record control's measurement count. The record memory's clock to output is 5.47 ns with the derate and its clock pin is 0.54 ns later than
the capture register, so its read has the same shape as the tap memories'. That 0.54 ns is also more than the 0.4 ns
over which the top's own sinks may spread (*Clock arrival*). The grade's top must clock the record memory within that
share and no later than the registers that take its data, and those registers must stand at the macro's outputs,
because the clock alone wins back about 0.54 ns of the 0.547 ns. These paths are not port budgets, but the
grade's top layout must close them.

Static IR drop
--------------

Static drop follows the average current, which at the same activity per cycle rises with the clock frequency, by
7.5 / 6.667 = 1.125. The shares stay 1.0% inside a partition and 2.0% at the top, so a grid that gave release 1.2 more
than 0.89% in a partition or 1.78% at the top fails at the grade unless it is strengthened. The grade's drop is
therefore judged at 6.667 ns with the workload's activity, and its figures will come from the grade's layouts.
