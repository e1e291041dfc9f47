# Esraj-EPD

Esraj-EPD is the 16-channel edge-timing predistortion block of a tester pin-electronics ASIC. It corrects the drive-edge
delay code of every pin with a linear filter over the pin's last four pulse widths, its level and a bias, chosen by the
vector's timing set, and an LMS engine adapts the filter taps from the edge errors that the time measurement unit
returns. It is built in IHP SG13G2 for vclk = 133.33 MHz as four hardened partitions (`epd_quad`, four lanes and four
256x32 two-port tap memories each) under a top (`esraj_epd`) with the pattern and output stages, the capture FIFO, the
LMS engine, the AXI4-Lite registers and a 256x64 record memory.

The RTL of release 1.0 is frozen at 4cde0a0 and stays in `rtl/` as released. Release 1.1 adds the capture error limit
(`ERR_LIMIT` at 0x003C) as a functional ECO on the routed top of release 1.0, and release 1.2 changes the LMS update
(dither words of its own for every tap and capture, a dead band of one code, and an error clamped to the limit
instead of skipped) as a second ECO on the routed top of release 1.1. Both changes are patches in `eco/`.

![Release 1.2's ECO'd top](doc/images/esraj_epd_eco12.png)

The picture shows release 1.2's ECO'd top, drawn by `make image-eco12` on the layout of run R4: new cells in red, new
nets in orange and the start's nets that the router moved in blue, over release 1.1's cells and blocks.

## Targets and results

Figures are from run M11 unless the run column says otherwise. They are those of release 1.0, and the ECO'd tops'
figures stand beside them in records E1 (release 1.1) and E2/R4 (release 1.2).

| target | limit | measured | run |
|---|---|---|---|
| partition die area | at most 1,221,000 um2 | 730.56 x 1,670.76 um, 1,220,591 um2 | M11 |
| top die area | at most 6,617,000 um2 | 3,247.68 x 2,037.42 um, 6,616,890 um2 | M11 |
| top aspect, width over height | 1.58 to 1.62 | 1.594 | M11 |
| vclk setup slack, slow corner, both modes | >= 0 | +0.673 ns partition, +0.326 ns top | M11 |
| hold slack, every corner, both modes | >= 0 | +0.059 ns partition, +0.070 ns top | M11 |
| flat timing across the hierarchy | >= 0 | setup +0.210 ns, hold +0.055 ns | M11 layouts, `make flat-timing`, record F1 |
| clock skew per domain, flat | 0.6 ns | vclk 0.413 ns, sclk in shift 0.413 ns | M11, `make clock-report` |
| partition clock offset from the top | 0.1 ns | -0.014 to +0.047 ns | M11, `make clock-report` |
| aclk_out offset from the AXI registers | 0.3 ns | +0.172 ns | M11, `make clock-report` |
| vclk insertion delay | 5.1 ns | 2.95 ns | M11 |
| hold buffers per level | under 10% of cell area | 3.36% partition, 5.63% top | M11 layouts, `make hold-buffers`, record F1 |
| static IR drop | 1.0% partition, 2.0% top | 0.06% partition, 0.52% top | M11 |
| power, workload, typical corner | | 31.0 mW partition, 148.0 mW top | M11 |
| throughput | 8,000 edges per 1,000 vclk cycles | 8,008 | bench workload |
| LMS rate | at most 6 vclk cycles per record | 6 | bench workload |
| latency, equal on all pins | at most 12 vclk cycles | 10 | bench workload |
| coverage, lines and branches | 90% | 100% and 100% partition, 99.9% and 99.7% top | M11 |
| mutants caught, all and control | 85% and 70% | 93% and 95% partition, 90% and 95% top | M11 |
| lane clocks and tap memory enables, every bench run | as specified | no violation, workload counts as predicted | M11, `make power-bench` |
| DRC with the kit's extra rules, LVS | no violation | clean at both levels | M11 |
| antennas, strict deck across partition edges | no marker | none at either level | M11, `make antenna-strict` |
| top's timing models against the routed top, port arcs | 10 ps | 7.8 ps slow, 3.6 ps fast | M11, `make liberty-check` |
| partition utilization at first placement | 52% planned | 53.6% | CI run of dfc964d, `make check-floorplan-quad` |
| partition size | 17,000 cells planned | 11,014 cells (HISTORY_DEPTH 4) | S1, M11 |
| top size | 10,000 cells planned | 8,559 cells | M11 |

## Releases

| tag | commit of the release run | `epd_quad` | `esraj_epd` | ECO'd top | record |
|---|---|---|---|---|---|
| v1.0 | 55b636f | SIGNOFF PASS | SIGNOFF PASS | no ECO | R1 |
| v1.1 | 923559c | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL on rerouted nets alone (listed), not signed off | E1, R2 and R3 |
| v1.2 | 8c6788c | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | E2 and R4 |

Each release run is `make signoff SIGNOFF_ARGS=--release` and `make handoff` from a clean checkout of the commit in
the table. The ECO'd top of release 1.1 passes every other check of its sign-off configuration and every project
check, but it reroutes 1,257 nets where the goal set from the patch allows 1,200, so it is not signed off. In the row
of release 1.2 the ECO'd top is release 1.2's, and release 1.1's ECO'd top is rebuilt equal to R3's with its one listed
miss.

## Open

Listed in `signoff/pending`:

* The ECO'd top's rerouted nets, 1,257 against the goal of 1,200 set from the patch (record E1).
* Release 1.0's bench on release 1.1: the two probes of 0x003C as an unmapped address in `rules_fifo`, which now
  reach `ERR_LIMIT` (`make eco-bench-1.0`).
* Release 1.0's and 1.1's benches on release 1.2 (`make eco12-bench-1.0 eco12-bench-1.1`): every run that checks taps
  after an update fails, since release 1.2 updates them differently, nine of twelve for release 1.0's bench and ten
  for release 1.1's, at RTL and gate level. Each row gives its reason.

Not checked, or weak:

* With widths drawn as the workload draws them, release 1.2's loop does not settle to a bound: it wanders by up to 63
  codes and never comes to rest. With every width at 255 it meets the bound of one code with and without TMU noise,
  and no limit freezes it (*Esraj-EPD specification*, Step range, record E2/R4). Three further rules were tried in
  the model and did not meet it either. Releases 1.0 and 1.1 keep their faults: the loop swings to the full error
  range under noise, and release 1.1's limit can freeze it.
* Review cases L5 to L8 of release 1.1 run on release 1.2's bench and RTL only (*Design review*).
* The thinnest margin of release 1.2 is flat setup, +0.020 ns on the LMS engine's paths into the cones that the ECO
  kept (sign-off reads +0.075 ns), and its flat vclk skew is 0.497 ns at the slow corner (record E2/R4).
* Metal and active density are left out of sign-off, because fill is left to the chip that integrates the block
  (*Esraj-EPD integration notes*).
* Sign-off's mutant count on the top is 27 of 30 on an idle machine and can be 26 of 30 on a slower or busier one,
  which still meets the floor of 85% but with nothing to spare (record R3, `tb/README.rst`).
* The thinnest margin is flat hold at the fast corner, +0.055 ns on `scan_out[7]` in shift and +0.056 ns on
  `edge_code[76]` in functional mode on release 1.0 (+0.052 and +0.053 ns on release 1.1), where sign-off reads
  +0.167 ns and +0.115 ns. Both gaps are how the two timers apply the reference register to an output's hold,
  its late arrival less the shared clock path against its early arrival (records F1 and F2). On `scan_out[7]` the
  reference's two arrivals lie 0.132 ns apart and share only three cells of the sclk tree with the launching register,
  so the gap is 0.112 ns, and we take the flat figure as the one that holds. The output margin is thin because the
  `edge_*` registers are clocked 0.04 to 0.08 ns before the mean arrival.
* The flat vclk skew (0.413 ns) and the top's VSS drop (0.52%) come from the top's layout beside the record memory.
  Their fixes are recorded for the next full layout, and release 1.0's flow is unchanged (record A1).
* The flow's hold margins in the routed repairs (0.05 ns partition, 0.06 ns top) and the tap memories' extra hold
  margin are kept, the first two for the fast corner's lighter capacitance, which the repairs do not read.
* The input pin buffers enter after the tree stage's hold repair, so some hold padding on the pattern inputs may now
  be more than needed (record H2).
* The setup arcs of the upper AXI read address bits in the slow model are 6 to 8 ps pessimistic against the routed
  top, for a reason not found (record V1).
* The equivalence proof of the ECO'd top compares the partitions as boxes without their scan inputs (record E1).
* When two versions of a tap set give an edge's clamped code with different clamp flags, the bench leaves the record's
  flag open until a read settles it, and turns the sign of an automatic capture's error that would make the skip
  depend on it (*Testbench*, How it checks). A skip that depends on the flag is therefore never checked while the flag
  is open, and a record that is never read keeps it open. The patched bench of release 1.1 also leaves such a record
  unknown and sends no capture for it.

## Using the repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3.11
with pytest, KLayout and a Python with its module (`$PYTHON_EXE`) for the strict antenna check, the Z3 solver for the
ECO's patch, and the machine's `signoff` command, which is the project's sign-off. The synthesis tool, the router, the
simulator and the equivalence checker are named only in `tools/`, and `tools/README.rst` gives their versions and
which step each runs.

The test command, which CI runs, is:

    make ci

It ends with a line that counts the steps passed and failed. Record R3 lists the steps, and record E2/R4 the two
that release 1.2 adds.

`make signoff` rebuilds both levels of release 1.0 from a clean checkout to GDS, runs the sign-off command on each and
the project's own checks on the final netlists, parasitics and GDS files. It then builds release 1.1 with `make
final-eco`, signs off the ECO'd top, checks that the list of removed cells in its configuration is the stage's own
(`make eco-frozen-check`), runs release 1.0's bench on release 1.1 (`make eco-bench-1.0`) and the project's checks on
the ECO'd top (`make checks-eco`). Release 1.2 follows in the same way on release 1.1's ECO'd top (`make final-eco12`,
its sign-off, `make eco12-frozen-check`, release 1.0's and 1.1's benches on it with `make eco12-bench-1.0
eco12-bench-1.1`, and `make checks-eco12`). With the release bars (`SIGNOFF_ARGS=--release`, which leaves the kit's
extra DRC rules out above 10,000 cells) it took 36 minutes on 15 cores (run R4). `SIGNOFF_ARGS=--record` also
renews `runs/signoff.csv`.

`make handoff` writes the views that chip integration receives into `build/handoff/`, from release 1.2's layouts
(`make handoff-1.1` and `make handoff-1.0` write the earlier releases' into `build/handoff-1.1/` and
`build/handoff-1.0/`): the merged GDS, the top's LEF and its Liberty
models at the slow, typical and fast corners, the final netlists, parasitics and constraints by mode of both levels,
and a README of them. The views are checked against each other and against the kit, and name no tool.

Every check depends on the files it reads, so make first brings a stale netlist, DEF, SPEF or GDS up to date, and
for the final views that can mean running the back end. Other targets:

| target | does |
|---|---|
| `synth-quad synth-top place-quad place-top` | build the levels |
| `report-quad report-top`, `image-quad image-top` | print placed timing, draw the levels |
| `checks`, `antenna-strict`, `selftest` | run the project's own checks (`scripts/checks.mk`), and each of them on a planted fault |
| `power-bench` | the bench with the checks of the lane clocks and tap memory enables |
| `liberty-check` | the top's models at the slow and fast corners against the routed top on every port arc, also run by `make signoff` |
| `hold-analysis` | the hold of each exposure that the specification names, before and after repair (records H1, H2) |
| `correlation` | the flow's final timing beside sign-off's, path by path, for the build in `CORRELATION_BUILD` (record C1) |
| `prove-report-pin` | tries to prove the record pin register without its reset equal to the design (`tb/`) |
| `eco-sources`, `final-eco`, `image-eco` | apply the patches of release 1.1, build its ECO'd top, draw it |
| `eco12-sources`, `final-eco12`, `image-eco12` | the same for release 1.2, on release 1.1's ECO'd top |
| `checks-eco`, `selftest-eco`, `checks-eco12`, `selftest-eco12` | the checks of each ECO'd top, and their planted faults |
| `eco-frozen`, `eco12-frozen`, `eco-goals`, `eco12-goals` | write the list of removed cells for each ECO's sign-off configuration, print a patch's a-priori size |

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, port budgets, design review, integration notes |
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `eco/` | the patches of releases 1.1 and 1.2 to `rtl/` and `tb/`, and their model cases |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hook scripts by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and the design descriptions it reads |
| `runs/` | table of runs and their records |
| `tools/` | everything that names a particular tool |
