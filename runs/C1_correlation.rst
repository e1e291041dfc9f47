=================================
Flow against sign-off correlation
=================================

Two earlier records show the flow disagreeing with sign-off. The flow read some routed top paths 0.2 to 0.3 ns better
than sign-off (T3 to T10), so it keeps extra setup, hold and capacitance margins, and the placement estimate read the
top's vclk tree 0.14 ns slower than extraction (M2), so the post-tree hook pads the partitions' clock pins to 0.09 ns
early of the top's mean. This record finds the cause of each difference on the databases of run M5 (0ced011), whose
sign-off passed at both levels. The flow changes that followed, and runs C2 to C4 that judged them, are at the end.

Method
======

``make correlation CORRELATION_BUILD=<build of M5>`` runs three parts (``scripts/correlation.mk``).

* ``correlation.py paths`` times each level's 20 worst setup endpoints at the slow corner and 20 worst hold endpoints
  at the fast corner, functional mode, on both sides, and splits every path into launch and capture clock latency,
  CRPR, port delay, port drive, cell delay, wire delay, setup or hold time and uncertainty, with the largest slew.
* The flow's side is its final timing as the final report sets it up: the flow's timer on ``6_final.odb``, the
  platform's layer values, the flow's ``6_final.sdc``, the corners slow and fast with the flow's Liberty lists and
  ``6_final.spef`` read once for both. The flow's constraints hold every mode at once, so only paths between the
  functional clocks count.
* The sign-off side is an OpenSTA session for each corner, built from sign-off's own ``sta.tcl``: its libraries, its
  layout, its corner SPEF and its effective SDC. It gave sign-off's own slack at every endpoint it timed within
  0.01 ps, and the script stops if it does not.
* Between the two, the flow's session takes on sign-off's inputs one at a time, so that each step's change of slack is
  the size of one cause.
* ``correlation.py parasitics`` fits every extraction's R and C to the routed length by layer and the cuts by via
  layer, and ``correlation.py clocks`` sets the top's vclk arrivals, estimated after the tree and extracted, side by
  side.

The parser was seen to stop on a line it did not know (``cannot parse report line 12: 8.78232 13.78400 time given to
startpoint`` on a top path through a lockup latch), and on a report whose parts did not add up to its times.
``make selftest-correlation`` fails it on a copy of the run without sign-off's slow SPEF and on one whose effective SDC
lost half its setup uncertainty.

Results
=======

.. list-table:: Worst slack of each side (ns)
   :header-rows: 1

   * - level
     - setup, slow, flow
     - setup, slow, sign-off
     - hold, fast, flow
     - hold, fast, sign-off
   * - epd_quad
     - +0.673
     - +0.548
     - +0.054
     - +0.047
   * - esraj_epd
     - +0.397
     - +0.230
     - +0.102
     - +0.100

The steps below are means over the paired endpoints (22 to 37 per check), with the range over them in brackets.

.. list-table:: Change of slack at each step from the flow to sign-off (ns)
   :header-rows: 1

   * - step
     - epd_quad setup
     - epd_quad hold
     - esraj_epd setup
     - esraj_epd hold
   * - flow's extraction with the technology's via resistance
     - -0.006 (-0.023 to +0.003)
     - -0.005 (-0.013 to +0.010)
     - -0.046 (-0.146 to +0.014)
     - -0.009 (-0.033 to +0.021)
   * - sign-off's nominal SPEF
     - -0.000 (-0.016 to +0.063)
     - +0.001 (-0.003 to +0.003)
     - +0.003 (-0.036 to +0.028)
     - -0.002 (-0.005 to +0.002)
   * - sign-off's corner SPEFs (C times 1.12 or 0.88)
     - -0.044 (-0.120 to -0.024)
     - -0.009 (-0.017 to -0.004)
     - -0.173 (-0.337 to -0.040)
     - -0.007 (-0.041 to +0.005)
   * - OpenSTA in place of the flow's timer
     - +0.011 (0 to +0.225)
     - 0
     - +0.001
     - 0
   * - port drivers from each corner's library
     - 0
     - 0
     - 0
     - 0
   * - one corner a session
     - 0
     - 0
     - 0
     - 0
   * - sign-off's SDC and libraries
     - -0.012 (-0.233 to 0)
     - +0.006
     - 0
     - +0.043 (0 to +0.100)
   * - total, flow to sign-off
     - -0.052
     - -0.007
     - -0.216
     - +0.026

By component, sign-off's larger extraction shows on both clock sides and in the cells and wires. The effect of each
part on the slack, sign-off minus flow, for a few endpoints (F and S mark the flow's and sign-off's own 20 worst):

.. list-table:: Setup, slow corner (ns)
   :header-rows: 1

   * - endpoint
     - flow
     - sign-off
     - launch clock
     - capture clock
     - cells
     - wires
     - other
   * - epd_quad ``u_mem3/collision_q/D`` (FS)
     - +0.682
     - +0.548
     - -0.086
     - +0.073
     - -0.088
     - -0.027
     - -0.005
   * - epd_quad ``u_mem0/a_rdata[26]/D`` (FS)
     - +0.673
     - +0.624
     - -0.078
     - +0.069
     - -0.038
     - -0.006
     - +0.004
   * - epd_quad ``u_mem3/u_macro/B_DIN[21]`` (FS)
     - +0.734
     - +0.627
     - -0.086
     - +0.060
     - -0.064
     - -0.014
     - -0.003
   * - esraj_epd ``u_record/rec_rdata_q[36]/D`` (FS)
     - +0.397
     - +0.290
     - -0.183
     - +0.128
     - -0.039
     - -0.024
     - +0.011
   * - esraj_epd ``u_quad2/rst_n`` (FS)
     - +0.433
     - +0.230
     - -0.143
     - +0.031
     - -0.011
     - -0.078
     - -0.003
   * - esraj_epd ``u_quad3/tap_wdata[12]`` (S)
     - +0.870
     - +0.426
     - -0.147
     - +0.034
     - -0.096
     - -0.193
     - -0.042

.. list-table:: Hold, fast corner (ns)
   :header-rows: 1

   * - endpoint
     - flow
     - sign-off
     - launch clock
     - capture clock
     - cells
     - uncertainty
     - other
   * - epd_quad ``u_lane0/mem_addr[3]/D`` (FS)
     - +0.054
     - +0.047
     - +0.006
     - +0.001
     - -0.013
     - 0
     - -0.001
   * - esraj_epd ``u_record/u_mem/u_macro/A_DIN[63]`` (F)
     - +0.102
     - +0.194
     - +0.045
     - -0.050
     - -0.007
     - +0.100
     - +0.004
   * - esraj_epd ``u_lms/word1_q[26]/SCD`` (FS)
     - +0.117
     - +0.100
     - +0.031
     - -0.050
     - -0.001
     - 0
     - +0.002

The full tables, with every endpoint, the largest slews and the nets whose wire delay changed most, are written to
``build/correlation/LEVEL/table.rst``. On the top, 140 load pins shared by both sides' setup paths carry 1.404 ns of
wire delay in the flow and 3.266 ns at sign-off. The largest single change is the net into ``rebuffer4208/A``
(0.116 ns against 0.272 ns).

Extractions
===========

Both extractions use the same rules file, and their metal resistance agrees to 1%. They differ in three ways.

.. list-table:: Top, net totals against the flow's SPEF, nets over 20 um (median, 10th to 90th percentile)
   :header-rows: 1

   * - extraction
     - nets
     - C ratio
     - R ratio
   * - flow's, technology's via resistance
     - clock (482)
     - 1.000
     - 5.15 (2.42 to 5.97)
   * - flow's, technology's via resistance
     - signal (7,684)
     - 1.000
     - 3.89 (1.91 to 5.88)
   * - sign-off's nominal
     - clock
     - 0.938 (0.889 to 0.981)
     - 5.14 (2.40 to 6.00)
   * - sign-off's nominal
     - signal
     - 0.976 (0.932 to 1.000)
     - 3.90 (1.92 to 5.91)

The partition is alike (clock C 0.923, signal C 0.961, R 5.3 and 4.8 times).

.. list-table:: Fit by layer, top signal nets, sign-off's nominal SPEF against the platform's estimate values
   :header-rows: 1

   * - layer
     - estimate R (ohm/um)
     - fitted R (ohm/um)
     - estimate C (fF/um)
     - fitted C (fF/um)
   * - Metal1
     - 8.55
     - 0.69
     - 0.000
     - 0.145
   * - Metal2
     - 2.54
     - 0.44
     - 0.169
     - 0.134
   * - Metal3
     - 1.54
     - 0.44
     - 0.183
     - 0.181
   * - Metal4
     - 0.63
     - 0.44
     - 0.166
     - 0.159
   * - Metal5
     - 0.68
     - 0.44
     - 0.086
     - 0.165
   * - Via1 to Via4 (ohm per cut)
     - 2.0
     - 20.1
     -
     -

The fitted C by layer is less certain than R, because coupling follows the neighbours. It comes out lower on the
partition (0.08 to 0.14 fF/um) and on clock nets (0.10 to 0.15 fF/um). Over whole nets, sign-off's nominal extraction
gives 1.68 ohm/um and 0.164 fF/um on the top's signal nets and 2.53 ohm/um and 0.127 fF/um on its clock nets,
against the platform's ``set_wire_rc`` values of 2.07 and 0.173 (signal) and 2.49 and 0.145 (clock).

Causes
======

In order of their effect on the top's setup slack:

* Sign-off's corner extractions scale capacitance by 1.12 at slow and 0.88 at fast (``*C_UNIT``), and the flow reads
  one nominal SPEF for both corners. This alone takes 0.173 ns (up to 0.337 ns) of setup from the top and 0.044 ns (up
  to 0.120 ns) from the partition. It is most of the 0.2 to 0.3 ns of the earlier records, and it falls on long wires
  into the partitions (``u_quad3/tap_wdata[12]``) and on the LMS engine's wide nets.
* The flow extracts with 2 ohm vias. The platform's ``setRC.tcl`` sets ``set_layer_rc -via Via1`` to ``Via4`` at
  2.0e-3 kohm (TopVia1 0.4e-3, TopVia2 0.22e-3), and without ``-corner`` that command writes the value into the
  layout's technology, which the extraction reads. The flow's ``6_final.odb`` holds 2.0, 0.4 and 0.22 ohm, against
  the technology LEF's 20, 4 and 2.2, which sign-off restores before it extracts. Net resistance is 3.9 to 5.3 times
  the flow's at sign-off. Extracted again with the LEF's cuts, the flow's setup falls by 0.046 ns on the top (up to
  0.146 ns) and 0.006 ns on the partition, and the mean vclk arrival at the top's registers rises from 2.718 to
  2.795 ns at slow.
* The flow's extraction reads 2 to 8% more capacitance than sign-off's at nominal, most on clock nets. It offsets part
  of the two causes above (+0.003 ns top, 0 partition, up to +0.063 ns).
* The flow's hold margin on memory clock pins exists only in the flow's SDC. ``post_cts.tcl`` sets 0.10 ns of hold
  uncertainty on the tap memories' clock pins and ``post_cts_top.tcl`` 0.15 ns on the record memory's, against 0.05 ns
  at sign-off, so the flow reads hold into the record memory 0.100 ns worse (the top's worst hold in the flow) and
  into the tap memories 0.050 ns worse. OpenSTA also drops the clock's 0.225 ns setup uncertainty at a pin that has
  only a hold uncertainty of its own, so in OpenSTA the flow's SDC reads setup into the tap memories 0.225 ns better
  (``B_DIN[21]`` at +0.960 ns against +0.734 ns in the flow's timer). The flow's timer keeps it, so the flow's own
  repairs did not see this.
* The input reference pins of the port budgets differ. The flow's SDC names the pin that was nearest the mean at the
  tree stage (``u_lane0/stage3_tset[1]``), sign-off's the nearest on its own extraction, which moves the launch of
  every partition input path by 0.006 ns at fast.

Checked and found equal or without effect:

* Derates. Both SDCs hold exactly ``set_timing_derate -early 0.95`` and ``-late 1.05`` on cells and nets, with no
  instance derate, and both sides apply them once.
* The functional clocks' own uncertainties and the functional exceptions, which changed no paired slack beyond the
  items above.
* Libraries. Both sides read the slow and fast standard cells and the memories' ``slow_1p08V_125C`` and
  ``fast_1p32V_m55C`` views (the memories have no -40 C view). The record memory's copies differ only in the
  ``A_DOUT`` capacitance limit, which both sides correct.
* ``set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C`` in the flow's SDC, which names the slow library at the
  fast corner too. Taking each corner's own driver changed no slack.
* Two corners in one session against one a session, on these endpoints.
* The partitions enter both sides' top timing through the same views, so they add no difference between flow and
  sign-off. The views are written from the flow's one nominal SPEF for every corner, so they carry its short reading
  into the top's sign-off (next section).

Two further differences appear only when OpenSTA reads the flow's merged-mode constraints with both corners loaded,
and not in the flow's own timer. Setup through the scan lockup latches reads -4.756 ns, because scan enable and test
mode are free, and hold into the aclk registers reads -1.097 ns, because the generated clock takes the slow corner's
latency at the fast one. One corner a session removes the second, the functional SDC the first.

Placement estimate and the partition clock pad
==============================================

.. list-table:: Top vclk arrivals, slow corner, late rising (ns)
   :header-rows: 1

   * - figure
     - estimate after the tree
     - estimate, measured layer values
     - flow's extraction
     - sign-off's slow extraction
   * - mean of the top's 1,406 registers
     - 2.847
     - 2.917
     - 2.718
     - 2.875
   * - u_quad0 clock pin
     - 0.986
     - 1.016
     - 0.908
     - 0.961
   * - u_quad1 to u_quad3 clock pins
     - 0.923 to 0.935
     - 0.974 to 0.997
     - 0.881 to 0.902
     - 0.926 to 0.940
   * - partition offsets from the top's mean
     - -0.119 to -0.056
     - -0.137 to -0.095
     - -0.032 to -0.004
     - -0.143 to -0.108

Offsets take the partition's own insertion from its view as the hook does (1.806 ns). The estimate is
``estimate_parasitics -placement`` on ``4_1_cts.odb`` with the platform's values, which the hook saw.

The 0.14 ns of M2 is the estimate against the flow's own extraction, and it comes back on M5 (2.847 against
2.718 ns). Against sign-off's slow extraction the estimate is 0.028 ns fast for the registers' mean and within
0.025 ns at every partition pin. The flow's extraction is the one that is off, by its 2 ohm vias and its nominal
capacitance. The project's clock report reads the flow's SPEF, so it shows the partitions at -0.032 to -0.004 ns,
while sign-off's extraction puts them at -0.143 to -0.108 ns, beyond the 0.1 ns target. The 0.09 ns pad
makes up for the flow's extraction and moves the partitions away from the top on sign-off's.

The partition's own insertion is short in the view for the same reason. Timed alone from its vclk port, its registers'
mean arrival is 1.865 ns on the flow's extraction and 1.940 ns on sign-off's slow one (2.039 ns estimated), so the
view, written from the flow's SPEF, reads the partition 0.075 ns early at sign-off's slow corner. That brings the
partitions' real offsets to about -0.07 to -0.03 ns.

The router's placement estimate prices clock nets by ``set_layer_rc`` and ignores ``set_wire_rc -clock``. Changing
``set_wire_rc`` moved the registers' mean by 0.002 ns, and doubling the layer values moved it by 1.3 ns. With the
layer values measured above (``flow/layer_rc.tcl``: metal R from the fit, clock-net C by layer times 1.12, vias as in
the LEF), the estimate reads the registers 0.042 ns late and every partition offset within 0.016 ns of sign-off's
slow extraction. With the platform's values the offsets are within 0.052 ns. For OpenROAD's own estimate, which takes
``set_wire_rc``, the clock nets' total R and C on sign-off's slow extraction over the estimate's are 1.53 and 1.075,
which gives ``set_wire_rc -clock -resistance 3.80e-3 -capacitance 1.56e-4`` at slow, and the signal nets' 0.875 and
1.14 give ``set_wire_rc -signal -resistance 1.81e-3 -capacitance 1.98e-4``. The effect of these two was not tried.

Changes to the flow
===================

Each cause above was fixed in the flow, and each margin that stood in for one was removed or kept with its measured
reason.

.. list-table::
   :header-rows: 1

   * - cause or margin
     - change
   * - one nominal SPEF for both corners
     - The routed repairs of both levels extract with a copy of the kit's rules whose capacitance is 1.12 times the
       rules' own (``flow/scale_rc_rules.py``), which is sign-off's slow corner. The final SPEF of each level is
       written again for the slow, typical and fast corners (``*C_UNIT`` 1.12, 1 and 0.88), and the partition's views,
       the clock report, the flat timing check and the top's arrival report read each corner's own copy.
   * - 2 ohm cuts
     - ``LAYER_PARASITICS_FILE`` is ``flow/layer_rc.tcl``, which sets the technology LEF's cut resistance. The
       project's own placed reports and checks source it too.
   * - platform's wire values for estimates
     - ``flow/layer_rc.tcl`` sets the layer values measured above, by corner.
   * - pad target of -0.09 ns on the partition clock pins
     - 0, the top's mean itself.
   * - top: setup margin of 0.15 ns from the tree on
     - removed
   * - top: routed repair's setup margin of 0.25 ns and late data read 4% slower
     - removed
   * - top: slew and capacitance margins of 25%
     - 10%, for routed wires that came out up to 10% over the global route's estimate (runs T3 to T10)
   * - top: 0.10 ns of extra hold margin on the record memory
     - removed, since sign-off read that hold 0.09 ns better than the flow
   * - routed repairs: hold margins of 0.05 ns (partition) and 0.06 ns (top)
     - kept. The repairs read the fast corner with the slow corner's capacitance, and sign-off's fast corner has 0.88
       of the rules' own; in C4 sign-off read hold 0.015 ns (partition) and 0.016 ns (top) worse than the repairs.
   * - partition: 0.05 ns of extra hold margin on the tap memories' clock pins
     - kept, not judged in these runs
   * - partition: setup margin of 0.3 ns at the tree
     - kept. It leaves room for the routes still to come, which no extraction can see at that stage, and stood in for
       no difference between the flow and sign-off.

Runs C2 to C4
=============

All three ran both levels from synthesis to GDS, with the lane port registers of record Q6 to Q11 fixed, and then
sign-off's slack and electrical groups on each level.

* C2 (the changes above): partition +0.573 ns setup and +0.042 ns hold, top +0.475 ns and +0.086 ns. The partition
  failed sign-off's port buffer item, because timing-driven placement had dropped the buffer of ``lane_en[2]``. The
  partition's post-tree hook now buffers bare inputs as the top's does.
* C3: partition +0.577 ns and +0.042 ns. The top missed setup by 0.226 ns from the vclk reset synchronizer to
  ``u_quad0/rst_n``, and the flow's routed repair read the same path at -0.253 ns. The router had put about 40
  buffers on that net as a cure against crosstalk, which no limit asks for. The top now turns those cures off
  (``tools/router_settings.tcl``).
* C4: partition +0.577 ns and +0.042 ns, top +0.110 ns and +0.045 ns, and every project check passed.

.. list-table:: Before and after (ns)
   :header-rows: 1

   * - figure
     - M5, flow
     - M5, sign-off
     - C4, flow
     - C4, sign-off
   * - partition setup, slow
     - +0.673
     - +0.548
     - +0.539
     - +0.577
   * - partition hold, fast
     - +0.054
     - +0.047
     - +0.057
     - +0.042
   * - top setup, slow
     - +0.397
     - +0.230
     - +0.008
     - +0.110
   * - top hold, fast
     - +0.102
     - +0.100
     - +0.061
     - +0.045
   * - partition clock offsets from the top's mean, slow
     - -0.032 to -0.004 (clock report)
     - -0.143 to -0.108
     - -0.014 to +0.019 (clock report)
     - same extraction as the clock report

The flow's figures of M5 are its final report on one nominal SPEF; those of C4 are the last reading of its routed
repair, on the slow corner's capacitance, which is the flow's final timing since nothing after it changes the layout.
The flow now reads setup 0.04 to 0.10 ns worse than sign-off, where it read it 0.13 to 0.17 ns better. The clock
report of C4 reads each corner's SPEF, as sign-off extracts it, and its partition offsets are those of sign-off's
extraction; at the fast corner they are +0.003 to +0.043 ns.

Not checked
===========

* The path-by-path tables above are of M5 only. ``make correlation`` reproduces the flow's stock final report, which
  still reads one nominal SPEF for both corners and which nothing in the flow uses, so it was not run on C4.
* Whether the partition view's arcs are derated again at the top beyond what the hook allows for. Both sides read the
  same views, so this adds nothing between them.
* The shift mode, and setup at fast and hold at slow, in the path-by-path tables.
* The fit by layer takes every net's whole length, so its C values carry the neighbours of each design's nets.
