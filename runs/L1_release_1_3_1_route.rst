===============================================
L1: release 1.3.1's route with nets moved aside
===============================================

The route of release 1.3.1 may now move start signal nets aside inside a way's window (*Esraj-EPD specification*,
Release 1.3.1, Plan of the route). Two of the three attempts that the plan allows were run on release 1.3's routed
top with ``make RELEASE=1.3 eco131-route ECO131_WAY=...`` (6 threads). Neither closed.

Before the first attempt, the held list was made from release 1.3's extracted top (``make RELEASE=1.3 eco131-held``:
2,419 window nets, 143 held, 45 that may not get shorter, equal to the committed list), and the count was shown on the
rehearsal with one net forced aside (``make RELEASE=1.3 metal-change-aside``)::

    [INFO FLW-1452] The change's 2 nets and 1 nets moved aside are written, 3 in all; 173 movable nets were left as they were.
    eco_count: PASS: 2 nets of the change and 1 moved aside, 3 in all; nets_rerouted 3
    SELFTEST eco-count: PASS: the check failed the bad input with exit 1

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
     - 11
     - 37: 36 Metal1 or Via1 changed, 1 shorter on a thin-hold path
     - the router re-accesses the pins of the nets that it moves and so changes their Via1s; not yet addressed

What failed or went unchecked
=============================

* Release 1.3.1's route is still open after two attempts; the third was not run in this session. The main limit now
  is that the router, when it moves a net, re-accesses its pins and changes its Via1 in about half the cases, which
  the rules forbid. No routed top, timing table, sign-off of ``esraj_epd_eco131``, mask list from a GDS, hand-off or
  R8 exists.
* The review of the route plan was started and had not reported when the session ended; its rows are not in the
  design review.
