===========================
Esraj-EPD integration notes
===========================

Esraj-EPD is delivered to the chip as one hard block, ``esraj_epd``, in IHP SG13G2 on a single 1.2 V supply. It
takes the pattern edges of 16 channels on its south edge and returns the corrected edges there, takes TMU captures
in the middle of that edge, and is configured through an AXI4-Lite slave on its north edge. Its GDS holds the four
partitions (``epd_quad``), the 16 tap memories inside them and the record memory. Behaviour is fixed in *Esraj-EPD
specification* and the ports and registers are listed in *Esraj-EPD interface*.

Figures are from run M11 unless a line says otherwise. They were read from its sign-off reports, the project's
checks on its outputs (clock report, flat timing, model check), its final DEF and its scan chain file.

Outline
=======

.. list-table::
   :header-rows: 1

   * - item
     - run M11
   * - die
     - 3,247.68 x 2,037.42 um (6,616,888 um2, aspect 1.594), origin at the south-west corner
   * - core
     - 3,207.36 x 1,992.06 um, 20.16 um inside the west and east edges and 22.68 um inside the south and north edges
   * - partitions
     - four of 730.56 x 1,670.76 um in one row at y = 143.64 um, with west edges at x = 126.72, 881.28, 1,635.84 and
       2,390.40 um
   * - record memory
     - 784.48 x 118.78 um at (1,232.10, 1,874.88) um, in the north band
   * - layers
     - Metal1 to Metal5 for signals, TopMetal1 and TopMetal2 for power

The outline, the partitions, the record memory and every pin stand where they stood in run C4, the first run these
notes were written from. M11's final DEF has the same die, rows, instance places and pin shapes.

Pins
====

Every signal pin touches the die edge. Pins on the south and north edges are Metal4 rectangles of 0.20 x 0.72 um, and
pins on the west and east edges are Metal3 rectangles of 0.72 x 0.20 um. Positions below are pin centres in um from
the south-west corner.

South edge
----------

Each channel c has 31 pins above the lane that serves it (partition ``u_quad`` c/4, lane c mod 4). From west to east
they are ``pat_valid[c]``, ``pat_level[c]``, ``pat_tset`` bits 7c to 7c+6, ``pat_code`` bits 10c to 10c+9,
``edge_valid[c]``, ``edge_level[c]`` and ``edge_code`` bits 10c to 10c+9. Pins of a channel are 5.28 to 5.76 um
apart.

.. list-table::
   :header-rows: 1

   * - pins, west to east
     - layer
     - x from
     - x to
     - channel starts
   * - channels 0 to 3
     - Metal4
     - 133.44
     - 850.56
     - 133.44, 316.32, 498.72, 681.60
   * - channels 4 to 7
     - Metal4
     - 888.00
     - 1,605.12
     - 888.00, 1,070.88, 1,253.28, 1,436.16
   * - ``cap_valid``, ``cap_tag[0:7]``, ``vclk``, ``mclk``, ``cap_error[0:7]``
     - Metal4
     - 1,608.48
     - 1,639.20
     - vclk at 1,623.84 and mclk at 1,625.76, pins 1.44 to 1.92 um apart
   * - channels 8 to 11
     - Metal4
     - 1,642.56
     - 2,359.68
     - 1,642.56, 1,825.44, 2,007.84, 2,190.72
   * - channels 12 to 15
     - Metal4
     - 2,397.12
     - 3,114.24
     - 2,397.12, 2,580.00, 2,762.40, 2,945.28

North edge
----------

The north pins stand west of the record memory, 5.76 to 6.24 um apart.

.. list-table::
   :header-rows: 1

   * - pins, west to east
     - layer
     - x from
     - x to
   * - ``rst_vclk_n``, ``rst_aclk_n``, ``rst_mclk_n``, ``aclk_out``
     - Metal4
     - 514.56
     - 532.32
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[0:15]``
     - Metal4
     - 538.08
     - 639.36
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[0:31]``, ``s_axi_wstrb[0:3]``
     - Metal4
     - 645.12
     - 864.48
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[0:1]``
     - Metal4
     - 870.72
     - 888.48
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[0:15]``
     - Metal4
     - 894.24
     - 995.04
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[0:31]``, ``s_axi_rresp[0:1]``
     - Metal4
     - 1,000.80
     - 1,208.64

West and east edges
-------------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins, south to north
     - layer
     - y from
     - y to
   * - west
     - ``sclk``, ``test_mode``, ``scan_en``, ``scan_in[0:7]``
     - Metal3
     - 42.84
     - 97.44
   * - east
     - ``scan_out[0:7]``
     - Metal3
     - 43.68
     - 96.18

Power
=====

The supply pins are TopMetal2 straps that run west to east across the core. Under them, TopMetal1 straps of 2.2 um at
a pitch of 75.6 um run north to south down to the Metal1 rails, and the partitions' own TopMetal1 straps are joined
from TopMetal2 where the two cross. TopMetal2 carries nothing but these straps, and every lower layer is used by the
block.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - pitch
     - centre lines, y
     - extent, x
   * - VDD
     - TopMetal2
     - 33
     - 4.0 um
     - 60 um
     - 72.68 to 1,992.68
     - 20.16 to 3,227.52
   * - VSS
     - TopMetal2
     - 33
     - 4.0 um
     - 60 um
     - 42.68 to 1,962.68
     - 20.16 to 3,227.52

The chip feeds every strap at both ends, on the west and east edges. The straps stop at the core edge, 20.16 um
inside the die, and the chip extends each one across that margin to its own supply ring or bus.

In the workload at the typical corner the block drew 148.0 mW, about 123 mA, of which each partition took 31.0 mW.

Static IR drop of 3% a rail is shared between the levels (*Esraj-EPD specification*, Budgets), and the two levels'
drops add. Sign-off's analysis of run M11 used this much of each share:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - left, worse rail
   * - partition
     - 1.0%
     - 0.056% (0.67 mV)
     - 0.042% (0.51 mV)
     - 0.94%
   * - top, with the whole block's current
     - 2.0%
     - 0.107% (1.28 mV)
     - 0.516% (6.19 mV)
     - 1.48%

The top's worst VSS drop lies in the cell row along the north edge of the record memory, at (1,649.7, 1,996.1) um.
Sign-off held every top strap at the ideal supply along its whole length, and every partition strap likewise. The drop
along a strap from its two end feeds is therefore not in these figures. Our hand estimate, with the 123 mA spread
evenly over the 33 straps of a rail and the technology LEF's 0.0145 ohm per square for TopMetal2, is about 5.4 mV
(0.45%) at the middle of a strap. That is not the result of a run, but it would leave about 1.0% of the top's share.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - use
   * - vclk
     - ``vclk``, south
     - 7.5 ns (133.33 MHz), timed at 50% duty
     - lanes, memories, pattern and output stages, LMS engine, FIFO read side
   * - aclk
     - none, forwarded on ``aclk_out``, north
     - 15 ns
     - AXI4-Lite registers
   * - mclk
     - ``mclk``, south
     - 8 ns, asynchronous to vclk
     - capture registers, FIFO write side
   * - sclk
     - ``sclk``, west
     - 20 ns
     - every flop in test mode

aclk is every second vclk pulse passed by a clock gate, so it rises with vclk and is high for 3.75 ns of its 15 ns.
``aclk_out`` carries that waveform to the AXI master, and the master must not rely on a 50% duty. In a joint reset of
vclk and aclk the gate stays closed and ``aclk_out`` is low until its first edge (see Resets). In test mode the three
clock trees and ``aclk_out`` carry sclk.

Arrivals below are from the project's clock report, which times the block flat through the partitions on each
corner's extraction, from the clock pin to every sink (flops, lockup latches and memory clock pins alike). The mean is
over the sinks, the latest is the derated late arrival, and the skew is the spread of the sinks' arrivals.

.. list-table::
   :header-rows: 1

   * - clock, mode
     - sinks
     - mean, slow (ns)
     - latest, slow (ns)
     - mean, fast (ns)
     - latest, fast (ns)
     - skew, slow / fast (ns)
   * - vclk, functional
     - 11,033
     - 2.588
     - 2.953
     - 1.123
     - 1.315
     - 0.413 / 0.226
   * - aclk, functional
     - 213
     - 2.557
     - 2.720
     - 1.110
     - 1.176
     - 0.067 / 0.025
   * - mclk, functional
     - 321
     - 1.080
     - 1.258
     - 0.515
     - 0.614
     - 0.141 / 0.082
   * - sclk, shift
     - 11,567
     - 3.053
     - 3.442
     - 1.321
     - 1.522
     - 0.413 / 0.226

The limits are 0.6 ns of skew per domain and 5.1 ns of vclk insertion. Each partition's mean vclk arrival lies -0.011 to
+0.047 ns from the top's at the slow corner and +0.002 to +0.015 ns from it at the fast corner (limit 0.1 ns). The
top's routed stage pads the partitions' clock pins once more on extracted wires to hold these offsets.
``aclk_out`` leaves the block 2.730 ns (slow) and 1.177 ns (fast) after the vclk edge at its pin, which is +0.172 and
+0.067 ns from the mean aclk arrival (limit 0.3 ns).

The chip balances its own registers on vclk, mclk and aclk_out paths against these arrivals. The port delays below
count from the block's mean arrivals, and a register of the chip clocked earlier or later moves its budget by the
difference.

Resets
======

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - resets
   * - ``rst_vclk_n``
     - vclk
     - pattern and output stages, lanes, record control, LMS engine, frame counter, both sides of the FIFO,
       ``CTRL.meas_en``, ``RULE_FLAGS``, ``LMS_COUNT``, ``MEAS_COUNT`` and ``CAP_DROPS``
   * - ``rst_aclk_n``
     - aclk
     - ``CTRL``, ``LANE_EN``, ``STEP``, ``TAP_WORD0``, ``TAP_WORD1``, ``REC_ADDR`` and ``REC_HI``, which leaves
       every lane enable at 0
   * - ``rst_mclk_n``
     - mclk
     - capture registers, both sides of the FIFO, ``CAP_DROPS``

Each reset is active low, asserts asynchronously and is released in its own domain on the second clock edge after
its pin rises. The tap port, record control, LMS engine and AXI request registers take a copy whose assertion is
synchronized as well, one edge later. Memory contents survive every reset, and software loads every timing set in use
before it enables a lane.

The chip must keep the clocks running around a reset:

* vclk runs through a vclk or aclk reset and until both domains have left it. aclk, the divider's wait and the
  synchronized copies all come from vclk edges.
* mclk runs while either side of the FIFO leaves reset, because the write side leaves a vclk reset on mclk edges.
  Otherwise mclk may stop while no capture is outstanding. The first capture after it restarts is sampled at the
  second mclk edge or later, because the level that lets captures into the FIFO reaches the write side through a
  two-flop mclk synchronizer.
* Each reset stays asserted for at least one edge of its own clock, for its synchronized copy to take effect. In a
  joint reset aclk is stopped, and the six aclk edges that the aclk logic sees under reset after release serve
  instead.

The resets may be asserted and released in any order. At power-up we assert all three together with vclk and mclk
running. The vclk and aclk resets then make the joint reset of *Esraj-EPD specification*, Resets, provided that
``rst_vclk_n`` and ``rst_aclk_n`` rise between the same two vclk edges. With m the first vclk edge after both have
risen:

* the first aclk edge, and so the first ``aclk_out`` edge, comes at m + 3
* the vclk logic leaves reset after edge m + 11, and the first pattern sample accepted is the one at m + 12
* the aclk logic leaves reset after edge m + 13, and an access presented in that first cycle completes normally, with
  the ready outputs pulsing as for any access

After ``rst_vclk_n`` alone the first pattern sample accepted is the one at edge m + 2. After ``rst_mclk_n``, with m
counted on mclk, the first capture accepted is the one at edge m + 2.

When ``rst_vclk_n`` and ``rst_aclk_n`` rise between different vclk edges (a staggered release), the divider starts
with the earlier one, at m1, the first vclk edge after that pin rises. Each domain then leaves reset as after its own
reset alone, but not before it would after a joint reset at m1 (the vclk logic after edge m1 + 11, the aclk logic
after edge m1 + 13).

Sign-off bounds the wire from each reset pin to its synchronizer to 7.5 ns and checks no hold or removal at the pin.
In test mode the synchronizers pass the reset pins straight through.

Test mode and scan chains
=========================

.. list-table::
   :header-rows: 1

   * - pin
     - functional
     - shift
     - capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``rst_vclk_n``, ``rst_aclk_n``, ``rst_mclk_n``
     - as needed
     - 1
     - 1
   * - ``sclk``
     - may stop
     - period of 20 ns or longer
     - pulses from the tester

With ``test_mode`` at 1 the clock multiplexers pass sclk to the vclk, aclk and mclk trees, the memory enables are
low and every flop is on a scan chain. vclk and mclk are then unused. Memory contents are undefined after test mode,
so software loads the timing sets in use again after a scan test.

There are eight chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain k runs through flops of the top, through chain
k mod 2 of partition ``u_quad`` k/2, and through more top flops to the end. A lockup latch (sg13g2_dllrq_1,
transparent while its launching clock is low) stands wherever a chain passes to another clock tree or into or out of
a partition. The latches add no shift cycle. Every chain ends on a vclk flop and a buffer beside its pin, and
``scan_out`` changes after the rising sclk edge.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - in the partition
     - lockup latches
     - segments in shift order
   * - 0
     - 1,438
     - 1,196 (u_quad0 chain 0)
     - 4
     - vclk, mclk, vclk, u_quad0, vclk
   * - 1
     - 1,439
     - 1,197 (u_quad0 chain 1)
     - 5
     - aclk, vclk, mclk, vclk, u_quad0, vclk
   * - 2
     - 1,438
     - 1,196 (u_quad1 chain 0)
     - 3
     - aclk, vclk, u_quad1, vclk
   * - 3
     - 1,439
     - 1,197 (u_quad1 chain 1)
     - 3
     - aclk, vclk, u_quad1, vclk
   * - 4
     - 1,438
     - 1,196 (u_quad2 chain 0)
     - 4
     - vclk, mclk, vclk, u_quad2, vclk
   * - 5
     - 1,439
     - 1,197 (u_quad2 chain 1)
     - 4
     - vclk, mclk, vclk, u_quad2, vclk
   * - 6
     - 1,438
     - 1,196 (u_quad3 chain 0)
     - 4
     - vclk, mclk, vclk, u_quad3, vclk
   * - 7
     - 1,434
     - 1,197 (u_quad3 chain 1)
     - 4
     - vclk, mclk, vclk, u_quad3, vclk

In all there are 11,503 flops and 31 lockup latches, and a load of the longest chain takes 1,439 sclk cycles
(28.8 us at 20 ns). A shift is set up as follows:

* Hold sclk, vclk and mclk low. The clock multiplexers are plain mux cells, so ``test_mode`` changes only while the
  clocks are stopped.
* Hold all three reset pins at 1.
* Set ``test_mode`` and then ``scan_en`` to 1.
* Run sclk at a period of 20 ns or more, drive ``scan_in`` and sample ``scan_out`` within the windows given under
  Port timing, and give 1,439 pulses for a full load.
* For a capture, stop sclk, set ``scan_en`` to 0, pulse sclk, stop it and set ``scan_en`` back to 1.

A gate-level simulation of the final netlists of run M11 shifted a random pattern through all eight chains at 20 ns
with no wrong bit.

Port timing
===========

The budgets are those of *Esraj-EPD interface* and *Port budgets*. Sign-off drives every input from a sg13g2_buf_4,
loads every output with 10 fF, derates cells and wires by 5% early and late, and keeps 3% of each period as setup
uncertainty and 50 ps for hold. Each port delay counts from the block's mean arrival of its clock, which in sign-off
of run M11 was 2.556 ns (slow) and 1.109 ns (fast) after the vclk pin edge for vclk, 2.547 and 1.104 ns for aclk,
1.080 and 0.515 ns after the mclk pin edge for mclk, and 3.025 and 1.315 ns after the sclk pin edge for sclk in shift.
Sign-off times the partitions through their timing views, so these means differ slightly from the flat ones under
Clocks.

Every data input drives a buffer placed within 40 um of its pin, so the chip sees one buffer input and a short wire
at each input pin. The exceptions are the clock pins and ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``, which the
block does not read.

An input's minimum is the earliest time after the edge at which the block may see it change, and its maximum the
time by which it is stable. An output's maximum is the receiver's setup need before the next edge, and a minimum of
-0.2 ns means the receiver needs the output held 0.2 ns after the edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - min (ns)
     - max (ns)
     - setup slack, slow (ns)
     - hold slack, fast (ns)
   * - ``pat_valid``, ``pat_code``, ``pat_level``, ``pat_tset``
     - vclk
     - in
     - 0.3
     - 3.4
     - +1.448
     - +0.419
   * - ``edge_valid``, ``edge_code``, ``edge_level``
     - vclk
     - out
     - -0.2
     - 2.6
     - +2.659
     - +0.115
   * - ``cap_valid``, ``cap_tag``, ``cap_error``
     - mclk
     - in
     - 0.0
     - 3.6
     - +2.797
     - +0.211
   * - AXI inputs (``s_axi_*``)
     - aclk
     - in
     - 0.0
     - 7.5
     - +3.348
     - +0.312
   * - AXI outputs (``s_axi_*``)
     - aclk
     - out
     - 0.0
     - 7.5
     - +5.956
     - +0.232
   * - ``rst_vclk_n``, ``rst_aclk_n``, ``rst_mclk_n``
     - none
     - in
     -
     - 7.5 to the synchronizer
     - +4.614 (recovery)
     - not checked
   * - every data and scan port, shift mode
     - sclk
     - both
     - 0.0
     - 10.0
     - +5.005
     - +0.102

``test_mode`` and ``scan_en`` are held constant in both modes and change only with the clocks stopped. The AXI budgets
hold for a master clocked by ``aclk_out``, whose offset from the mean aclk arrival is given under Clocks. The chip
times its own wire and logic to these pins within the windows above, with the insertion of its own clock branches.

Inside the block, sign-off of run M11 left +0.326 ns of setup (slow corner, functional mode) and +0.070 ns of hold
(fast corner, both modes) with the partitions read through their timing views. The project's flat timing check, which
times the partitions cell by cell and counts the port budgets from registers clocked within 4 ps of sign-off's, finds a worst setup
of +0.210 ns, on a path inside the LMS engine. Its worst hold is +0.055 ns, on ``scan_out[7]`` in shift mode at the
fast corner, and +0.056 ns in functional mode, on the output ``edge_code[76]`` (run record *F1: reference of the flat
timing check*, on M11's layouts). On registers inside the block the flat worst hold is +0.07 ns, at scan data pins in
the LMS engine.

On the outputs the two checks differ in how their timers apply the reference register, not in the register itself.
The flat check's timer holds an output against that register's late clock arrival less the clock path it shares with
the launching register, and sign-off's against its early arrival, so sign-off reads +0.115 ns on ``edge_code[76]``.
A chip timer that applies the reference as the flat check does will read about 0.06 ns less hold on the ``edge_*``
outputs than the table above. On ``scan_out[7]`` in shift the flat check reads +0.055 ns and sign-off +0.167 ns, and
the gap has the same cause: the reference register's early and late sclk arrivals lie 0.132 ns apart at the fast
corner, and it shares only three cells of the sclk tree with the launching register (run record *F2: hold on scan_out[7]
in shift mode*). Both checks keep every output above the 0.05 ns hold uncertainty.

The thin output margin comes from the output registers' clock arrival. The 192 ``edge_*`` registers take vclk 0.036
to 0.082 ns before the block's mean arrival at the fast corner, so their outputs change that much earlier than the
reference that the budgets count from.

SRAM test pins
==============

The block holds 16 tap memories (RM_IHPSG13_2P_256x32_c2_bm_bist, four in each partition) and one record memory
(RM_IHPSG13_1P_256x64_c2_bm_bist). Their test pins are tied inside the block, and the chip has nothing to connect.

.. list-table::
   :header-rows: 1

   * - macro pins
     - memories
     - tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
       ``A_BIST_DIN``, ``A_BIST_BM`` and the same ``B_BIST_*`` pins
     - all (``B_BIST_*`` on the tap memories)
     - 0
   * - ``A_DLY``, ``B_DLY``
     - all
     - 1
   * - ``A_BM``, ``B_BM``
     - tap memories
     - all ones
   * - ``A_WEN``, ``A_DIN`` (port A is read-only)
     - tap memories
     - 0
   * - ``A_MEN``, ``B_MEN``
     - all
     - the functional enable, forced low while ``test_mode`` is 1

No memory test pin reaches the block's ports, and the memories are not on the scan chains. Their outputs hold in
test mode, and an ATPG tool should treat them as unknown at the read data registers. The tap memories can be
written and read through ``TAP_WORD0``, ``TAP_WORD1`` and ``TAP_CMD``. The record memory can be read through
``REC_ADDR``, ``REC_LO`` and ``REC_HI`` but is written only by measured edges and captures.

Views for the chip
==================

``make handoff`` writes the views for chip integration from the signed-off layouts of both levels into one folder,
with a README that describes them.

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - contents
   * - ``gds/``
     - ``esraj_epd.gds``
     - the block with the four partitions merged in, each kit cell drawn with the kit's own shapes
   * - ``lef/``
     - ``esraj_epd.lef``
     - abstract with the 652 signal pins, ``VDD`` and ``VSS`` as 33 TopMetal2 straps each, and obstructions over
       the whole block on Metal1 to TopMetal2
   * - ``lib/``
     - ``esraj_epd_slow.lib``, ``esraj_epd_typ.lib``, ``esraj_epd_fast.lib``
     - timing models of the block, functional mode
   * - ``netlist/``
     - ``esraj_epd.v``, ``epd_quad.v``
     - final netlists of both levels, with antenna diodes and without fill cells
   * - ``spef/``
     - ``esraj_epd_<corner>.spef``, ``epd_quad_<corner>.spef``
     - parasitics of both levels at the slow, typical and fast corners
   * - ``sdc/esraj_epd/``, ``sdc/epd_quad/``
     - ``func.sdc``, ``shift.sdc`` and the files they source
     - constraints of both levels by mode, with the registers that carry the mean clock arrivals

The LEF, the three models and the netlist have the same 652 signal ports with the same directions. The merge of the
signed-off GDS draws the shapes of cells that both levels hold twice, and the views' GDS draws those 5,950 shapes once.
The DEF of each level is not among the views.

Each model is written from the routed and extracted block at its corner, with the partitions read through their own
models. ``test_mode`` and ``scan_en`` are held at 0, so the models have no arcs for them or for ``scan_in``. Their
setup and hold arcs include the block's 5% derates and must not be derated again, while their clock-to-output arcs
are nominal and are derated by the chip's timer. The AXI ports relate to ``vclk`` and take two vclk cycles for setup.
The reset pins carry clocked setup arcs in place of their 7.5 ns maximum delay. The models keep the clock-to-output
arcs of ``scan_out``, which the chip's constraints must exclude from functional timing as the block's do.

``make signoff`` compares the slow and fast models with the routed top on every port arc, with the inputs driven by a
sg13g2_buf_4, and fails an arc that differs by more than 10 ps. In run M11 every arc agreed:

.. list-table:: Largest difference between model and block, run M11 (ps)
   :header-rows: 1

   * - arcs
     - slow
     - fast
   * - setup, 783 arcs
     - 7.8
     - 3.6
   * - hold, 780 arcs
     - 0.1
     - 0.0
   * - clock to output, late, 484 arcs
     - 4.9
     - 1.7
   * - clock to output, early, 484 arcs
     - 4.1
     - 1.3

Before the inputs were buffered at their pins, the ``pat_valid`` inputs with long wires inside the block missed this
limit by up to 32 ps (run record *Views for chip integration and the model check*). The 20 path ends that the reset
pins reach without a clock have no arc in the models and are not compared.

What the chip adds
==================

* Fill to the kit's density rules over the block's outline, since the block carries none. We ran the kit's density
  deck on the top's GDS of run M11, which holds the partitions and memories, and it read the figures below. The
  global minimums apply to the whole chip, but windows of 800 x 800 um inside the block already fall below 25% on
  Metal1 to Metal5, so fill has to go inside it. It must also stay under the maximums (55% Activ, 60% Metal1 to
  Metal5, 70% on the top metals).
* The supply at both ends of every TopMetal2 strap.
* vclk, mclk and sclk at the pins, with the chip's registers balanced against the block's arrivals, and ``aclk_out``
  routed to the AXI master.
* Reset generation that follows the order under Resets, with the clocks running.
* Tester access to ``test_mode``, ``scan_en``, ``sclk`` and the eight chains, and any memory test beyond the register
  path.
* DRC, antenna and LVS checks of the merged chip, including the nets that the chip routes to the block's pins.

.. list-table:: Density of the block without fill (run M11)
   :header-rows: 1

   * - layer
     - density
     - kit minimum
     - 800 um windows under 25%
   * - Activ
     - 32.17%
     - 35%
     - not flagged
   * - GatPoly
     - 24.75%
     - 15%
     - not flagged
   * - Metal1
     - 23.74%
     - 35%
     - 17
   * - Metal2
     - 14.45%
     - 35%
     - 32
   * - Metal3
     - 15.21%
     - 35%
     - 30
   * - Metal4
     - 15.98%
     - 35%
     - 24
   * - Metal5
     - 3.29%
     - 35%
     - 40
   * - TopMetal1
     - 10.10%
     - 25%
     - not flagged
   * - TopMetal2
     - 12.80%
     - 25%
     - not flagged

Changing the block after release
================================

Release 1.1 was made as a functional ECO on the routed top of release 1.0, which has no spare cells: every cell of
the release carries logic, fill or a tie. The ECO therefore adds and removes cells in the base layers, and the
partitions are not touched. The ECO stage (``make final-eco``) synthesizes the patched RTL, finds the registers whose
next state changes, builds their new fan-in cones beside the old ones with every cell of the release locked, removes
what the old cones leave without a load, places the new cells alone in free rows near their loads, repairs only new
cells and the nets that they touch, and routes incrementally. Sign-off then compares the layout with release 1.0's
and allows only the removed cells to differ (record *E1: the error limit as an ECO*).

Release 1.2 is a second ECO of the same kind, on the routed top of release 1.1 (``make final-eco12``). Most of its
change is a change of operands, so the stage keeps the old cones of 123 registers and moves a few of their input pins
to new logic, each register proved equal to the design, rewires 6 more in place, and builds anew only the logic
that the old cones do not have, among it the dither register's eight-step feedback and the new used-error register. It adds 246 cells, removes 15, and moves or resizes none of release 1.1's
(records *E2 and R4: release 1.2 as a second ECO*).

Releases 1.0 to 1.2 have no spare cells, so a change that must keep the base layers cannot be made on them. Release
1.3 has them (*Esraj-EPD specification*, Spare cells), and a metal-only change on it works as follows.

* **What it can use.** The top has 48 clusters of 10 small gates (inverters, a buffer, NAND2, NOR2, AOI21, OAI21,
  MUX2, XNOR2), one scan flop and tie cells, at least four within 200 um of the registers of each unit, and every
  register has one within 200 um. Each partition has four clusters of 16 gates and one flop, one for each lane pair and
  one for each memory channel, at most 590 um from any register. A fix to the lane goes into all four lanes of the
  partition, so each lane gets 8 gates, and two of them a spare register from their pair's cluster. The spare tables
  in the hand-off views list every spare with its cell, cluster, place and clock leaf.
* **Timing.** A detour to a cluster costs about 0.3 ns for each 100 um of reach at the slow corner, and each further
  gate in series about 0.1 ns. The run record of release 1.3 gives each unit's worst slack and the share of its
  registers whose paths can take a detour at the reach. The LMS engine's and the record path's worst paths can take
  none.
* **Layers.** Only Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 may change. Every signal of release 1.3
  is routed from Metal2 up, so every input, spare or not, is reached by a Via1 and can be freed by removing it. A new
  Via1 onto an open spare output is counted by sign-off's frozen check as a change of Metal1 (its enclosure), so such
  nets are listed under the check's exceptions by name.
* **Clocks and resets.** The spare flops sit on leaves of the free vclk, aclk or mclk tree, with RESET_B tied high. A
  register behind a lane's or the LMS engine's clock gate is made with the cluster's MUX2 as a hold multiplexer on the
  gate's enable, because a leaf already drives eight sinks and no new leaf can be added in metal.
* **Routing.** The router moves neighbouring wires and the clock trunks when it routes a change, so a change must be
  routed with every other net held, as the release's rehearsal does (``make RELEASE=1.3 metal-change``): the touched
  tie net is cut back to the branch that served the freed pin, and only the new and cut nets are routed. Long changed
  wires into size-1 inputs may need a jump to Metal4 or Metal5 near the receiving gate for the antenna rule, since no
  diode can be added.

Release 1.1 shows the limits of the releases without spares: its new flops needed clock leaves of their own (every
leaf of the tree already drives eight sinks, the library's fanout limit), which a metal-only change could not add.

Using the error limit
=====================

Release 1.1 added ``ERR_LIMIT``, and release 1.2 changed what it does. With a limit L other than 0, an update uses
an error beyond L as L with its sign, so that a capture from a misplaced strobe moves a tap set by no more than a
capture with an error of L would. The loop goes on adapting at every L: a capture is skipped only by the clamp rule.
In release 1.1 the limit skipped such captures, and a settled loop could freeze for good (*Esraj-EPD specification*,
Step range). We use the limit as follows.

* Any L from 1 to 127 may be written at any time, also while a newly loaded timing set first adapts. A small L slows
  the approach from a large error, since each update then moves the edge by g * L codes on average, but it does not
  stop it. From an error E the approach takes about (E - L) / (g * L) captures (*Esraj-EPD specification*, Step
  range).
* The aclk reset clears ERR_LIMIT to 0, which means no limit. After an aclk reset, write ERR_LIMIT before setting
  ``CTRL.lms_en``, so that no capture is taken without the limit.
* A plant step larger than L is corrected at the rate that L allows. A capture beyond the limit counts in
  ``LMS_COUNT.applied``, as does one in the dead band or one whose update moves no tap, so applied rising shows only
  that captures are used. Progress shows in the trend of the recorded errors.
* An error of -1, 0 or +1 moves no tap (the dead band), whatever the limit. A loop at rest stays at rest while its
  error plus the TMU's noise stays within one code. With noise of 0 or +1 code that holds at a noiseless error of -1
  or 0, and with noise of -1, 0 or +1 at 0 alone. Elsewhere the loop moves again and comes to rest again (*Esraj-EPD
  specification*, Step range).
* ERR_LIMIT keeps bits 6:0 of a write, so a write of 128 reads back as 0 (no limit) and one of 200 as 72.
* ``LMS_COUNT.skipped`` counts the clamp rule alone. Software sees which captures the limit bounded from each capture's
  record and the limit it had set: those whose recorded error is above that limit in magnitude.
* ID reads 0x45504401 in releases 1.0 to 1.3 and 0x45504402 in release 1.3.1. Software that must also run on
  release 1.0 reads 0x003C, which answers OKAY from release 1.1 on and SLVERR in release 1.0. No register tells release 1.2 from release 1.1, but their
  behaviour does: with L = 1, an unclamped capture with an error of 2 or more counts in ``LMS_COUNT.skipped`` in
  release 1.1 and in ``LMS_COUNT.applied`` in release 1.2.

The wide dead band (release 1.3.1)
==================================

Release 1.3.1 adds ``ERR_LIMIT.wide_band`` (bit 8), which widens the dead band to -2 to +2 (*Esraj-EPD
specification*, Release 1.3.1), in metal on release 1.3's top (records K1 to K3 and L1). What software should know:

* Write bit 8 with write strobe 1. A write with strobe 0 alone keeps it, one with strobe 1 alone keeps the limit, and
  bit 7 reads 0, so 0x1FF reads back as 0x17F. The aclk reset clears it with the limit; a vclk or mclk reset keeps it.
* The LMS engine copies it with the limit when it takes a capture, so it changes the update from the capture taken
  after the accepting edge on.
* With the band set an error of +/-2 moves no tap at every limit and counts in ``LMS_COUNT.applied``, unless the
  clamp rule skips it.
* For drawn-width patterns set the band with STEP 0x0714 (s_w 20, s_b 7): the model's worst error after settling falls
  to 36 to 48 codes, and the loop settles about ten times sooner than with band 1 at release 1.2's range, while no
  allowed setting bounds such patterns. For constant widths leave it clear, where the loop comes to rest within one
  code.
* Read ID to tell release 1.3.1 (0x45504402) from the earlier releases.

* After reset the band is clear and the block behaves as release 1.2 and 1.3 do, so software written for them runs
  unchanged but for the ID.

The change uses 15 spare gates and two spare flops of seven top clusters (aclk_00, aclk_01, aclk_03, vclk_02,
vclk_16, vclk_17 and vclk_21), and leaves the other 41 clusters and every partition spare as release 1.3 placed them.
The hand-off's ``spares/esraj_epd.spares`` marks each spare used or free and lists what each cluster has left for a
later change: of their 11 gates and flops, aclk_00 keeps 7, aclk_01 10, aclk_03 8, vclk_02 9, vclk_16 10, vclk_17 10
and vclk_21 6 (record L1). Its route moved 24 of release 1.3's signal nets aside on Metal2 to Metal5 in the channel south of the
record memory; every cell, every clock net and every layer below Metal1 stay as release 1.3 has them, and Metal1
changes only under the change's own 16 nets' Via1s. ``masks.txt`` lists the masks that the change remakes.

The reset mend (release 1.3.2)
==============================

Release 1.3.2 has release 1.3.1's function, registers and ID (0x45504402). Each side of the capture FIFO, RULE_FLAGS,
the register block's view of the vclk reset and its AXI readies take the copy of a reset whose assertion is
synchronized (*Esraj-EPD specification*, Release 1.3.2), so a reset pin that falls near a clock edge no longer lets
the LMS engine take half a capture or the AXI port lose or double a response. What the chip should know:

* After ``rst_vclk_n`` alone the AXI port is ready again at the first aclk edge after the vclk logic's second reset is
  released, one vclk edge after the first copy. In half of the release phases that is one aclk cycle later than in
  release 1.3.1. A master that waits for the readies, as AXI4-Lite requires, needs no change.
* The change is a functional ECO on release 1.3.1's top, not a metal-only change: two flops, their tie cells and
  clock leaves, and buffers on the new reset nets are placed in the top's free sites, and buffers of the old reset
  nets that lost all their loads are removed. The partition, the outline, the pins and every other cell stay as
  release 1.3.1 has them, and no spare cell is used, so the spare table is release 1.3.1's.
* The 150 MHz grade takes the same mend as an ECO on its own routed top, and ``make handoff-150`` delivers that top.

The 150 MHz grade
=================

The grade is a drop-in replacement for the 133.33 MHz block: the same outline, pins, pin order, supply straps and
function in the same cycles (*Esraj-EPD specification*, Speed grade 150). ``make handoff-150`` writes its views into
``build/handoff-150`` in the same form as the release's, from the layouts of run P6, which R5 rebuilt. What changes
for the chip is timing, power and the time the TMU has.

Clocks. vclk runs at 150 MHz. The block is signed off at 6.6665 ns, so that aclk, every second vclk pulse, is
13.333 ns and high for 3.333 ns. mclk stays at 8 ns and sclk at 20 ns. Arrivals from the grade's clock report (P6):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - mean, slow (ns)
     - latest, slow (ns)
     - mean, fast (ns)
     - latest, fast (ns)
     - skew, slow / fast (ns)
   * - vclk, functional
     - 2.490
     - 2.984
     - 1.052
     - 1.303
     - 0.401 / 0.231
   * - aclk, functional
     - 2.533
     - 2.816
     - 1.095
     - 1.223
     - 0.049 / 0.035
   * - mclk, functional
     - 1.325
     - 1.738
     - 0.557
     - 0.762
     - 0.302 / 0.154
   * - sclk, shift
     - 3.020
     - 3.611
     - 1.299
     - 1.579
     - 0.445 / 0.237

``aclk_out`` leaves the block +0.146 ns (slow) and +0.050 ns (fast) from the mean aclk arrival, and the partitions'
means lie -0.065 to +0.020 ns from the top's.

Port budgets. The ports keep the release's shares of the cycle: ``pat_*`` 0.3 to 3.02 ns, ``edge_*`` -0.2 to
2.31 ns, AXI4-Lite 0 to 6.667 ns on aclk (one vclk period, as before), ``cap_*`` unchanged on mclk, and every port in
shift 0 to 10 ns. The resets are bounded by one vclk period, 6.6665 ns, to their synchronizers. The chip's own paths
to and from the block lose 0.83 ns of vclk cycle with them, and its AXI master, on ``aclk_out``, 1.67 ns of aclk cycle.

Timing models. The grade's Liberty models at the three corners are written from its routed top, and were compared with
it on every port arc: 7.4 ps (setup) and 4.9 ps (clock to output) at the slow corner, 3.7 and 1.6 ps at the fast one,
within the 10 ps that the release's met. They cover functional mode only, as the release's do. The release's models
must not be used for the grade: its arcs belong to another layout.

Power and IR. The workload at the typical corner draws 168.6 mW, about 140 mA, of which each partition takes
35.5 mW, 1.13 times the release's 148.5 mW with the same activity per cycle. Sign-off's static drop in P6 used 0.119%
(VDD) and 0.117% (VSS) of the top's 2.0% share, and 0.098% and 0.049% of the partition's 1.0%. The top's VSS drop is
below the release's 0.54%, because the rows north of the record memory carry no cells in the grade. The chip's feed to
the straps must carry the higher current; the hand estimate of the drop along a strap under Power grows with it, to
about 6.1 mV (0.51%).

The TMU. The block still expects a capture within 128 vclk cycles of its edge, which is 853 ns at the grade against
960 ns, and the idle windows of 16 cycles are 107 ns. A TMU that met the limit at 7.5 ns can miss it at 6.667 ns.

Not checked
===========

* Sign-off of run M11 passed every check at both levels, and so did the project's own checks, the strict antenna deck
  across partition edges among them. Sign-off's record comparison did not apply, because the run wrote its figures to
  the run table without holding them against earlier entries.
* Density and fill, as above. Sign-off's DRC leaves density out. Timing and IR drop with the chip's fill in place were
  not analysed, and M11's extraction has no fill in it.
* IR drop with the straps fed only at their ends, beyond the hand estimate under Power. Electromigration of the grid
  was not judged.
* Timing in capture mode (``test_mode`` 1, ``scan_en`` 0), which is not a sign-off mode. No ATPG patterns were made
  and no fault coverage is known.
* Memory test, for which the block has no access.
* The typical timing model, which is written but not compared with the block. The models cover functional mode only.
* The views' GDS, which was not run through DRC or LVS again after the doubled shapes were removed.
* Drivers and loads other than sg13g2_buf_4 and 10 fF at the block's pins.
