==============================================
Views for chip integration and the model check
==============================================

Run V1 wrote the views for chip integration from the databases of run C4 (``make handoff``) and compared the top's
timing models with the routed top (``make liberty-check``). Both ran on C4's build as it stood, without a new layout.
``make handoff`` took 13 seconds from an empty output folder, and the comparison 2 seconds.

Views
=====

The views were written and checked against each other: the LEF, the three Liberty models and the netlist have the same
652 signal ports with the same directions, every signal pin lies on one edge, and ``VDD`` and ``VSS`` have 33 straps
each on TopMetal2. No view names a tool once the router's stamps are cleared.

The top's signed-off GDS draws 6,344 shapes twice. The flow merges the partition's GDS into the top's by adding each
cell's content to the cell of the same name, so every cell that both levels hold (standard cells, the memories'
shared leaf cells, vias) has each shape twice. DRC and LVS passed on it, as the copies coincide. The views' GDS takes
those cells once from the partition's GDS, after checking that the top's copy is exactly one or two copies of it::

    handoff_gds: 6344 shapes drawn twice by the merge are drawn once
    handoff_gds: esraj_epd: 4 x epd_quad as drawn in its own GDS, 61 standard cells and 2 SRAM macros drawn as in
    the kit, 0 referenced, 8 empty as in the kit

The port budgets of the delivered constraints count from one register's clock pin at each corner, which sign-off's
helper finds on the routed level in the router's timer. Sign-off's own timer picks a neighbouring register at some
corners. At the slow corner the two pins' clock arrivals differ by 3.4 ps for vclk, 4.1 ps for mclk and 0.7 ps for
aclk.

Model against block
===================

The check times the routed top as sign-off does, with the port drivers and loads of the constraints, and takes the
clock port's driver delay out of every figure. It reads the models' tables at the slews that the ports then have, and
at the output loads.

.. list-table:: Largest difference, model less block (ps), and arcs over 10 ps
   :header-rows: 1

   * - arcs
     - slow
     - fast
   * - setup, 783 arcs
     - 23.9 (11 over)
     - 32.1 (8 over)
   * - hold, 780 arcs
     - 21.6 (2 over)
     - 29.1 (8 over)
   * - clock to output, late, 484 arcs
     - 5.1
     - 1.7
   * - clock to output, early, 484 arcs
     - 3.9
     - 1.1

All arcs over the limit are of two kinds::

    liberty_check: FAIL: fast: setup pat_valid[10] fall to vclk: model -0.4896 ns, block -0.4575 ns, off by -32.1 ps
    liberty_check: FAIL: fast: hold pat_valid[10] fall to vclk: model 0.6811 ns, block 0.6520 ns, off by +29.1 ps
    liberty_check: FAIL: slow: setup s_axi_awaddr[10] rise to vclk: model 0.1949 ns, block 0.1839 ns, off by +11.0 ps

* ``pat_valid[2]``, ``[3]``, ``[6]``, ``[8]`` and ``[10]`` drive long wires inside the block, 0.27 to 0.33 pF at the
  pin, so sign-off's driver gives them slews of 0.08 to 0.52 ns. Their setup arcs are optimistic and their hold arcs
  pessimistic, by 10 to 32 ps. With the session changed to drive every input by a clean edge of one slew, as the
  models are written, these arcs agree within 0.1 ps at zero slew, and the setup of ``pat_valid`` grows optimistic
  with the slew: 26 ps at 0.2 ns and 55 ps at 0.5 ns. The models take less of the input slew into the setup of these
  ports than the block's own paths do.
* The setup arcs of ``s_axi_awaddr[7]`` to ``[15]`` are 11 ps pessimistic at the slow corner, and those of
  ``s_axi_araddr`` 8 ps. This holds at zero slew too, so it comes from how the models are written, and its cause was
  not found. It is on the safe side.

The models' delay arcs are nominal, and the timer that reads them derates them as its own cells, while their setup
and hold arcs carry the block's derates. The check times outputs without derates for that reason; with them, every
clock-to-output arc was off by the 5% derate (about 190 ps at the slow corner).

Planting 50 ps on the setup arc of ``pat_code[0]`` in the slow model (``make selftest-liberty-check``) failed the check
on that arc, and the self-tests of the views' own checks failed a partition shape missing from the top's GDS, a
``VDD`` pin off TopMetal2, the router's stamped parasitics and a constraint sourcing an unknown helper.

Fix
===

The ``pat_valid`` arcs were mended in the layout rather than the limit. Every input of either level whose nearest load
lies over 40 um from its pin now drives a buffer beside the pin, placed after the tree and kept from the repairs
(``flow/port_buffers.tcl``, 3590465). In run M11 that put 322 buffers at the top's pins and 46 at the partition's,
bare inputs included. The chip's driver then sees one buffer's input and a short wire, and the largest input pin
capacitance of a data port in the slow model is 7.5 fF. In the ``make signoff`` of run M11 the check passed at both
corners::

    liberty_setup_diff_ps_slow 7.8 10.0 PASS (783 arcs, 0 failed)
    liberty_hold_diff_ps_slow 0.1 10.0 PASS (780 arcs, 0 failed)
    liberty_clock_to_output_late_diff_ps_slow 4.9 10.0 PASS (484 arcs, 0 failed)
    liberty_clock_to_output_early_diff_ps_slow 4.1 10.0 PASS (484 arcs, 0 failed)
    liberty_setup_diff_ps_fast 3.6 10.0 PASS (783 arcs, 0 failed)
    liberty_hold_diff_ps_fast 0.0 10.0 PASS (780 arcs, 0 failed)
    liberty_clock_to_output_late_diff_ps_fast 1.7 10.0 PASS (484 arcs, 0 failed)
    liberty_clock_to_output_early_diff_ps_fast 1.3 10.0 PASS (484 arcs, 0 failed)

The ``pat_valid`` arcs now agree within 4 ps. The largest difference left is the setup of ``s_axi_araddr[6]`` to
``[15]`` at the slow corner, 6.0 to 7.8 ps pessimistic, the same kind as the address bits above, whose cause is still
not known. The pin buffers changed the layouts, which ``runs/M9_M11_release_candidates.rst`` records.

Not checked
===========

* The typical model is written but not compared, and the models cover functional mode only.
* The falling edge of ``aclk_out`` is compared with the clock port's falling arrival taken at the port's first load,
  less the wire delay of the rising edge, since no path in the block shows that edge at the port.
* The views' GDS was not run through DRC or LVS again. An XOR of every layer, flattened, against the signed-off GDS
  found no difference (24 seconds, labels not compared).
* The delivered constraints were read by the open timer at the slow corner on both levels and modes, without a
  warning, but not compared with sign-off's reports.
