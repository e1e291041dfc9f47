=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and worked concrete
cases through it. A second review of the plan added cases S1 to S5. Each row gives the failing case, the fix that the
specification now carries, and the bench run, assertion or flow run that covers it. Bench runs are named by their
``+test=`` value (see ``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pin 0 at full rate: edge n forms its older-width products before w0(n-1) exists, so t1 multiplies w0(n-2).
       Every edge at 2- or 3-cycle spacing differs from the model.
     - high
     - t1*w1 is formed from the registered w0(n-1) in loop stage A, and only w2, w3, level and tb go ahead of the
       loop. Products of w2 and w3 wait for stage 6, where the history is final.
     - ``lanes`` (model vectors at 2- and 3-cycle spacing), ``workload``
   * - R2
     - History writes take every other record cycle and a 3-cycle gap flips their parity, so a fixed LMS offset in a
       six-cycle frame is hit and the frame stretches.
     - high
     - Two fixed, non-adjacent LMS slots a frame (cycles 0 and 3), history writes through a one-entry holding
       register, port-A read of a same-cycle port-B write served from the write data.
     - ``workload`` (cycles_per_record 6 with parity-flipping gaps), ``collisions``, slot assertions in ``epd_record_ctrl``
   * - R3
     - With one step and truncating shifts, a zero-mean error walks tb to +511 in about 1,000 captures.
     - high
     - Separate width and bias steps, dithered rounding from an LFSR that the model reproduces, step range derived
       from loop gain and lag.
     - ``lms_zero_mean``
   * - R4
     - Back-to-back LMS updates hold a set through every port-B cycle, so a register write to it never gets a slot
       and BVALID never comes.
     - high
     - Register tap accesses own port-B cycles 5 and 0 of every frame and cancel an in-flight LMS write-back of the
       same set.
     - ``collisions`` (TAP_CMD completes within 12 aclk cycles during the workload)
   * - R5
     - A vclk reset alone during traffic: the register block accepts a tap write that the vclk side never answers,
       and the bus hangs.
     - high
     - AXI ready is low while the aclk logic is in reset or the vclk logic's second reset is asserted, and a tap or
       record operation that the vclk logic had not finished ends with SLVERR. The register block takes the vclk
       reset with its assertion synchronized (release 1.3.2, row W2).
     - ``reset_vclk``; ``reset_edges`` with the reset edge checks, which asserts the vclk reset at five points of an
       aclk cycle with a TAP_CMD write, a TAP_CMD read or a REC_LO read outstanding and sees a change between clock
       edges (``make eco132-reset-edges``)
   * - R6
     - rst_aclk_n asserts just before the vclk edge that takes a tap request, and a partly cleared address is written.
     - high
     - Flops that drive memory pins or are read by another running domain take a reset with synchronized assertion.
       Memory address and data flops carry no reset.
     - ``reset_edges`` with the reset edge checks, which asserts the aclk reset at five points of the aclk cycle after
       a TAP_CMD write's handshake and fails when a request register changes between vclk edges (a copy of the RTL
       with ``tapc_req`` on the aclk reset's first copy fails it); ``joint_reset`` at the ports
   * - R7
     - The LMS is disabled while captures arrive, and enabled later applies errors to records four laps newer. A
       vclk reset alone restarts tags while measurement stays on.
     - high
     - Flush and drop while measurement or the LMS is off and after a pin change, tags restart only when measurement
       starts, and the vclk reset clears meas_en.
     - ``enables``, ``reset_vclk``
   * - R8
     - Clamped edges give the same error whatever the taps hold, and the LMS pulls the taps until the unclamped edges
       of the set are wrong.
     - medium
     - The record holds the clamp flag, and an update that would push further into the clamp is skipped and counted.
     - ``lms_clamp``
   * - R9
     - Nothing keeps the divider out of vclk balancing, so aclk lands about 2.6 ns after vclk and every vclk to aclk
       bit needs hold padding.
     - high
     - Divider at the vclk root ahead of the tree, aclk given vclk's insertion target.
     - flat clock script (aclk to vclk offset), after clock tree synthesis
   * - R10
     - The top's hold allowance cannot cover the partition input bits, which fail hold at the fast corner.
     - high
     - Partition ports carry minimum and maximum budgets (*Port budgets*), so each partition pads its own side, and a
       partition's mean arrival stays within 0.1 ns of the top's.
     - hold-buffer area per level, flat timing
   * - R11
     - In shift mode sclk reaches its flops through three separately balanced trees, about 1.9 ns of skew.
     - high
     - The three trees' insertion from the test multiplexers is balanced.
     - flat skew script in shift mode, after clock tree synthesis
   * - R12
     - An early memory clock would spend the whole skew limit to meet B_DIN hold.
     - medium
     - Memory clock pins are clocked at the flops' target and their inputs padded. Skew split 0.4 / 0.4 / 0.1 ns.
     - flat skew and hold-buffer area
   * - R13
     - The planned partition cell area was about 15% low.
     - medium
     - Sizes updated, and the outline is computed from the first synthesis.
     - first synthesis counts in ``runs/``
   * - S1
     - The TMU cannot tell which edge has tag 0, and a restart can reuse tags still in flight.
     - high
     - Measurement starts, or the pin changes, only with the pin idle and no capture outstanding. The TMU restarts
       its count at the same point, and the next edge has tag 0.
     - ``enables`` (record of the first measured edge at tag 0)
   * - S2
     - aclk_out is not tied to the AXI registers' clock, so AXI hold can fail after a clean sign-off.
     - high
     - aclk_out is branched from the balanced aclk tree and lies within 0.3 ns of the AXI registers' mean arrival at
       both corners.
     - clock report on the routed top (``make clock-report``), +0.153 ns at the slow corner in run M4
   * - S3
     - The step range left out the TMU delay, so an allowed step could oscillate.
     - high
     - A longest TMU return of 128 vclk cycles, a lag of 41 updates in the derivation, wider step fields, reset values
       inside the range.
     - closed-loop check in the model tests (the allowed step settings converge at a lag of 41 updates, and settings below them oscillate)
   * - S4
     - A joint reset stops aclk, so aclk flops with a synchronized clear keep a stale request that the vclk logic takes
       after release.
     - high
     - After a joint reset the divider runs 8 vclk cycles before either domain leaves reset, so the aclk clear has
       acted first.
     - ``joint_reset``
   * - S5
     - An asynchronous vclk reset clears the LMS frame counter while the write enable keeps its old value, so a write
       goes to a wrong address.
     - high
     - All vclk state that feeds a memory's control, address or data uses the reset with synchronized assertion. The
       ``joint_reset`` run then showed a reset between word 0 and word 1 of a tap write leaving the set half written,
       so word 1 now follows a word 0 that is already at the memory, reset or not.
     - ``joint_reset`` (resets at random phases during tap writes and LMS write-backs)
   * - P1
     - Found while writing the model: s_w = 17 with s_b = 8 meets the linear stability bound at the longest lag but
       oscillates, because one LSB of a width tap moves an edge by about 4 codes and the bias tap cannot take up the
       residue.
     - medium
     - The allowed settings are those that the closed-loop check shows to settle (s_w 18 to 20, s_b 6 or 7), and the
       reset value of STEP is s_w = 18, s_b = 6.
     - closed-loop check in the model tests

Review of release 1.1
=====================

The change of release 1.1, the capture error limit, was reviewed from the requirements and the changed specification
alone. Rows L1 to L13 are its findings. Bench runs are those of the patched bench
(``eco/tb.patch``) unless the row says otherwise; checks named by a make target run on the ECO'd top.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - "With ERR_LIMIT at 0 the block behaves exactly as release 1.0" is false at 0x003C, which answered SLVERR in
       release 1.0 and now decodes.
     - error
     - The specification names the exception. The patched bench probes 0x004C as an unmapped address.
     - ``make eco-bench-1.0`` (release 1.0's bench on release 1.1: every run passes but the two probes of 0x003C in
       ``rules_fifo``, which stay listed as misses), ``rules_fifo``
   * - L2
     - A small limit can freeze a settled loop for good, and the step analysis does not cover a limit.
     - error
     - Step range gives the limit sweep at every allowed step: no limit from 1 to 16 is safe, and a plant step above
       the limit is never corrected. The integration notes say how to use the limit and see a lock-out.
     - limit sweep in the model tests (``EPD_LIMIT_SWEEP=1`` for the long form), plant-step case. The hazard
       itself stays open.
   * - L3
     - Two rows of Where requests meet gave different limits to a capture taken at the edge that accepts the write.
     - error
     - One rule: captures taken at a later edge than the accepting one use the new limit.
     - ``reset_vclk`` (24 writes in mid-traffic in both frame alignments, 4 of them meeting a capture taken at the
       accepting edge, judged with the old limit)
   * - L4
     - The sentence on what an update depends on left out the step sizes.
     - error
     - Step sizes added.
     - model tests (the update takes STEP)
   * - L5
     - The reset of ERR_LIMIT and the path of lms_en into the take were not fixed, so a half-cleared limit or a
       capture taken with the limit already cleared was possible.
     - ambiguity
     - CTRL, STEP and ERR_LIMIT take the aclk reset with synchronized assertion, and the engine samples lms_en and
       ERR_LIMIT directly at the take edge.
     - ``make eco-equivalence`` and sign-off's equiv, rtl and crossings on the ECO'd top, ``reset_aclk``. An aclk
       reset across a backlog of captures runs in release 1.2's ``reset_aclk`` (three resets, the taken captures
       replayed with the old limit), on release 1.2's RTL only.
   * - L6
     - "Never meet after a joint reset" held only when both reset inputs rise in one cycle.
     - ambiguity
     - A joint reset is defined as both rising between the same two vclk edges. In a staggered release the divider
       starts with the earlier one, at the first vclk edge m1 after it rises, and each domain leaves reset as after
       its own reset alone, but not before it would after a joint reset at m1 (the vclk logic after edge m1 + 11, the
       aclk logic after edge m1 + 13).
     - ``joint_reset``, ``reset_vclk``. Two staggered releases, one in each order, run in release 1.2's
       ``joint_reset``, on release 1.2's RTL only.
   * - L7
     - The take edge of a capture that reaches an empty FIFO is not fixed at the ports, so the limit that it sees
       could not be predicted.
     - ambiguity
     - The specification gives the window (vclk edges 3 to 12 after the sampling mclk edge) and leaves the order free
       for a write accepted inside it.
     - release 1.2's ``reset_mclk``: 34 captures into an empty FIFO with writes accepted at edges 1 to 17, either
       limit accepted at edges 3 to 11 and the exact one outside, on release 1.2's RTL only
   * - L8
     - No outcome for an ERR_LIMIT write that meets the assertion of the aclk reset.
     - ambiguity
     - The reset wins, ERR_LIMIT reads 0, and the write's response is not given.
     - ``reset_aclk`` checks ERR_LIMIT at 0 after the reset. Release 1.2's ``reset_aclk`` meets eight writes with the
       assertion, from 2 cycles before the accepting edge to 1 after, on release 1.2's RTL only.
   * - L9
     - The readies at reset release contradicted the AXI section, and the first-cycle rows depended on them.
     - ambiguity
     - Reworded as the AXI section has them, with no change of behaviour.
     - ``reset_aclk``, ``reset_vclk``, ``reset_mclk``, ``joint_reset`` (an ERR_LIMIT write in the first cycle after
       each reset)
   * - L10
     - The new flops had no stated scan, reset or hold treatment, and the aclk-to-vclk path of the limit was new.
     - ambiguity
     - Runs, not the specification: the new registers are scan flops on the top's chains.
     - ``make checks-eco``: chain file (14 new registers on chains 1 and 5, no flop off a chain), scan shift (8 chains),
       four-state reset of the ECO'd netlist, the new registers' paths timed aclk to vclk both ways
   * - L11
     - No software guidance on choosing and using the limit.
     - suggestion
     - Integration notes, Using the error limit.
     - ``rules_fifo`` (bits 6:0 alone written and read back). Lock-out recovery and the order of writes after an aclk
       reset were not run.
   * - L12
     - Limit skips cannot be told from clamp skips.
     - suggestion
     - No separate count, as the change asks for LMS_COUNT.skipped. The specification says how to tell them apart
       from the record and the limit.
     - ``lms_clamp`` (clamped records that the clamp rule, the limit or both skip, counted once)
   * - L13
     - The ID does not identify release 1.1.
     - suggestion
     - The ID stays 0x45504401, and software tells release 1.1 by the response at 0x003C.
     - ``make eco-bench-1.0`` (the ID read of release 1.0's bench passes on release 1.1), ``rules_fifo``

Review of release 1.2
=====================

The change of release 1.2, the new update rule, was reviewed from the requirements and the changed specification
alone. Rows M1 to M10 are its findings. Bench runs are those of release 1.2's patched bench (``eco/tb-1.2.patch``),
and model tests are those of ``model/``. The review also changes the answers of rows L2 (the hazard is closed by the
rule, and the new sweep covers it), L11 (the guidance is rewritten), L12 (the limit no longer skips) and L10 (the new
register is checked again on release 1.2's top).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The order of the dead band and the limit was not fixed. With L = 1 and e = 40, testing the dead band on the
       limited error gives u = 0, and the loop would never move.
     - error
     - One rule with both tests on e: u = 0 for ``|e| <= 1``, else L with the sign of e beyond L, else e.
     - ``lms_limit`` and ``lms_limit_all`` (errors at, under and over every limit, -128, L = 1), ``lms_dead_band``
   * - M2
     - The edges at which the dither register steps, and so every tap's dither word, could be read two ways.
     - error
     - The six edges that end cycles 0 to 5 of the frame that handles the capture; a tap uses the word held during
       its cycle. The first capture's words after a vclk reset are given.
     - model test of the dither words, ``lms_dither``, and every model-vector run, which starts from a vclk reset
   * - M3
     - tl and tb share one word, and the width taps' words share bits for s_w above 16, so "bits of its own" was too
       strong.
     - ambiguity
     - The specification states the table of words, the shared word of tl and tb and the shared bits. The bench found
       that tb's low 16 bits are those of t0's word as well.
     - ``lms_dither``, ``lms_zero_mean``. How much the shared bits cost is in the sweep's figures alone.
   * - M4
     - "A loop at rest stays at rest under a code of noise" does not follow for a loop at rest at an error of +1.
     - error
     - The condition is stated: rest holds while error plus noise stays within one code.
     - the model sweep's noise cases (*Esraj-EPD specification*, Step range)
   * - M5
     - "Each update moves the edge by at most g * L codes" holds only on average.
     - ambiguity
     - "On average", with the largest move of one tap in one update.
     - reasoning only
   * - M6
     - Applied rising does not show a loop that is moving, since dead-band captures and updates that move no tap count.
     - error
     - The integration notes say that progress shows in the trend of the recorded errors, and give the approach time.
     - model test of a plant step above the limit, corrected
   * - M7
     - Step range still described release 1.1's hazard as the block's.
     - error
     - Step range gives the cause, release 1.2's sweep and its figures, and keeps release 1.1's as the cause.
     - the model sweep (``EPD_LIMIT_SWEEP=1`` for the long form, a short form in CI)
   * - M8
     - An error of +1 on a record clamped at 0 lies in the dead band, and its count was unclear.
     - ambiguity
     - The clamp rule tests e, so that capture is skipped, and an error of 0 is never skipped.
     - ``lms_clamp``
   * - M9
     - A vclk reset between word 0 and word 1 of a write-back, and STEP written during an update, were not tied to the
       new dither.
     - ambiguity
     - The deltas are complete before the write-back, and the step fields copied at the take set mask and shift.
     - ``reset_vclk`` (resets cutting frames: a set changes whole or not at all). STEP written in each frame phase was
       not run.
   * - M10
     - Wording carried over from release 1.1: "differs only in the taps" left out 0x003C, "the rules give the limit
       that applied" ignored the free window, and releases 1.1 and 1.2 could not be told apart.
     - suggestion
     - Reworded, and the integration notes give a behaviour that tells release 1.2 from 1.1.
     - ``make eco12-bench-1.0`` and ``make eco12-bench-1.1`` (the runs that the change must fail stand in
       ``signoff/pending``)


Review of the 150 MHz grade
===========================

The 150 MHz grade was reviewed from the requirements, the specification's *Speed grade 150*, the budget note and the
constraints that they name, with cases worked at 6.667 ns. Rows G1 to G13 are its findings. Make targets run with
``GRADE=150``, and sign-off checks are those of the levels ``epd_quad_150`` and ``esraj_epd_150``. The figures that the
plan says the constraints derive are derived as stated (setup uncertainty, aclk, the AXI4-Lite and scan budgets, the
reset and mclk crossing bounds), and latency, throughput and the capture window hold in cycles. A fix marked open is
carried by neither the plan nor the constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The outline is computed from synthesis at 52%, yet the grade keeps release 1.2's. The released partition core
       leaves 1,194 um2 (0.5%) of cell growth at 52%, so a synthesis at 6.667 ns that grows more moves the outline or
       the utilization.
     - high
     - The floorplan computes the outlines from release 1.0's synthesis, not the grade's. 234,805 um2 of partition
       cells is the grade's ceiling at 52%, and a utilization above it is recorded as a miss with its figure. The
       grade's synthesis has 234,509 um2 (52.0%).
     - ``make check-floorplan-quad``, ``make check-floorplan-top``, ``make pins-150``
   * - G2
     - Stage B meets 6.667 ns by 1 ps on the released tree. The clock limits let ``history1`` be clocked 0.2 ns late
       and ``last_code`` 0.2 ns early, which gives -0.399 ns, and the plan had no step beyond synthesis and placement.
     - high
     - ``history1`` is clocked no later than ``last_code`` in every lane. If stage B still fails, work moves into
       stage A, reviewed as a change of architecture first.
     - slack at ``epd_quad_150``, ``make flat-timing``
   * - G3
     - The lane inputs' 2.7 ns is below the 2.71 ns that the released top takes, and its 2.6 ns top side counts a vclk
       launch. The accept decision starts at the aclk lane enables, which R9 lets sit 0.3 ns further out, so the top
       side is 2.9 ns.
     - error
     - Lane inputs at 2.9 ns (partition side 3.37 ns against 2.73 ns used), in the grade's constraints, its
       sign-off configuration and the budget table.
     - slack at ``epd_quad_150``, ``make clock-report`` (aclk to vclk offset), ``make flat-timing``
   * - G4
     - The budget note said an earlier tap memory clock pin costs hold buffers. It eases the inputs' hold and costs
       their setup, and the tap port keeps 0.34 ns at 6.667 ns, 0.14 ns with the pin 0.2 ns earlier.
     - error
     - The note gives the trade the right way round, with the tap port's margin.
     - slack and hold at ``epd_quad_150``, ``make hold-buffers``
   * - G5
     - The record memory's clock pin is 0.54 ns later than its capture register, more than the 0.4 ns over which the
       top's sinks may spread, and that is most of the read's -0.547 ns.
     - error
     - The record memory is clocked within the top's share and no later than its data registers, which stand at the
       macro's outputs.
     - clocks and slack at ``esraj_epd_150``, ``make clock-report``
   * - G6
     - The IR shares stay 1.0% and 2.0%, but static drop follows the average current, 1.125 times higher at the same
       activity per cycle. A grid that gave release 1.2 more than 0.89% in a partition or 1.78% at the top fails.
     - error
     - The budget note states the scaling, and the grade's drop is judged at 6.667 ns with the workload's activity.
     - ir at ``epd_quad_150`` and ``esraj_epd_150``
   * - G7
     - The partition port table's two use columns do not add to the slacks quoted with them. Lane control sums to
       6.54 ns with 0.13 ns left yet fails by 0.144 ns, and read data sums to 7.85 ns yet fails by 0.444 ns.
     - error
     - Closed. The table keeps the partition's use and gives the slack of the top's worst path through the views in
       place of the top's use, both read from release 1.2's sign-off at 7.5 ns (R5), the top's less 0.808 ns. The
       two are no longer added, and the three failing groups are judged by their slacks through the views. The top's
       own share of a path was not measured again. The grade's worst boundary paths are in its run record.
     - release 1.2's sign-off slacks at both levels (R5), ``make flat-timing`` (+0.045 ns on the grade),
       ``make path-classes``
   * - G8
     - The plan said that the grade files set the hold uncertainty. Neither does, and
       ``constraints/environment.sdc`` sets 50 ps for both grades.
     - error
     - The plan names ``constraints/environment.sdc`` as its place.
     - not covered, a reading of the constraints
   * - G9
     - "Same outputs in the same cycles" is undefined for captures, since mclk stays at 8 ns while vclk shortens, and
       the plan named neither the grade's bench nor its clocks.
     - ambiguity
     - Cycle-exact for vclk and aclk stimulus. Captures keep the window of vclk edges 3 to 12, rechecked at 6.667 ns.
       Release 1.2's patched bench runs at 6.667 and 8.0 ns.
     - bench at ``epd_quad_150`` and ``esraj_epd_150``
   * - G10
     - "Same pins and pin order" does not say same pin shapes, layers and coordinates, which a drop-in needs.
     - ambiguity
     - The grade's abstract is release 1.2's: outline, pin names, layers, shapes and coordinates.
     - ``make pins-150``, which holds both levels' outline and pins (names, layers, shapes and places) to release
       1.2's, with its self-test ``make selftest-pins-150``
   * - G11
     - The TMU return limit of 128 vclk cycles is 853 ns at the grade against 960 ns, and the step range rests on it.
       A TMU that met it at 7.5 ns can miss it.
     - ambiguity
     - The specification gives the limit and the 16-cycle idle windows in ns at the grade (853 and 107 ns).
     - not covered, because the block cannot detect a late return
   * - G12
     - The budget note checks the macros' minimum pulse width, but not their minimum cycle time against 6.667 ns,
       for the tap or the record memory.
     - ambiguity
     - Neither memory's Liberty gives a minimum cycle time, only a minimum pulse width of 0.4 ns on each clock
       pin, which 3.33 ns of vclk high time meets.
     - slack at both levels (min_pulse_width and min_period reports)
   * - G13
     - The reset row's top side is not measured, so the fit of the partition reset budget (2.67 ns) to a reset wire of
       up to 1.6 mm is shown only by the plan's 2.3 ns estimate.
     - suggestion
     - Measured on the grade's routed top instead: the reset tree into the partitions' ``rst_n`` keeps +0.521 ns against
       the partitions' views at the slow corner.
     - recovery in slack at ``esraj_epd_150``, ``make flat-timing``, ``make path-classes`` (class reset_trees)


Review of the spare cells of release 1.3
========================================

The spare plan of release 1.3 was reviewed from the requirements and the specification's *Release 1.3* and *Spare
cells* alone, with cases worked through it. Rows N1 to N5 were raised before the plan was written, and N6 to N17 by
the review. The plan as first written had 20-gate top clusters at a reach of 150 um, two a unit, and whole south-band
rows kept out. It was changed as the fixes below say before the release was built, and the figures of the built
release are in record R6.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Reach from slack alone gives almost none: a one-gate detour of 100 um costs about 0.3 ns at the slow corner,
       and the released top closes with a few tenths.
     - high
     - Reach set by area (200 um at the top, the four clusters' centres in the partition), and a table from the routed
       levels of each unit's worst slack, the gates in series that it can take at the reach (0.3 ns per 100 um and
       0.1 ns a further gate), and the registers whose slack covers the detour.
     - ``make RELEASE=1.3 unit-slack``, record R6
   * - N2
     - The partition's outline leaves 1,194 um2 at 52%, less than one 20-gate cluster per lane.
     - high
     - Four clusters of 16 gates and one flop, 1,052 um2, start the partition at 51.99%.
     - the spare hook's utilization with and without spares, ``make RELEASE=1.3 check-floorplan-quad``
   * - N3
     - A tie strap on Metal1 cannot be cut by a change that keeps Metal1.
     - high
     - Release 1.3 routes signals from Metal2 up, so every spare input is reached by a Via1.
     - Metal1 item of ``make check-spares-routed-*`` with its planted fault, the rehearsal's frozen check
   * - N4
     - Later legalization moves unlocked spares, the partition has one clock domain, and CI has no tree.
     - high
     - Spares LOCKED after placement, leaf items judged on the tree-stage and routed databases by the release build,
       the wrong-clock fault planted at the top.
     - ``make check-spares-tree-*``, ``check-spares-routed-*``, ``selftest-spares``
   * - N5
     - The clock grade alone cannot select a 133.33 MHz release without overwriting release 1.0's build, and a spare
       flop with no Q net stops the stitch.
     - high
     - ``RELEASE=1.3`` with its own build folder and sign-off names; each spare flop gets a Q net before the stitch.
     - ``make -n`` of the earlier targets, ``cmp`` of the earlier layouts against run R5, the scan-shift simulation
   * - N6
     - The lanes are one module, so a lane fix goes into all four lanes. Two lane-pair clusters then give each lane
       8 gates, and a register to two lanes only.
     - medium
     - Stated in the plan. Moving the channel clusters' flops to the lane pairs needs a mix per cluster, which the
       spare hook does not have, and a flop more in each lane-pair cluster leaves 15 um2 of headroom. Open.
     - specification, *Spare cells*
   * - N7
     - The first top mix held 19 gates, so two clusters gave 38 of the 40 gates asked for, and a unit with two
       domains (the capture path) had no rule.
     - medium
     - Clusters of 10 gates and one flop, at least four of the unit's main domain within reach of its registers, and
       every register within reach of one of its own domain.
     - unit items of ``make check-spares-placed-*``
   * - N8
     - The margin after the spares rests on release 1.0's synthesis.
     - medium
     - Release 1.3's partition synthesis is byte-equal to release 1.0's, so the headroom is exact. The start
       utilization is reported with and without spares.
     - the spare hook's log, ``make RELEASE=1.3 check-floorplan-quad``
   * - N9
     - The reach metric was not fixed, and the partition's lane pairs span up to 660 um from their centre.
     - ambiguity
     - Reach is the Manhattan distance between a register's and the cluster's centres. The top is covered at 90% of
       the reach and covered again after legalization. The partition's reach is 650 um, against a measured worst of
       590 um.
     - reach items of the spare check on the placed, tree and routed databases
   * - N10
     - Global placement spreads the pattern and output registers over most of the south band's rows, so keeping
       whole rows out leaves no room in reach.
     - medium
     - Seen on release 1.3's first top placement (29 rows kept out, no cluster in reach). The keep-out is now each
       such register's row for 20 um on either side.
     - keep-out item of ``make check-spares-placed-top``
   * - N11
     - LOCKED stops moves, not resizing or removal of unloaded gates.
     - high
     - Gates, ties and tie nets carry dont_touch; the check compares each spare's master and place at every stage.
     - ``make check-spares-tree-*`` and ``check-spares-routed-*`` against the placement's table
   * - N12
     - A Via1's Metal1 enclosure outside the pin changes the Metal1 mask when the via is removed.
     - medium
     - The rehearsal removes vias and holds Metal1 in sign-off's frozen check.
     - ``make RELEASE=1.3 metal-change``
   * - N13
     - A rehearsal between two spares of one cluster exercises neither the reach nor a freed functional input.
     - medium
     - The rehearsal is the within-cluster case. A change at full reach into a functional input is not rehearsed.
       Open.
     - ``make RELEASE=1.3 metal-change``
   * - N14
     - A long changed wire into a size-1 input can break the antenna rule, and diodes are base layers.
     - medium
     - A change jumps to Metal4 or Metal5 near the receiving gate (integration notes). No spare diode is placed.
       Open.
     - not covered
   * - N15
     - Spare flops lengthen the chains and may add lockup latches, and a hold buffer on a spare's Q hides it from a
       chain check.
     - low
     - Chain lengths and lockup latches are reported by the stitch; the chain item traces a spare's Q to the next
       scan input.
     - the stitch's log, the scan-shift simulation, chain item of the spare check
   * - N16
     - Routing every signal from Metal2 removes Metal1 from routing at 52%.
     - medium
     - Judged at global route: the partition routes with 28% of Metal2 and one overflow, and detailed routing leaves
       no violation.
     - the router's congestion report, sign-off routing and drc
   * - N17
     - Equivalence sees spare flops with no counterpart in the RTL.
     - low
     - The placed partition is proved against the RTL with scan enable at 0 and the scan outputs removed, where the
       spares have no observable output.
     - the CI step ``release13-flow-quad`` (``ci-flow``)

Release 1.3.1
=============

The plan of release 1.3.1 was reviewed from its requirements, the specification's *LMS update*, *Resets*, *Release
1.3*, *Spare cells* and *Release 1.3.1*, the interface's register table, the RTL patch, the written edits, the ECO
stage's script and make rules, the sign-off configuration of ``esraj_epd_eco131`` and the net counter. Joins, loads and
distances were checked against release 1.3's routed netlist and DEF, and the net list was recounted from the edits.
Rows Y1 to Y12 are the review's findings, and rows Z1 to Z4 are those of the requirements.

Several cases were worked through without a finding. Both hold multiplexers hold while their select is high
(``nand2`` low only on a write of ERR_LIMIT with strobe 1, ``net3448`` low only at the take). The band's flop takes the
synchronized aclk reset on ``net3055`` beside ERR_LIMIT's bits 0 and 5, so it clears with ``CTRL.lms_en`` and is kept
through a vclk or mclk reset alone. The copy without a reset is unknown only until the first take, as ``error_q`` and
the limit's copy already are. aclk is a clock generated from vclk, so wide_band to wide_band_q is timed as a
single-cycle path, as ERR_LIMIT to its copy is, and needs no crossing entry. Both used flops keep their scan pins and
their Q nets still reach the next scan input. The edited netlist is proved equal to the resynthesized RTL with no
one-sided register or compare point. That proof compares data, clock and reset pins, and cannot see the chains (scan
enable is held at 0), timing, glitches or the power-up state.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - The ``except`` list of the sign-off configuration does not match the edits. It names
       ``spare_aclk_01_buf_1_0_x``, ``spare_vclk_16_buf_1_0_x`` and ``spare_vclk_17_buf_1_0_x``, which the change
       does not make, and leaves out ``spare_vclk_20_buf_1_0_x`` and ``spare_vclk_30_buf_1_0_x``. The new Via1 on
       those two buffers' outputs changes Metal1, so the frozen check fails a correct change.
     - high
     - List the 14 nets made from spare outputs and ``spare_aclk_00_high_0``, taken from the net counter's list, and
       have the plan's target compare the two.
     - sign-off's frozen check on ``esraj_epd_eco131``, ``make RELEASE=1.3 eco131-plan``
   * - Y2
     - The configuration's goal is ``nets_rerouted`` at most 43 (15 made, 14 connected, 14 tie nets), while the plan
       and the net counter give 41 (14 made, 14 connected, 12 cut back, 1 emptied). A maximum of 43 lets two nets
       outside the plan pass.
     - high
     - Set the goal to exactly 41 and correct the configuration's comment.
     - sign-off's goal check, the net counter on the edits
   * - Y3
     - Z1's covering runs are missing. ``eco131-plan`` has no recipe under ``RELEASE=1.3`` (it is only declared
       phony, so make does nothing and succeeds), and the route rule never runs ``scripts/eco_nets.py --routed`` on
       the route's ``nets.txt``, so a route that touches a net outside the plan still builds.
     - high
     - Add the plan target, and run the net counter with ``--routed`` in the route rule before the splice.
     - ``make RELEASE=1.3 eco131-plan eco131-route``
   * - Y4
     - Release 1.3's top holds 1,156 antenna diodes, and the change can add none. wide_band runs about 1,400 um in
       legs of 240 to 430 um into size-1 inputs (0.18 um2 of gate on ``buf_1``). At a cumulative ratio of 200, a
       gate-side piece of about 180 um of Metal2 that reaches the driver only on a higher layer fails. The route
       session checks no antenna, and the strict check reads release 1.3's GDS unless it is given the ECO's.
     - medium
     - Run ``check_antennas`` on the touched nets in the ECO stage and stop on a violation. Mend by ending each leg on
       Metal4 or Metal5 near its receiving gate (N14) or by a shorter leg through a spare buffer. Run the strict
       check on the ECO'd GDS.
     - the ECO stage's antenna report, the strict antenna check on ``esraj_epd_eco131``
   * - Y5
     - Sign-off proves the delivered netlist against ``files.synth``, where the new registers are
       ``u_regs/wide_band$_DFFE_PP0P_`` and ``u_lms/wide_band_q$_DFFE_PP_``. The delivered netlist keeps the spare
       names, and only the ECO stage's own proof renames them. The plan does not say how sign-off pairs them.
     - medium
     - State how sign-off's equivalence pairs the two spare flops, and show it in the record (no one-sided
       register), or rename them under a frozen check that is shown to read a rename as no change.
     - sign-off's equivalence on ``esraj_epd_eco131``
   * - Y6
     - The hold figure for wide_band's AXI paths (+0.134 ns) is that of ERR_LIMIT's bits, which take write data
       bits 6:0. Bit 8 comes from ``net1693`` (``input1693`` after ``hold6059``), which feeds only the bit 8 cones
       of other registers, and the spare flop sits 162 um from ``input1693`` on a leaf of its own.
     - medium
     - Take setup and hold through ``net1693`` and the three enable nets to their present flops, and add the
       difference between their clock arrival and the spare flop's, both from release 1.3's database.
     - routed hold at the fast corner on ``spare_aclk_00_sdfrbpq_1_0/D``
   * - Y7
     - wide_band_q to ``error_used_q`` is a new path that the table leaves out. It is launched from a leaf of the
       free vclk branch and captured on the datapath's gated clock through three gates (about 0.3 ns), and release
       1.3's flat vclk skew is 0.537 ns (W3).
     - medium
     - Add the path with both clock arrivals from release 1.3's database, and mend a short path with
       vclk_21's spare buffer.
     - routed hold at the fast corner on ``u_lms/error_used_q``
   * - Y8
     - The distances in the cluster table are those to the join nets, not the legs that the change adds. From the
       DEF: the band's flop to aclk_03's buffer 283 um, that buffer to vclk_02's a21oi 242 um and to vclk_20's buffer
       429 um, then 322 um and 384 um to vclk_21. aclk_03's ``buf_1`` drives two legs, about 0.13 pF. The aclk path
       from wide_band to read data bit 8 (about 590 um and three gates) is not in the timing table.
     - low
     - Give each leg's length, load and slew against the limits (0.3 pF, 2.5 ns), and add the flop-launched paths.
     - sign-off's max capacitance and transition on the touched nets, routed setup
   * - Y9
     - The plan says 15 gates and 2 flops from 8 clusters, while its own table and the edits take 14 gates and 2
       flops from 6 clusters, with one tie-low gaining a load.
     - low
     - Correct the sentence, and use 14 in the spare table after the change.
     - the net counter's list by cluster, the hand-off's spare table
   * - Y10
     - The emptied tie net stays in the database as a net with the tie output alone and no wire. A spare gate's open
       output has no net, so the plan's statement that the tie cell is left like them is not what the script does,
       and no check is shown to accept a tie net with no load.
     - low
     - Either disconnect the tie output and remove the net, or keep the one-pin net, and show that the spare check's
       tie item, the wiring check and the structure check accept the choice.
     - ``make check-spares-routed-top`` on the ECO'd top, the ECO stage's wiring line (FLW-1414)
   * - Y11
     - The bench's make rules are missing. The configuration's comment names ``eco131-bench-1.2``, and the
       gate-level read of every register (Z2) needs a run on the patched netlist, but ``flow/eco131.mk`` has neither.
     - low
     - Add rules for the bench of release 1.3.1, its gate-level register read and release 1.2's bench as a variant
       with the ID read as its listed miss.
     - ``make RELEASE=1.3`` bench targets of release 1.3.1
   * - Y12
     - A route run stopped in the ECO script on ``invalid command name spare_vclk_20_buf_1_0_x``. The parser of the
       router's report reused the variable that holds the touched nets, so the layer check ran on names. With no
       violation in the last report it would have run on no net and passed.
     - low
     - The parser now keeps its nets in a variable of its own. A completed route with its per-net layer lines is
       still to be seen.
     - FLW-1421 to FLW-1424 in the route log of ``make RELEASE=1.3 eco131-route``
   * - Z1
     - Nets rerouted must count the tie nets that the change cuts back, not only those it makes or connects.
     - high
     - The plan counts 41 nets by cluster from the edits, tie nets included. Not covered yet, because the goal
       reads 43 (Y2) and the plan target and the route's comparison are missing (Y3).
     - the net counter, sign-off's goal check, the route's list of touched nets
   * - Z2
     - The ID cannot take its new bits from the ties, and bit 8 needs decodes of its own because the ERR_LIMIT
       enable includes write strobe 0.
     - high
     - Read index 0 (``_00828_``) and 0xF (``_00792_``) and the enable nets ``_00666_``, ``_00724_`` and
       ``_01279_`` serve as decodes, with the ID's term moved from bit 0 to bit 1. The proof of the edited netlist
       passes. The bit 8 hold figure is open (Y6), and the gate-level read has no rule yet (Y11).
     - the ECO stage's proof, ``register_map`` on the patched netlist
   * - Z3
     - aclk_00's tie-high drives only its flop's RESET_B, so joining that pin to the reset empties the tie net.
     - medium
     - The net loses its wire and its Via1, counted in the 41 and listed under ``except`` with its reason. What
       the database keeps of the net is open (Y10).
     - sign-off's frozen check, the ECO stage's wiring line, the spare check
   * - Z4
     - A band-2 loop at rest at +2 never settles in the model and drops out of the figures.
     - medium
     - The sweep calls a loop settled after 84 errors in a row within its band, and the figures are taken that way.
     - ``model/test_wide_band.py`` (a band-2 loop at rest at +2 is settled with a worst error of 2)

The plan changed after the review, and each row now stands as follows. The route found no clean way for wide_band
round the west end of the record memory, so the edits take it along the memory's north side (clusters aclk_01, vclk_16
and vclk_17), the copy's select moved from ``net3448`` to ``net3440`` (take_now at its last inverter, beside
vclk_21), and the change makes 15 nets and reroutes 43.

* Y1, Y2: the except list and the ``nets_rerouted`` goal (exactly 43, as minimum and maximum) are those of the net
  counter, and ``make RELEASE=1.3 eco131-plan`` fails when the configuration differs from the plan. Fixed.
* Y3: the plan target exists, and the route fails unless its touched nets are exactly the plan's. Fixed.
* Y4: the router cures antennas on the touched nets in metal alone, and ``checks-eco131`` runs the strict antenna deck
  on the patched GDS. Neither has run, because no route of the change closed (record K1 to K3). Open.
* Y5: sign-off's RTL check pairs the resynthesized netlist with the RTL; the delivered netlist keeps the spare names,
  and the project's own proof renames the two used flops from the edits' ``register`` lines. Open as stated.
* Y6, Y7, Y8: the hold of the new paths, the path from wide_band_q into ``error_used_q`` and the legs' loads are taken
  from the routed change; none has been measured, because the change is not routed. Open.
* Y9: the plan's cluster table and count now match the edits (15 gates and 2 flops from 7 clusters). Fixed.
* Y10: the emptied tie net is left as a net with its driver alone and no wire; no check has yet read that state on a
  routed change. Open.
* Y11: ``eco131-bench-1.2`` and ``checks-eco131`` exist. They need the routed change for the gate-level half. Open.
* Y12: the parser keeps its own variables. Fixed.
* Z1: covered by the plan target and the route's own comparison, seen to hold on every route of the change: 43 nets
  touched against 43 planned. Z2: covered by the proof (equivalent) and the bench's ``register_map`` on the
  resynthesized netlist; the gate-level read on the routed change has not run. Z3: listed under ``except``; not yet
  judged by the frozen check, which needs the routed change. Z4: covered by the model's test.

Review of the route of release 1.3.1
====================================

The route of release 1.3.1 was reviewed as the specification's *Plan of the route* now states it (nets into the
record memory held, only nets wholly inside a window moved, the ways east, east-round and west), together with records
K1 to K3, R7 and L1, the ECO stage, the scripts for slack, held nets, counts and net lists, the make rules of release
1.3.1 and of the rehearsal, the ways and held files and the sign-off configuration. We checked the rules against
release 1.3's build, read only, that is its DEF, its fast-corner SPEF, the four slack files behind the held list, and the logs
and routed DEF of both east attempts of L1, with short scripts outside the repository. The plan check
(``scripts/eco_nets.py`` with the configuration, the ways file and the specification) was run and passes, with 16 nets
under ``except`` and ``nets_rerouted`` bounded to 43 to 1,015. Nothing was routed and no make target or sign-off was
run.

Several cases were worked through without a finding. All 496 clock nets of release 1.3's top carry USE CLOCK in the
DEF, the nets between tree buffers included, so the test by signal type holds them where the test by liberty clock
pins alone would not. Of the 2,419 window nets, 246 have no slack in any corner or mode, and they are tie nets (the
memory's BIST inputs, spare ties, tie-high resets) and scan-enable nets, which neither mode times. The 474 nets with
no slack in shift mode alone are timed in functional mode, and both modes' constraints carry sign-off's derates (0.95
early, 1.05 late). For a single net the margin is sound, because the cost is the difference between two lumped loads
and so holds the detour alone, and the stage bounds the drawn length change to 100 um (several nets on one path are
X1). Only nets wholly inside a window are movable, and the second attempt of L1 changed nothing outside it. With that
rule no thin-hold net in either window has more than 15.8 fF of coupling to movable nets in the fast SPEF
(``u_record/mem_addr_q[7]``), so if all of it left, the loss scaled from the net's own detour figure would be at most
0.047 ns, and every such net keeps at least +0.086 ns. The ceilings are sums of the table (east 887 - 12 - 25 - 188 -
11 - 323 = 328, west 1,954 - 12 - 43 - 411 - 116 - 400 = 972), a net is refused for its first reason only, so a
partition net on a thin path counts once, and the stage stops unless the ways file's ceiling equals its own count. On
the rehearsal, 2 nets of the change and 1 moved net gave ``nets_rerouted`` 3, and the count's self-test fails the list
without the moved net.

Rows J6 and J7 are not findings of the review: run R8c found them, and they stand here beside J2, whose
run they concern.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The margin is judged net by net, but the costs of the nets on one path add up. One LMS engine path at +1.028 ns
       (slow, functional) runs through eight unheld nets of the east window (``_06826_``, ``_06827_``, ``_06828_``,
       ``_06831_``, ``_06832_``, ``_06833_``, ``_06834_``, ``_06839_``, nor2, a221oi and nor3 drivers). Each net
       costs 0.18 to 0.49 ns for the detour, and each passes the floor alone. If every one takes the detour, the
       path loses 3.29 ns. By the same sum, 8 path slacks in the east window and 64 in the west fall below the floor.
     - medium
     - After the route, put each moved net's actual length change on it as a lumped load, all in one session on
       release 1.3's extracted top at both corners and in both modes. Stop when any slack falls below the floor.
     - ``scripts/eco_moved_timing.py`` in the route's make rule, with its self-test on a planted slack (L1, third
       attempt: 24 moved nets, every slack at or above 0.05 ns in 4 views)
   * - X2
     - Nothing in the session keeps a movable net's Via1s. The movable nets go to the router as ordinary wire, so it
       re-accesses their pins, and only the check after the route finds it. In L1 this happened on 25 of 219 moved
       nets in the first attempt and 36 of 63 in the second (``u_lms/error_q[7]``, ``u_record/hold_data_q[21]``).
       Until this is fixed, no attempt can pass.
     - high
     - Fix each movable net's Metal1 and Via1 elements before the route, so that the router routes from them and
       cannot replace them. The place is the ECO stage's WAYS AND WINDOWS and HELD NETS, ahead of ROUTE THE TOUCHED
       NETS.
     - Held as the net's own special wire, the Via1s shut the router out of 733 pins, so the route goes
       in rounds instead: the start's Via1s are put back where the router landed its own on the same pin, the router
       mends the markers beside them, and a moved net whose Via1 the mending moves again is held at its start (L1,
       third attempt: 27 Via1s put back, 4 nets held again, then no change of Metal1 or Via1; frozen check PASS).
   * - X3
     - The change's own nets get new Via1s outside the ``except`` list. In the second attempt's routed DEF, the router
       replaced Via1s of ``spare_aclk_00_low_2`` (Via1_XY at (611.995, 1948.8) and (619.68, 1949.64) became Via1_YY
       at (612.0, 1948.8) and (619.68, 1949.85)), of ``spare_aclk_03_low_1`` at (847.67, 1981.98) and of
       ``spare_aclk_00_sdfrbpq_1_0_q`` at (626.945, 1942.08) and (613.425, 1944.6). The stage's layer check reads a
       Via1 as Metal2's level, so it passed them. Each replacement changes Metal1's enclosure unless the pin's own
       Metal1 covers it, so it would first show in the frozen Metal1 check.
     - high
     - Compare every touched net's Metal1 and Via1 with the start as well. Allow a new Via1 only on the output pins
       of the nets under ``except``, in the loop of WRITE THE TOUCHED NETS (FLW-1421).
     - The stage compares each net of the change with the session before the route and allows new Metal1 or Via1
       only on the output pin of a net made from a spare. It caught two nets whose driver's Via1 the pruning had
       dropped (``_00854_``, ``_00938_``), and the pruning now keeps a Via1 on a kept pin (L1, third attempt).
   * - X4
     - No antenna check runs on moved wire before sign-off. Moves go down to Metal2: in the second attempt
       ``net3493`` went from 22 to 94 um of Metal2 and ``net3988`` from 16 to 86 um. A move may add 100 um, and a
       gate-side piece of about 180 um of Metal2 into a size-1 input fails (Y4). The router's cure in metal is not
       reported, so such a failure first shows in the strict deck on the GDS, where no diode can be added.
     - medium
     - Check antennas on the written nets in the session, and stop on a violation.
     - FLW-1461 (L1, third attempt: 0 of 67 written nets), and the strict deck on the GDS in the project checks
   * - X5
     - The parser of the router's report drops the backslashes from net names, while the routed set keeps them. In
       the second attempt, ``u_record/mem_record_q[49]``, a net that had moved, was listed as a held blocker. A
       violation between such a net and a held net is not counted in FLW-1428.
     - low
     - Compare names in one form.
     - Names are compared without escapes (attempt 2 read 12 violations of routed nets, not 11), and FLW-1413 on
       the spliced DEF counts every violation
   * - X6
     - "May not get shorter" has no tolerance. In the second attempt ``_02956_`` went from 3.30 to 3.29 um and
       stopped the route, though 0.01 um is worth far less than 0.001 ns.
     - low
     - Bound the shortening by the net's hold slack less the floor, taken over its loss per micron.
     - A net kept unheld already pays the detour's hold loss, so that bound is never below the 100 um detour. The
       stage instead allows 0.5 um, which a landed pin access varies by, and the held list gives each such net's loss
       over it (1.4 ps at most); the moved nets' timing check covers the rest (L1, third attempt).
   * - U1
     - The stage reported every window net as touched, while the frozen check counts only nets that changed. The plan
       check required ``nets_rerouted`` to be exactly 43, so any net moved aside failed it.
     - high
     - A movable net that the route leaves as it was gets its start's wire back and is not written. The change's
       nets and the moved nets are printed apart. The goal is 43 to 1,015, and ``scripts/eco_count.py`` holds
       ``nets_rerouted`` to the number written.
     - the rehearsal (3 = 3, with its self-test), and release 1.3.1's sign-off: ``eco_count`` PASS, 43 + 24 =
       ``nets_rerouted`` 67 (L1)
   * - U2
     - A moved wire packed beside a held thin path adds coupling. A moved net that comes back shorter loses hold
       delay. The detour had no bound.
     - medium
     - Free tracks are kept beside held thin-path wire, at spacing from all start wire. A thin-hold net may not get
       shorter, and the drawn length change is bounded to 100 um. Paths with several movable nets are X1.
     - FLW-1453 (it caught ``_02956_``, X6), the moved nets' timing check and the timing table of L1 (no listed net
       below zero after the change)
   * - U3
     - Nothing stopped a clock net or a thin-path net from entering the movable set.
     - high
     - The stage refuses special nets, nets of USE CLOCK, POWER or GROUND, nets into a liberty clock pin, nets into
       a block's pin and the 143 nets of the held list.
     - ``eco131-ways`` (FLW-1443), the route's check of the ceiling (FLW-1444), ``eco131-held`` equal to the
       committed list (L1)
   * - U4
     - Repairs by the router, as in earlier releases, moved 292 to 496 start nets, more than any ceiling from a
       143-track channel allows. A second way needs its own window.
     - medium
     - Each way has its own window, ceiling and blockages in the ways file, written in the plan before its run: east
       and east-round 328, west 972. At most three attempts are made.
     - L1 (219, 63 and 24 nets moved, within the ceilings; east-clear 301 added before its run)
   * - U5
     - CI's ``eco131-proof`` step needs release 1.3's routed top, so a CI run from a clean clone would build a full
       layout.
     - medium
     - The proof runs in ``make signoff`` ahead of the route, and the route waits for it.
     - the proof in K1 (EQUIVALENT), a dry run of ``make signoff`` from a clean clone, and CI from a clean clone in
       11 min 17 s with its lanes side by side (L1)
   * - U6
     - The stage's layer check reads a Via1 as Metal2's level, so a changed Via1 showed only at sign-off.
     - high
     - The Metal1 and Via1 of moved nets are compared with the start, and FLW-1453 caught 25 and 36 of them in L1.
       The change's own nets are compared as well (X3).
     - L1, third attempt: no Metal1 or Via1 change; frozen check PASS with Metal1's 16 excepted nets
   * - U7
     - A GDS carries its write time, so its md5 differs from build to build.
     - low
     - DEFs are compared by md5 and GDS files layer by layer by an XOR.
     - R7 (release 1.3's DEFs byte-equal), ``selftest-eco131-masks``
   * - U8
     - A moved net into a partition pin has no antenna figures behind the pin at the top.
     - medium
     - Nets into the pin of any block, partition or record memory, are held.
     - ``eco131-ways`` (188 and 411 such nets)
   * - J1
     - The rule of the route that every other net is held was the project's own, not a requirement of a metal-only
       change.
     - medium
     - Start nets may move aside under *Plan of the route*.
     - L1: the third attempt closed with 24 nets moved aside
   * - J2
     - No complete release run has been made since R6. R7 was split into two parts and stopped.
     - medium
     - R8, one clean clone and one run
     - R8, in lanes from a clean clone of 1d2e9f3, ended in 2 h 51 min with every hand-off; release 1.1's strict
       antenna check was stopped by mistake and passed run again alone (R8b to R8)
   * - J3
     - The channel carries the top's thinnest paths, so a move there can take the top below zero, with no cell to
       mend it.
     - high
     - The held list, the floor of 0.05 ns, the thin-hold bound and the free tracks guard each net alone. A path with
       several movable nets is guarded by the moved nets' timing check after the route (X1).
     - L1: top setup +0.040 to +0.045 ns and hold +0.066 ns before and after, sign-off +0.052 / +0.063 ns
   * - J4
     - While release 1.3.1 is open, ``make handoff`` failed at its route.
     - medium
     - ``make handoff`` delivers ``HANDOFF_RELEASE``, the delivered release, and ``make handoff-1.3`` and
       ``handoff-1.3.1`` the releases before it.
     - dry runs from a clean clone, and ``make handoff`` of release 1.3.1 in the development build (L1)
   * - J5
     - A dry run from a clean clone failed at the stamps of ``grade-sources``.
     - low
     - A stamp whose content would change reads as ``changed-NAME`` under ``make -n``, so the dry run writes nothing.
     - dry runs of ``make signoff`` and every hand-off from a clean clone (exit 0)
   * - J6
     - Every release in one line makes a release run of about six and a half hours on 15 cores, while the machine
       stays mostly idle, so no run ends inside a working session (R8c: 3 h 36 min reached release 1.3's placement).
     - high
     - ``make signoff`` runs releases 1.0 to 1.2, the grade, and release 1.3 with 1.3.1 as three lanes side by side
       in their own build folders, after making what the others take from release 1.0's folder; a whole sign-off
       run of a level takes a lock, so one runs at a time.
     - R8 (sign-off in lanes 2 h 45 min, lanes ended 11:02, 11:29 and 12:39 from a 09:54 start); R9 with both ECOs
       of the reset mend (2 h 24 min, lanes ended 17:21, 18:08 and 18:17 from a 15:53 start)
   * - J7
     - Sign-off 1.6d names copies of libraries inside its run folder, and the hold analysis of an ECO'd top, which
       reads that run under the release top's name, mapped them to a folder that does not exist: it stopped in R8c
       for releases 1.1 and 1.2.
     - medium
     - A path inside the sign-off run folder is mapped by that folder first (aac232f).
     - both analyses run again on R8c's layouts: PASS, every endpoint equal to sign-off's; R8d stopped before them

Release 1.3.2
=============

Release 1.3.2 mends the rows below, which hold for releases 1.0 to 1.3.1 and for the 150 MHz grade before its ECO,
against the rule under *Esraj-EPD specification*, Resets. A bench without delays cannot show them at the ports alone,
since every flop there sees an asynchronous change at once, and sign-off's crossing check does not judge
reset-domain crossings. Every reset net of the top's RTL was traced to the flops that it clears and to the domains
that read those flops. The pattern samples, the output stage, the partitions and the frame counter take the vclk
reset's first copy and are read only by vclk logic that is in reset with them, and the aclk reset's first copy
reaches only the AXI port's own flops. Rows W1 to W3 are covered by ``reset_edges`` with the reset edge checks
(*Testbench*, Reset edges), which fails on release 1.3.1's RTL and on the grade's before the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - rst_mclk_n falls within the spread of path delays before a vclk edge with a capture at the FIFO head. The read
       side's reset clears rd_valid and switches the head word in mid-cycle, so the LMS engine's take, tag, error and
       the record's address take bits of two words, and an unrelated set is stepped by an error that the TMU never
       returned. A CAP_DROPS read meeting the assertion returns a mix.
     - high
     - Each side of the FIFO takes the other side's reset from its synchronizer's second copy, and the read side the
       vclk logic's second reset.
     - ``reset_edges`` (mclk reset at five points of frame cycle 5)
   * - W2
     - rst_vclk_n falls shortly before an aclk edge with a TAP_CMD or REC_LO operation outstanding, or at a register
       write's handshake. vclk_in_reset and the readies split at that edge: no write response, a second one, or a
       register with some bits old and some new.
     - high
     - vclk_in_reset and the AXI ready flops take the vclk logic's second reset.
     - ``reset_edges`` (vclk reset at five points of an aclk cycle, four kinds of transfer)
   * - W3
     - RULE_FLAGS, read on aclk, was cleared by the vclk reset's first copy, so a RULE_FLAGS read meeting the assertion
       returns a mix of the flags and 0.
     - medium
     - RULE_FLAGS takes the vclk logic's second reset.
     - ``reset_edges`` (RULE_FLAGS watched while a flag is set)

