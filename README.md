# Esraj-EPD

Esraj-EPD is the 16-channel edge-timing predistortion block of a tester pin-electronics ASIC. A linear filter over each
pin's last four pulse widths, its level and a bias, chosen by the vector's timing set, corrects the pin's drive-edge
delay code, and an LMS engine adapts the taps from the edge errors that the time measurement unit returns. The block
is built in IHP SG13G2 for vclk = 133.33 MHz as four hardened partitions (`epd_quad`, four lanes and four 256x32
two-port tap memories each) under a top (`esraj_epd`) with the pattern and output stages, the capture FIFO, the LMS
engine, the AXI4-Lite registers and a 256x64 record memory.

Release 1.0's RTL is frozen at 4cde0a0 in `rtl/`. Releases 1.1 (the capture error limit) and 1.2 (the new LMS update)
are functional ECOs on the routed top before them, kept as patches in `eco/`. Release 1.3 is release 1.2's function
laid out anew at both levels in release 1.0's outline and pin order, with spare cells for metal-only changes. Release
1.3.1 adds `ERR_LIMIT.wide_band`, a dead band of two codes, and the ID 0x45504402, as a metal-only change on release
1.3's routed top: 15 spare gates and two spare flops rewired, 24 start nets moved aside in one channel, and Via1 to
Metal5 remade. Release 1.3.2, the delivered release (`make handoff`), is release 1.3.1 with the reset mend: the
capture FIFO, RULE_FLAGS and the register block's view of the vclk reset take the copies of the resets whose
assertion is synchronized, as a functional ECO on release 1.3.1's routed top (two flops and 42 other cells added, 10
buffers removed). The 150 MHz grade is release 1.2's function laid out anew for 150 MHz, with the same mend as an
ECO on its routed top (*Esraj-EPD specification*, Release 1.3, Spare cells, Release 1.3.1, Release 1.3.2 and Speed
grade 150).

![Release 1.3's top](doc/images/esraj_epd_13.png)

Release 1.3's top (`make RELEASE=1.3 image-spares`, run B5): its 48 spare clusters in red and their nets in orange.

![Release 1.3.2's ECO](doc/images/esraj_epd_eco132.png)

Release 1.3.2's top (`make RELEASE=1.3 image-eco132`, record U1): the ECO's new cells in red, its new nets in orange
and release 1.3.1's nets that its route moved in blue, over release 1.3.1's cells and blocks.

## Targets and results

Release 1.3.2 is the delivered release (record U1, `make handoff`); it is release 1.3.1's layout (record L1, run R8,
`make handoff-1.3.1`), itself release 1.3's (runs B5 and R6) changed in metal, with the ECO of the reset mend, and
its figures below are release 1.3's but where the column says otherwise. The grade is `make handoff-150`, its ECO of
the reset mend (record U1) on the grade's layout (run P6, rebuilt by R5, R6 and R8). Release 1.2's figures are in
record E2/R4, and release 1.3.1's, which equal release 1.3.2's but in the rows that U1 gives, in record L1.

| target | limit | release 1.3, 7.5 ns | grade 150 with the mend, 6.6665 ns | release 1.3.2 |
|---|---|---|---|---|
| partition die | 1,221,000 um2 | 730.56 x 1,670.76 um, 1,220,591 um2 | the same | release 1.3's |
| top die, aspect | 6,617,000 um2, 1.58 to 1.62 | 3,247.68 x 2,037.42 um, 6,616,890 um2, 1.594 | the same | the same |
| setup, slow, partition / top | >= 0 | +0.678 / +0.047 ns | +0.261 / +0.044 ns | +0.678 / +0.052 ns |
| hold, every corner, partition / top | >= 0 | +0.028 / +0.063 ns | +0.058 / +0.087 ns | +0.028 / +0.063 ns |
| flat setup / hold | >= 0 | +0.052 / +0.024 ns | +0.048 / +0.089 ns | +0.057 / +0.026 ns |
| flat skew, vclk / sclk | 0.6 ns | 0.537 / 0.537 ns | 0.404 / 0.445 ns | 0.542 / 0.542 ns |
| partition clock offset | 0.1 ns | -0.015 to +0.052 ns | -0.067 to +0.018 ns | -0.016 to +0.050 ns |
| aclk_out offset | 0.3 ns | +0.140 ns | +0.146 ns | +0.139 ns |
| vclk insertion | 5.1 ns | 3.38 ns | 2.99 ns | 3.38 ns |
| hold buffers, partition / top | under 10% of cell area | 3.44 / 6.22% | 3.27 / 6.57% | 3.44 / 6.21% |
| static IR drop, worse rail, partition / top | 1.0 / 2.0% | 0.049 / 0.33% | 0.098 / 0.12% | 0.049 / 0.34% |
| workload power, typical, partition / top | | 31.3 / 151.5 mW | 35.5 / 168.6 mW | 31.3 / 151.6 mW |
| edges per 1,000 vclk cycles | 8,000 | 8,008 | 8,000 | 8,008 |
| cycles per LMS record, latency | 6, at most 12 and equal on all pins | 6, 10 | 6, 10 | 6, 10 |
| coverage, lines / branches | 90% | 100% partition, 99.9 / 99.7% top | 100% partition, 99.9 / 99.7% top | 100% partition, 99.9 / 99.7% top |
| mutants caught, all / control | 85 / 70% | 93 / 95% partition, 90 / 95% top | 93 / 95% partition, 87 / 95% top | 93 / 95% partition, 87 / 95% top |
| DRC with the kit's extra rules, LVS | clean | clean | clean | clean |
| strict antennas across partition edges | none | none | none | none |
| timing models, port arcs, slow / fast | 10 ps | 6.8 / 3.8 ps | 7.4 / 3.7 ps | 6.7 / 3.9 ps |
| partition utilization, first placement | 52% planned | 53.8% (51.99% at synthesis with spares) | 53.8% | release 1.3's |
| spare cells, partition / top | | 4 clusters, 92 cells / 48 clusters, 720 cells | none | 17 of the top's used, in 7 clusters, as in release 1.3.1 |
| ECO of the reset mend: cells added / removed, nets rerouted | as its goals | | 12 / 3, 34 (goals 17 / 4, 74) | 44 / 10, 87 (goals 44 / 15, 92) |

## Releases

| tag | commit | `epd_quad` | `esraj_epd` | ECO'd top | grade levels | release 1.3 levels | record |
|---|---|---|---|---|---|---|---|
| v1.0 | 55b636f | SIGNOFF PASS | SIGNOFF PASS | no ECO | | | R1 |
| v1.1 | 923559c | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL, rerouted nets only | | | E1, R2, R3 |
| v1.2 | 8c6788c | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | | | E2, R4 |
| v1.2-150 | 6e46e85 | SIGNOFF PASS | SIGNOFF PASS | release 1.2's: SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | | P1 to P6, R5 |
| v1.3 | b11be47 | SIGNOFF PASS | SIGNOFF PASS | release 1.2's: SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | B1 to B5, R6 |
| v1.3.1 | 1d2e9f3 | SIGNOFF PASS | SIGNOFF PASS | release 1.2's: SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS; `esraj_epd_eco131`: SIGNOFF PASS | K1 to K3, R7, L1, R8b to R8 |
| v1.3.2 | 5f5b6e2 | SIGNOFF PASS | SIGNOFF PASS | release 1.2's: SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS; `esraj_epd_eco150`: SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS; `esraj_epd_eco131`: SIGNOFF PASS; `esraj_epd_eco132`: SIGNOFF PASS | U1, R9a, R9 |

Each release run is `make signoff SIGNOFF_ARGS=--release` and the handoffs from a clean checkout of the commit shown.
The release run of release 1.3.1, R8, ran in three lanes side by side and ended in 2 hours 51 minutes with every
hand-off (record R8b to R8). The release run of release 1.3.2, R9, holds the grade's ECO too and ended in 2 hours 30
minutes with every hand-off (record U1).
Release 1.1's ECO'd top reroutes 1,257 nets against a goal of 1,200, and every later run rebuilds it with that one
listed miss (`signoff/pending`). The run records and their table are in `runs/`.

## Open

* Release 1.3.2's `cells_added` goal is its route's figure, because the patch's estimate of repair was short (U1).
  The self-tests of the hold checks and of the crossing paths have nothing to plant in release 1.3.2's ECO or the
  grade's and were not run for them (U1). Release 1.3.2 reads the ID of release 1.3.1.
* Release 1.3.1's held list and moved-net timing check time ports without tree-following budgets (rerun by hand with
  them: one net fewer held, every moved net still above the floor), and release 1.2's bench stops at its first ID
  read on it (L1).
* A lane fix goes into all four lanes and gets 8 spare gates a lane and spare registers for two of the four (B1 to B5,
  review N6); a change at the full reach and a spare antenna diode were not rehearsed (N13, N14).

* Release 1.1's ECO'd top reroutes more nets than its goal (E1).
* The benches of releases 1.0 and 1.1 fail on later releases in the runs that the changes must fail (E1, E2/R4).
* Release 1.2's loop does not settle to a bound with drawn widths, nor does release 1.3.1's wide band at the allowed
  step range, 53 to 63 codes (*Esraj-EPD specification*, Step range and Release 1.3.1, E2/R4, K1).
* Thinnest margins: release 1.3's flat hold +0.024 ns, top setup +0.047 ns and vclk skew 0.537 ns, release 1.2's flat
  setup +0.020 ns, the grade's north-band paths +0.045 ns, and its top's setup +0.044 ns with the mend (B1 to B5,
  E2/R4, P1 to P6, R5 and U1).
* Flat hold of `scan_out[7]` reads 0.11 ns below sign-off's, and the flat figure is taken (F1, F2).
* The grade's vclk is 6.6665 ns, because the limits' vclk and aclk periods are not in the divider's 1:2 ratio
  (P1 to P6 and R5).
* The workload bench's edge count reads 8,008 or 8,000 by where its window opens, both the full 8 edges per cycle
  (P1 to P6 and R5).
* Metal density and fill are left to the chip (*Esraj-EPD integration notes*).
* The top's mutant count can fall to 26 of 30 on a slower machine (R3).
* Pattern-input hold padding may be more than needed (H2), and slow-model AXI read address arcs are 6 to 8 ps
  pessimistic (V1).
* ECO equivalence takes the partitions as boxes without scan inputs (E1), and the pre-placement proof of release
  1.2's patch covers the netlist before repair (E2/R4).
* The bench leaves a record's clamp flag open while two tap versions disagree on it (*Testbench*, How it checks).

## Using the repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3.11
with pytest, KLayout and a Python with its module in `$PYTHON_EXE`, the Z3 solver, and the machine's `signoff`
command, which is the project's sign-off. The synthesis tool, the router, the simulator and the equivalence checker
are named only in `tools/`, whose README gives their versions and the step that each runs.

The test command, which CI runs, is `make ci`. It ends with a line that counts the steps passed and failed.

The main targets are `make signoff` (every release and the grade to GDS, with sign-off and the project's checks),
`make handoff` (the views for chip integration of the release in `HANDOFF_RELEASE`, release 1.3.2, in
`build/handoff/`), `make handoff-1.3.2` (the same), `make handoff-1.3.1` (release 1.3.1's, with its spare table and
mask list), `make handoff-1.3` (release 1.3's, with its spare tables), `make handoff-1.2`, `make handoff-1.1`,
`make handoff-1.0` and `make handoff-150` (the grade with the reset mend). `HANDOFF_RELEASE=1.3.1` on the command
line makes `make handoff` deliver release 1.3.1. `make RELEASE=1.3 eco131` builds release 1.3.1's top,
`make RELEASE=1.3 eco132` release 1.3.2's and `make GRADE=150 eco150` the grade's with the mend. `RELEASE=1.3` or
`GRADE=150` on a level target builds release 1.3's in `build/release-1.3/` or the grade's in `build/grade-150/`.
*Building and checking* lists the other targets and the folders.
