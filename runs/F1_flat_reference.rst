======================================
F1: reference of the flat timing check
======================================

The flat timing check reads the top and its four partitions as one design and times every path cell by cell. On the
layouts of release 1.0 (run R1, whose layouts equal M11's) it read a worst hold of +0.023 ns at the fast corner in
functional mode, on the output ``edge_code[76]``, where sign-off reads +0.115 ns for the same port. We traced the
difference on the release 1.0 build, with ``make flat-timing`` on the final netlists and extractions as ``make
signoff`` passes them (``CHECK_*_NETLIST``, ``CHECK_*_SPEF``, ``CHECK_CLOCK_TREE=1``). The check takes a few seconds
on these layouts. No layout was changed for this record, and no delay cell was added.

Cause
=====

The output's budget of -0.2 ns counts from the mean vclk arrival at the registers, which the constraints' helper
resolves to the clock pin of the register nearest that mean. Sign-off reads the top with the partitions through their
timing views, so the mean is over the top's own registers. Given the flat design, the helper averaged over the
partitions' registers as well and picked one inside ``u_quad3``. The rerun of the check gave the figures of R1 and
this path::

       0.00    1.00 ^ u_output/edge_code[76]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.25    1.43 ^ hold5969/X (sg13g2_dlygate4sd3_1)
    ...
       0.00    1.18 ^ u_quad3/u_lane3/stage8_product1[15]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.05    1.23   clock uncertainty
      -0.02    1.21   clock reconvergence pessimism
       0.20    1.41   output external delay
               0.02   slack (MET)

The flat mean is only slightly later than the top's own, 1.123 ns against 1.116 ns at the fast corner, and the
partition register is clocked 8 ps later than the top register that the top alone gives. Most of the loss comes from
the shared clock path. The partition register shares the vclk tree with the output register through the clock
multiplexer and three buffers only, so the timer credits 24 ps of reconvergence pessimism, where the top register
shares six buffers and earns 50 ps.

The reference accounts for 0.033 ns of the 0.092 ns between the two checks, so the finding that they differ by the
reference alone holds only in part. The rest lies in how the two timers apply the reference register to an output's
hold. The router's timer, which runs the flat check, holds the output against the register's late arrival less the
shared path's pessimism. OpenSTA, the timer of sign-off's sessions, holds it against the register's early arrival with
no such credit. We read the top alone, partitions by their views, with both timers on the same netlist, constraints
and extraction. OpenSTA 3.1.0 read +0.120 ns on the flow's extraction and +0.117 ns on sign-off's, and the router's
timer read +0.056 ns and +0.053 ns. The OpenSTA session on sign-off's extraction ends::

       0.003    1.051 ^ u_lms/dither_q[13]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
       0.050    1.101   clock uncertainty
       0.000    1.101   clock reconvergence pessimism
       0.200    1.301   output external delay
                0.117   slack (MET)

Fix
===

With the tree built, ``make flat-timing`` first runs one session for each mode and corner on the top alone, with the
partitions by their views and the constraints as they stand, so that the helper picks each clock's register as it
does for sign-off. The modes' constraints are then copied with those registers in place of the helper, as for the
constraints delivered for chip integration, and the flat sessions read the copy. Each flat session names the register
and its arrival for every clock. It fails when the constraints name no register for its corner, or name one inside a
partition. Before the tree the clocks are ideal and the constraints are read as they stand.

The registers found are those that ``make handoff`` put in the delivered constraints of R1, in both modes at the slow
and fast corners. At the fast corner in functional mode::

    FLAT: func fast vclk reference u_record/rec_rdata_q[0]$_DFFE_PP_/CLK at 1.060 / 1.171 ns
    FLAT: func fast aclk reference u_regs/tapc_word0[17]$_DFFE_PP0P_/CLK at 1.054 / 1.165 ns
    FLAT: func fast mclk reference u_capture/storage[13][4]$_DFFE_PP_/CLK at 0.489 / 0.540 ns

The same path after the fix::

       0.00    1.17 ^ u_record/rec_rdata_q[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
       0.05    1.22   clock uncertainty
      -0.05    1.17   clock reconvergence pessimism
       0.20    1.37   output external delay
               0.06   slack (MET)

The check also writes its figures, after the input files that they were read from, to ``figures.txt`` in its output
folder, so that a run on another layout of the top (``CHECK_TOP_NETLIST`` and ``CHECK_TOP_SPEF``) can be set beside
this one.

Results
=======

.. list-table:: Flat timing figures, release 1.0 layouts (ns)
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup, functional, slow
     - +0.210
     - +0.210
   * - hold, functional, slow
     - +0.289
     - +0.289
   * - setup, functional, fast
     - +2.454
     - +2.454
   * - hold, functional, fast
     - +0.023
     - +0.056
   * - setup, shift, slow
     - +4.953
     - +4.959
   * - hold, shift, slow
     - +0.289
     - +0.289
   * - setup, shift, fast
     - +7.788
     - +7.764
   * - hold, shift, fast
     - +0.071
     - +0.055

Only budgets on vclk and sclk moved. Every aclk and mclk register lies in the top, so the flat mean of those clocks
was already the top's own. In shift mode the fast-corner hold is now set by ``scan_out[7]`` at +0.055 ns, where it was
the LMS engine's scan data pin ``u_lms/width_delta_q[0][4]`` at +0.071 ns, which is unchanged.

.. list-table:: Worst hold at the block's ports, fast corner, release 1.0 layouts (ns)
   :header-rows: 1

   * - ports, mode
     - flat, before
     - flat, after
     - sign-off, R1
   * - ``edge_*`` outputs, functional
     - +0.023
     - +0.056
     - +0.115
   * - ``pat_*`` inputs, functional
     - +0.426
     - +0.419
     - +0.419
   * - ``cap_*`` inputs, functional
     - +0.212
     - +0.212
     - +0.211
   * - AXI inputs, functional
     - +0.221
     - +0.221
     - +0.312
   * - AXI outputs, functional
     - +0.224
     - +0.224
     - +0.232
   * - ``scan_out[7]``, shift
     - +0.076
     - +0.055
     - +0.167
   * - data inputs, shift
     - +0.107
     - +0.105
     - +0.102

Against the registers that the chip's constraints name, the outputs are not short of hold. ``edge_code[76]`` keeps
+0.056 ns in the flat check and +0.115 ns in sign-off, both after the 0.05 ns hold uncertainty. The margin is thin
because of the output registers' clock arrival. The 192 ``edge_*`` registers take vclk 0.036 to 0.082 ns before the
top's mean at the fast corner (midway between early and late arrival), and ``u_output/edge_code[76]`` takes it
0.065 ns before the mean, so their outputs change that much earlier than the reference. A chip whose timer applies the
reference as the router's timer does will read about 0.06 ns less hold on these outputs than sign-off reports.

The self-tests of the check still fail on their planted faults: delay cells in place of the partition's buffers
(functional setup -6.704 ns at the slow corner) and a missing partition extraction. A third self-test reads the
routed levels with the constraints as they stand and fails in every session::

    FLAT-ERROR: the constraints name no reference registers for slow

Hold-buffer check
=================

The hold-buffer check counted the hold buffers of the final DEF by the repair's instance names, but held that count
only below the sum that the flow's logs report. In the partition the logs include 416 buffers of a repair that the
router took back, so that bound was loose. The check now leaves those buffers out, as the hold analysis does, and
fails unless the DEF holds exactly the buffers that the logs keep. The figure is the share of standard-cell area of
the buffers found in the DEF. Renaming the partition's hold buffers in a copy of its DEF, or naming a message that the
router never logs for a repair taken back, made it fail.

.. list-table:: Hold buffers, release 1.0 layouts
   :header-rows: 1

   * - level
     - in the final DEF
     - logged, taken back
     - area (um2)
     - standard cells (um2)
     - share
     - limit
   * - ``epd_quad``
     - 726
     - 1,142, 416
     - 9,139.1
     - 272,000.3
     - 3.36%
     - under 10%
   * - ``esraj_epd``
     - 952
     - 952, 0
     - 12,945.7
     - 229,957.1
     - 5.63%
     - under 10%

Each level's figure and counts are written to ``epd_quad.txt`` and ``esraj_epd.txt`` in the check's output folder. Its
self-test, with every hold buffer of the routed partition given a sg13g2_buf_16 master, fails at 11.13%.

Not checked
===========

* The typical corner, which the flat check does not time.
* Why the AXI inputs hold +0.221 ns in the flat check and +0.312 ns in sign-off. The reference of aclk did not move,
  and the path (``s_axi_wvalid`` into ``u_regs/write_ready``) is the same in both.
* Whether the timers' treatment of the reference explains all of the gap on ``scan_out[7]`` (+0.055 against
  +0.167 ns). The early and late sclk arrivals of its reference lie 0.13 ns apart at the fast corner, which would
  account for most of it.
* Sign-off's helper picks its own register at each corner (``u_pattern/sample_valid[6]`` for vclk at the fast
  corner), on its own extraction. Its mean there, 1.109 ns, lies 7 ps before the midpoint of the flat check's
  register.
* The top after the release 1.1 ECO, which has no final layout yet. Its logs must be added to ``CHECK_TOP_LOGS`` for the
  hold-buffer count to match.
