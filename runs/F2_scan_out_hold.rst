========================================
F2: hold on scan_out[7] in shift mode
========================================

In shift mode every flop runs on sclk, and the tester's budgets on the test ports count from the sclk arrival at the
register nearest the block's mean. At the fast corner the flat timing check reads a worst hold of +0.055 ns on the
output ``scan_out[7]``, where sign-off reads +0.167 ns for the same port. Record F1 traced the like gap on
``edge_code[76]`` and left this one open. We traced it on the build of run R3, whose release 1.0 layouts equal M11's,
and repeated the trace on the ECO'd top of release 1.1. Each step below changes one input of the timing run, so that
the last step reads what sign-off reads. Every run times the shift constraints at the fast corner with propagated
clocks. No layout, constraint or check was changed for this record.

The port is driven by ``u_pattern/acc_code[149]`` through ``scan_out_buffer_7``. In shift that register takes sclk
through the vclk multiplexer. The register that the budget counts from lies in ``u_regs`` and takes sclk through the
aclk multiplexer. Launch, data and reference are all in the top.

Cause
=====

Almost all of the gap comes from how the two timers apply the reference register to an output's hold, as on
``edge_code[76]``. With the same netlist, constraints, reference and sign-off's extraction, the router's timer reads
+0.051 ns and OpenSTA 3.1.0 reads +0.167 ns. Sign-off's own timer, run on its layout database and extraction with
the constraints as they stand, also gives +0.167 ns. The two reports differ only in the required time::

    router's timer
       0.001    1.381 ^ u_regs/tapc_word0[24]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.050    1.431   clock uncertainty
      -0.016    1.416   clock reconvergence pessimism
       0.000    1.416   output external delay
               -1.467   data arrival time
                0.051   slack (MET)

    OpenSTA
       0.001    1.249 ^ u_regs/tapc_word0[24]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.050    1.299   clock uncertainty
       0.000    1.299   clock reconvergence pessimism
       0.000    1.299   output external delay
               -1.466   data arrival time
                0.167   slack (MET)

The router's timer holds the port against the reference's late arrival and credits the pessimism of the clock path it
shares with the launch. OpenSTA takes the early arrival and gives no credit. The two arrivals lie 0.132 ns apart (1.249
and 1.381 ns), which is about the derate of ±5% over the reference's sclk insertion of 1.316 ns. The launch and
reference share only the clock port and three cells of the sclk tree, up to ``clkbuf_2_0__f_sclk`` (0.149 ns early),
because their clocks part at the two multiplexers. The credit is therefore 0.016 ns here, against 0.05 ns on
``edge_code[76]``, where launch and reference share six buffers of the vclk tree. The gap is about a tenth of the
reference's clock path that is not shared with the launch.

The remaining steps are small and partly cancel:

* The flat check counts from ``u_regs/meas_en``, which the router's timer picks on the flow's extraction. Sign-off
  picks ``u_regs/tapc_word0[24]``, which is clocked 3 ps earlier. OpenSTA picks the same register as sign-off on the
  flow's extraction, and the router's timer picks it on sign-off's extraction, so the two registers are a near tie.
* The partitions through their timing views give the same slack as the partitions cell by cell with their
  extraction, to 0.1 ps. Path and clocks lie in the top.
* Sign-off's extraction of the top makes the data arrive 9 ps earlier and the reference 2 ps earlier than the flow's.

.. list-table:: Hold on ``scan_out[7]``, shift, fast corner, one input changed per step (ns)
   :header-rows: 1

   * - step
     - release 1.0
     - release 1.1 (ECO'd top)
   * - flat check (router's timer, partitions cell by cell, flow's extraction, check's reference)
     - +0.055
     - +0.052
   * - sign-off's reference register (``u_regs/tapc_word0[24]``)
     - +0.058
     - +0.056
   * - partitions through their timing views
     - +0.058
     - +0.056
   * - sign-off's extraction of the top
     - +0.051
     - +0.050
   * - OpenSTA in place of the router's timer
     - +0.167
     - +0.166
   * - sign-off's report
     - +0.167
     - +0.166

.. list-table:: The timer step of release 1.0, same netlist, reference and extraction (ns)
   :header-rows: 1

   * - figure
     - router's timer
     - OpenSTA
     - difference
   * - reference arrival
     - 1.3812 (late)
     - 1.2490 (early)
     - 0.1322
   * - clock uncertainty
     - 0.0500
     - 0.0500
     - 0
   * - shared clock path credit
     - -0.0156
     - 0
     - -0.0156
   * - required time
     - 1.4156
     - 1.2990
     - 0.1166
   * - data arrival
     - 1.4667
     - 1.4661
     - 0.0006
   * - slack
     - +0.0512
     - +0.1671
     - 0.1159

On the ECO'd top the flat check counts from ``u_regs/recr_addr[5]``, 4 ps later than sign-off's
``u_regs/tapc_word0[24]``, and the timer step is again +0.116 ns with the same credit.

Fix
===

The flat figure is the right one, and the check stays as it is. The budget makes the reference register's clock the
capturing clock of the port. Under the derates that clock arrives anywhere between its early and late arrival, and a
hold check must take the late end, less the pessimism of the path shared with the launch, as for any register. The
router's timer does exactly that. OpenSTA takes the reference's arrival on the side of the data path, early for hold and
late for setup, and gives no credit. On the same port at the fast corner its setup reads 9.135 ns against the router's
9.018 ns. Its output checks against a reference register are therefore optimistic by the reference's early to late
spread less the shared path.

The margin of ``scan_out[7]`` is thus +0.055 ns on release 1.0 and +0.052 ns on release 1.1, after the 0.05 ns hold
uncertainty, and needs no delay cell. Sign-off's +0.167 ns overstates it by 0.116 ns. The other outputs are read the
same way by sign-off, so their hold figures there should be optimistic by about a tenth of the reference's unshared
clock path. Their setup margins are large (the worst output setup in functional mode at the slow corner is +2.659 ns in
sign-off).

Input budgets are not affected. There the reference launches the data, and both timers take its early arrival for
hold. On ``cap_error[7]``, the worst shift data input, OpenSTA reads +0.102 ns and the router's timer +0.103 ns with
sign-off's extraction, both from ``u_regs/tapc_word0[24]`` at 1.249 and 1.250 ns.

Not checked
===========

* The slow and typical corners. Shift hold at the slow corner is +0.289 ns in the flat check and was not traced.
* The other outputs' gaps, which were not measured one by one.
* How a chip's timer applies a reference pin. One that takes the reference's early arrival reads sign-off's figure.
* ``make flat-timing`` was not rerun. The check's script, with the constraints that the check had copied, gave
  +0.055 ns (release 1.0) and +0.052 ns (release 1.1) on ``scan_out[7]``, as its figures files hold.
* OpenSTA with the constraints as they stand, but without the layout database, picks another sclk register on the
  ECO'd top and reads +0.168 ns. Without the database the helper seems unable to leave the memories out of the
  mean. The sign-off step uses the register that sign-off's own report names.
* Why the AXI inputs hold +0.221 ns in the flat check and +0.312 ns in sign-off (record F1) is still open.
