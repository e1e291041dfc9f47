
## Reset mend

This top is the 150 MHz grade's with release 1.3.2's reset mend: each side of the capture FIFO, RULE_FLAGS, the
register block's view of the vclk reset and its AXI readies take the copy of the other domain's reset whose assertion
is synchronized. It is a functional ECO on the grade's routed top. Two flops are added with their tie cells and clock
leaves, reset pins move to new buffers on the synchronized vclk reset, and the buffers of the first copy that lost all
their loads are removed. Every other cell, the partition, the outline and the pins are the grade's.
