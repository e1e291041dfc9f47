## Spare cells

Both levels carry spare cells for a later metal-only change: 48 clusters at the top and four in each partition, each
a compact block of small gates, one scan flop and tie cells. `spares/esraj_epd.spares` and `spares/epd_quad.spares`
list every spare (instance, cell, cluster, location, orientation and clock leaf) from the routed layouts. Every spare
input is tied to a tie cell of its own cluster, gate outputs are open, and the spare flops are on the scan chains and
on leaves of their own clock tree. Signals route on Metal2 to Metal5, so a change may touch Via1 to Metal5 and keeps
everything below Via1 and the power grid on TopVia1 to TopMetal2.

A change frees a spare input by removing its Via1 and the branch of the tie net that served it, and must route only
the nets that it touches, with every other net held, because the router moves neighbouring wires otherwise. The
block's own rehearsal of such a change passed sign-off's frozen check of base layers, ports, pins, pin order and
outline on both levels.

