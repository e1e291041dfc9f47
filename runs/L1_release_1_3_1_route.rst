===============================================
L1: release 1.3.1's route with nets moved aside
===============================================

The route of release 1.3.1 may move start signal nets aside inside a way's window (*Esraj-EPD specification*,
Release 1.3.1, Plan of the route). Three attempts were run on release 1.3's routed top with
``make RELEASE=1.3 eco131-route ECO131_WAY=...`` (6 threads); the third closed.

Before the first attempt, the held list was made from release 1.3's extracted top (``make RELEASE=1.3 eco131-held``:
2,419 window nets, 143 held, 45 that may not get shorter, equal to the committed list), and the count was shown on the
rehearsal with one net forced aside (``make RELEASE=1.3 metal-change-aside``)::

    [INFO FLW-1452] The change's 2 nets and 1 nets moved aside are written, 3 in all; 173 movable nets were left as they were.
    eco_count: PASS: 2 nets of the change and 1 moved aside, 3 in all; nets_rerouted 3
    SELFTEST eco-count: PASS: the check failed the bad input with exit 1

Once the rules held nets with wire beyond the window, the rehearsal's window counted 60 movable nets, not 174, and the
stage refused its ways file (FLW-1444) until its ceiling was set to 60. With the third attempt's stage the rehearsal's
route gives::

    [INFO FLW-1449] _03258_ must move aside: 2 Metal1 and Via1 elements kept.
    [INFO FLW-1428] The route leaves 0 violations of touched nets, after 1 rounds, 0 moved nets held again.
    [INFO FLW-1452] The change's 2 nets and 1 nets moved aside are written, 3 in all; 59 movable nets were left as they were.

Attempts
========

.. list-table::
   :header-rows: 1

   * - attempt
     - way and window
     - movable
     - moved
     - violations of routed nets
     - faults of moved nets
     - reason for the next
   * - 1
     - east (rules as first written)
     - 737
     - 219
     - 32
     - 47: 25 Metal1 or Via1 changed, 22 changed outside the window
     - violations at the memory's pin row on moved nets into the memory, free tracks against start wire, the leg
       over the memory's south edge on Metal5 shorting a moved net at (2003.2, 1876.0)
   * - 2
     - east-round (memory nets held, only nets wholly inside the window, free tracks at spacing, Metal5 blocked
       over the memory)
     - 328
     - 63
     - 11 (12 with the names read in one form)
     - 37: 36 Metal1 or Via1 changed, 1 shorter on a thin-hold path by 0.01 um
     - every violation in the pocket of cluster vclk_01, (2017.3, 1848.3) to (2031.0, 1865.8), between nets moved
       there and the leg; the router re-lands the Via1s of the nets that it moves
   * - 3
     - east-clear (east-round less that pocket, whose nets stay held), Via1s put back in rounds
     - 301
     - 24
     - 0
     - 0
     - closed

Between the second and third attempts the stage was changed for review rows X1 to X6 (*Design review*, Review of
the route of release 1.3.1). Two ways of keeping Via1s were tried on the second attempt's way first. Held as special
wire of the net itself, the Via1s shut the router out of 733 pins (DRT-0073: "Fixed metal ... shut them in"), so the
route stopped before routing. Put back after the route, they took every Metal1 and Via1 change of the second
attempt's 63 moved nets away (59 Via1s on 40 nets) and left its 12 violations as they were, since that route was the
same. It also showed two nets of the change, ``_00854_`` and ``_00938_``, whose driver's Via1 the pruning had dropped,
and the pruning now keeps a Via1 on a kept pin.

The third attempt's route (``build/release-1.3/flow/esraj_epd_eco131/route/route.log``)::

    [INFO FLW-1443] Way east-clear: 881 nets with wire in the window, of which 12 of the change, 25 clock or supply, 188 into a partition or memory, 11 on thin paths and 344 with wire beyond it; ceiling 301.
    [INFO FLW-1450] Way east-clear: 301 nets may move aside, 167 free tracks kept beside held thin-path wire.
    [INFO FLW-1462] Round 1: the router leaves 0 violations of routed nets.
    [INFO FLW-1460] Round 1: 27 Via1s put back, then 0 markers left after mending.
    [INFO FLW-1463] Round 1: 4 moved nets whose Via1s the mending changed go back to their start and are held: _04485_ _04684_ u_lms\/error_q\[1\] u_record\/hold_data_q\[8\].
    [INFO FLW-1462] Round 2: the router leaves 0 violations of routed nets.
    [INFO FLW-1460] Round 2: 0 Via1s put back, then 0 markers left after mending.
    [INFO FLW-1428] The route leaves 0 violations of touched nets, after 2 rounds, 4 moved nets held again.
    [INFO FLW-1452] The change's 43 nets and 24 nets moved aside are written, 67 in all; 273 movable nets were left as they were.
    [INFO FLW-1461] Antennas of the 67 written nets: 0 break the rules.
    [INFO FLW-1414] .../esraj_epd_patched.def.tmp has 0 wiring faults and 0 violations, the start 0 and 0.
    eco_moved_timing: PASS: 24 moved nets keep every slack at or above 0.05 ns in 4 views
    SELFTEST eco-moved-timing: PASS: the check failed the bad input with exit 1
    eco_nets: the route's 67 touched nets are the plan's

The 24 moved nets changed their drawn length by -0.84 to +33.60 um, well inside the 100 um detour. Their worst
slack with that change as a load, all at once (``route/moved_timing.txt``), fell by 0.065 ns at most (``net2126``,
setup +0.873 to +0.808 ns) and stayed at or above +0.113 ns for hold.

Timing of the change
====================

``make RELEASE=1.3 eco131-timing`` times release 1.3 and release 1.3.1 with the same constraints at both corners and
in both modes, port budgets counted from the tree, and lists every net of the change, every moved net and every held
thin-path net, and the ten worst endpoints of each view (generated, ``runs/L1_release_1_3_1_timing.rst``). Worst
slack over the four views, in ns:

.. list-table::
   :header-rows: 1

   * - nets
     - setup before
     - setup after
     - hold before
     - hold after
     - largest loss
   * - the change's 43 (touched)
     - +1.506 (``net3440``)
     - +1.467 (``net3440``)
     - +0.171
     - +0.192
     - hold 0.068 ns (``_00828_``); the spare flop's output, unused before, now drives the chain
   * - the 24 moved
     - +0.572 (``_04486_``)
     - +0.571
     - +0.113 (``_02956_``)
     - +0.111
     - setup 0.091 ns (``net2126``)
   * - the 143 held
     - +0.040 (``_04587_``, the history path)
     - +0.045
     - +0.104 (``net5335``)
     - +0.103
     - setup 0.060 ns (``_02260_``), hold 0.081 ns (``_06836_``)

The top's worst setup endpoint is ``u_record/hold_data_q[49]`` before and after (+0.040 and +0.045 ns, slow,
functional), and its worst hold ``u_lms/word0_q[5]``'s scan input (+0.066 ns both, fast, functional). No listed net
has a negative slack after the change. These sessions use the project's constraints and the partition's timing
views; sign-off's own timing follows.
