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
