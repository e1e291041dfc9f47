# Esraj-EPD

Esraj-EPD is the 16-channel edge-timing predistortion block of a tester pin-electronics ASIC. It corrects the drive-edge
delay code of every pin with a linear filter over the pin's last four pulse widths, its level and a bias, chosen by the
vector's timing set, and an LMS engine adapts the filter taps from the edge errors that the time measurement unit
returns. It is built in IHP SG13G2 for vclk = 133.33 MHz as four hardened partitions (`epd_quad`, four lanes and four
256x32 two-port tap memories each) under a top (`esraj_epd`) with the pattern and output stages, the capture FIFO, the
LMS engine, the AXI4-Lite registers and a 256x64 record memory.

![Top level after routing (run M11)](doc/images/esraj_epd_routed.png)

The picture is the routed top of run M11, drawn by `make image-final-top` and scaled to 800 pixels. The RTL of
release 1.0 is frozen at 4cde0a0 and stays in `rtl/` as released. Release 1.1 adds the capture error limit
(`ERR_LIMIT`) as a functional ECO on the routed top of release 1.0: its RTL and bench changes are patches in `eco/`,
and `make final-eco` builds the ECO'd top from the routed database of release 1.0.

## Release 1.1

Release 1.1 adds one register, `ERR_LIMIT` at 0x003C, above which a capture is not used by the LMS engine (*Esraj-EPD
specification*, LMS update and Release 1.1; *Esraj-EPD interface*). It was built as an ECO on release 1.0's routed
top, with release 1.0's partition unchanged: 510 cells added, 205 removed, none resized or moved (record E1).

![The ECO on the routed top (run R3): new cells red, new nets orange, rerouted nets of release 1.0 blue](doc/images/esraj_epd_eco_zoom.png)

The picture shows the north band of the ECO'd top (`make image-eco`; `doc/images/esraj_epd_eco.png` shows the whole
top). The figures below come from run R3, `make signoff SIGNOFF_ARGS=--release` and `make handoff` from a clean
checkout of 923559c (record R3). Its layouts of release 1.0 equal R1's, and its ECO'd top equals the layout on
which the run table's figures of the ECO'd top were recorded (run R2).

* Signed off: `epd_quad` and `esraj_epd` of release 1.0, again from RTL to GDS, with `SIGNOFF PASS` at both levels.
* The ECO'd top passes every check of its sign-off configuration but one goal: it reroutes 1,257 nets where the
  goal set from the patch before the run allows 1,200. Three attempts lowered the start's nets that the router moves
  aside, but not the total, and the goal stands in `signoff/pending` (record E1). Its verdict with the release bars is
  therefore not a pass. Every project check passes on the ECO'd top (`make checks-eco`), and `make handoff` delivers
  its views.
* Release 1.0's bench passes on release 1.1 but for its two probes of 0x003C as an unmapped address, which now reach
  `ERR_LIMIT` (`make eco-bench-1.0`, listed in `signoff/pending`). This is the one change in behaviour with the limit
  at 0 that the specification states.
* The limit rule itself has a hazard that the design review found and the model's limit sweep confirms: at the
  allowed steps no limit from 1 to 16 is safe, because a settled loop can leave the limit by its own whole-LSB steps
  and then never adapts again. The specification and the integration notes say so and how to detect a lock-out.

| figure, ECO'd top | limit or goal | release 1.0 (R1) | release 1.1 (R3) |
|---|---|---|---|
| cells added, removed | at most 613, 297 (goals) | | 510, 205 |
| cells resized, moved | 0, 0 (goals) | | 0, 0 |
| nets rerouted | at most 1,200 (goal) | | 1,257 (listed) |
| vclk setup slack, slow corner | >= 0 | +0.326 ns | +0.225 ns |
| hold slack, fast corner | >= 0 | +0.070 ns | +0.071 ns |
| flat setup / hold | >= 0 | +0.210 / +0.055 ns | +0.104 / +0.052 ns |
| vclk skew, flat, slow corner | 0.6 ns | 0.413 ns | 0.428 ns |
| vclk insertion | 5.1 ns | 2.95 ns | 2.97 ns |
| hold buffers, top | under 10% of cell area | 5.63% | 5.59% |
| new registers' paths, aclk to vclk | >= 0 | | setup +4.141 ns, hold +0.499 ns |
| timing models against the block | 10 ps | 7.8 / 3.6 ps | 7.3 / 4.7 ps |
| static IR drop, top | 2.0% | 0.52% | 0.53% |
| power, workload, typical corner | | 148.0 mW | 148.1 mW |
| equivalence of the netlist with the patched RTL | proved | | proved (`make checks-eco`) |
| coverage of the patched RTL, lines and branches | 90% | | 99.85% and 99.67% |
| mutants caught, all and control | 85% and 70% | | 90% and 95% |

## Release 1.0

Release 1.0 is the tag `v1.0`. Its design, constraints, flow and checks are those of commit 55b636f, from a clean
checkout of which run R1 ran `make signoff SIGNOFF_ARGS=--release` and `make handoff` (record R1 in `runs/`). Both
levels gave `SIGNOFF PASS` with the release bars and nothing open, every project check passed, and the views for chip
integration were written and checked. R1's layouts equal M11's. The tagged commit adds to 55b636f only this section,
the record of R1 and the integration notes brought to M11's layouts.

* Signed off: `epd_quad` and `esraj_epd` from RTL to GDS, in functional and shift mode at every corner that sign-off
  judges, and the views that `make handoff` writes (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC by mode).
* Left to the chip: fill to the kit's density rules, the supply at both ends of every TopMetal2 strap, the clocks
  balanced against the block's arrivals, and DRC, antenna and LVS of the merged chip (`doc/integration.rst`).
* Listed as open: the items under Status below.

## Targets and results

Figures are from run M11 unless the run column says otherwise.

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

The flow's timing agrees with sign-off's within 0.04 to 0.10 ns, on the pessimistic side (record C1, runs C2 to C4).
Every input whose nearest load lies over 40 um from its pin drives a buffer beside the pin, so that the top's timing
models meet the routed top within 10 ps (record V1). The partitions' clock pins are balanced against the top's
registers after the tree and again on the routed top's extracted wires, and a clean-up stage after the repair on
extracted wires moves the cells of any spacing fault that the router left and routes their nets again (record M9 to
M11).

## Status

Closed: specification, reference model, frozen RTL of release 1.0, testbench, constraints by mode, both levels routed
to GDS with scan, clock trees and timing views, full sign-off runs from a clean checkout with and without the release
bars, the views for chip integration with the model check, the integration notes, and the project's own checks, each
of which `make selftest` shows failing on a planted fault. For release 1.1: the specification's change with its
review (*Design review*, rows L1 to L13), the patches, the model and bench of the limit rule, the ECO stage and its
sign-off configuration, and the project's checks on the ECO'd top.

Open, listed in `signoff/pending`:

* The ECO'd top's rerouted nets, 1,257 against the goal of 1,200 set from the patch (record E1).
* Release 1.0's bench on release 1.1: the two probes of 0x003C as an unmapped address in `rules_fifo`.

Not checked, or weak:

* The limit rule can freeze the loop at every limit from 1 to 16 (record E1, *Esraj-EPD specification*, Step range).
  The same sweep found that with the limit off, a TMU that adds 0 or 1 code of noise to each error drove the loop to
  the full error range at every allowed step, and some loops that looked settled later swung out by up to 127 codes.
  The specification's "settles within one code" therefore holds for the noiseless plant only. It is release 1.0's
  claim and was not changed.
* Four review cases have no run: an aclk reset swept across a backlog of captures, a staggered joint release, a
  capture reaching an empty FIFO across an `ERR_LIMIT` write, and a write meeting the aclk reset's assertion (rows L5
  to L8).
* Metal and active density. The kit's global density rules are left out of sign-off, because fill is left to the
  chip that integrates the block. `doc/integration.rst` gives the block's densities without fill and what the chip
  must add.
* Sign-off's mutant draws on the top count survivors because its bench stays at the ports. Three change only the lane
  clocks or the tap reads and are caught by the bench's power checks (`make power-bench`). The removed resets of
  `report_pin_q` and `u_record`'s `lms_dout_q` change no output in any mode that the specification allows, which
  `tb/README.rst` reasons out; the equivalence checker gave no answer on either, even on smaller jobs. Sign-off
  replaces the second when its own proof finishes within its time, so the top's figure is 27 of 30 on an idle
  machine and can be 26 of 30 on a slower or busier one, which still meets the floor of 85% but with nothing to spare.
* The thinnest margin is flat hold at the fast corner, +0.055 ns on `scan_out[7]` in shift and +0.056 ns on the
  output `edge_code[76]` in functional mode on release 1.0 (+0.052 and +0.053 ns on release 1.1), where sign-off reads
  +0.167 ns and +0.115 ns. The flat check counts the port budgets from the same registers as sign-off. On
  `edge_code[76]` the remaining gap is how the two timers apply that register to an output's hold, its late arrival
  less the shared clock path against its early arrival (record F1). The gap on `scan_out[7]` was not traced. The
  output margin is thin because the `edge_*` registers are clocked 0.04 to 0.08 ns before the mean arrival.
* The flat vclk skew (0.413 ns) and the top's VSS drop (0.52%) both come from the top's layout beside the record
  memory (record A1). Their fixes, a placement blockage north of the memory, balancing the top's own subtrees toward
  the mean and a narrower north halo of the memory's grid, are recorded for the next full layout; release 1.0's
  flow is unchanged.
* The flow's hold margins in the routed repairs (0.05 ns partition, 0.06 ns top) and the tap memories' extra hold
  margin are kept, the first two for the fast corner's lighter capacitance, which the repairs do not read.
* The input pin buffers enter after the tree stage's hold repair, so some hold padding on the pattern inputs may now
  be more than needed (record H2).
* The setup arcs of the upper AXI read address bits in the slow model are 6 to 8 ps pessimistic against the routed
  top, for a reason not found (record V1).
* The equivalence proof of the ECO'd top compares the partitions as boxes without their scan inputs and relies on the
  partition's own proof for those (record E1).
* The bench picks the first of two versions of a tap set that give the same clamped code with different clamp flags.
  The patched bench leaves such a record unknown; `tb/` keeps the weakness.

## Using the repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3.11
with pytest, KLayout and a Python with its module (`$PYTHON_EXE`) for the strict antenna check, the Z3 solver for the
ECO's patch, and the machine's `signoff` command, which is the project's sign-off. The synthesis tool, the router, the
simulator and the equivalence checker are named only in `tools/`, whose README gives their versions and which step
each runs.

The test command, which CI runs, is:

    make ci

It runs the model's tests, the sign-off function checks (lock, design, bench, coverage, mutants) of the top, the lock,
design, bench and mutant checks of the ECO's configuration on the patched copy, the four-state reset check of both levels' RTL, the bench with the power checks and their self-tests, the partition flow
through placement with its equivalence proof and floorplan check, the top's placement on the placed partition's views
with its flow and floorplan checks, three of the other self-tests, and the early sign-off of both placed levels, and
ends with a line that counts the steps passed and failed.

`make signoff` rebuilds both levels of release 1.0 from a clean checkout to GDS, runs the sign-off command on each,
then the project's own checks on the final netlists, parasitics and GDS files, and then release 1.1: the ECO on the
routed top (`make final-eco`), its sign-off run, the check that the list of removed cells in its configuration is
the stage's own (`make eco-frozen-check`), release 1.0's bench on release 1.1 (`make eco-bench-1.0`) and the project's
checks on the ECO'd top (`make checks-eco`). With the release bars (`SIGNOFF_ARGS=--release`, which leaves the kit's
extra DRC rules out above 10,000 cells) it took 26 to 31 minutes on this machine's 15 cores (runs R2 and R3). In R2,
4 minutes went to both levels to GDS, 7 to the two sign-off runs, 9 to the strict antenna check of both GDS files,
and 11 to release 1.1, of which the ECO itself takes under a minute, its sign-off 3.5 and the strict antenna check of
its GDS 5.5.
Without the release bars each sign-off run also applies the kit's extra DRC rules, which run on one core each and
took 72 minutes on the ECO'd top alone (run E1, beside another full run). `make signoff SIGNOFF_ARGS=--record` also
renews `runs/signoff.csv`.

`make handoff` writes the views that chip integration receives into `build/handoff/`, from release 1.1's layouts
(`make handoff-1.0` writes release 1.0's into `build/handoff-1.0/`):
the merged GDS, the top's LEF and its Liberty models at the slow, typical and fast corners, the final netlists,
parasitics and constraints by mode of both levels, and a README of them. The views are checked against each other
and against the kit, and name no tool. `make liberty-check` compares the top's models at the slow and fast corners
with the routed top's own timing on every port arc, and `make signoff` runs it after the project checks.

Other targets: `make synth-quad synth-top place-quad place-top` build the levels, `make report-quad report-top` print
placed timing, `make image-quad image-top` draw them, `make checks` and `make antenna-strict` run the project's own
checks (`scripts/checks.mk`), and `make selftest` runs each of them on a planted fault. Every check depends on the
files it reads, so make first brings a stale netlist, DEF, SPEF or GDS up to date, and for the final views that can
mean running the back end. `make power-bench` runs the bench with the checks of the lane clocks and tap memory
enables. `make hold-analysis` reads the hold of each exposure that the specification names before and after repair
(records H1 and H2). `make correlation` sets the flow's stock final timing of each level beside sign-off's, path by path, with
the extractions and the top's clock estimates (record C1); `CORRELATION_BUILD` names the build folder of the run to
compare. `make prove-report-pin` tries to prove the record pin register without its reset equal to the design (`tb/`).
For release 1.1, `make eco-sources` applies the patches, `make final-eco` builds the ECO'd top, `make image-eco` draws
it, `make checks-eco` and `make selftest-eco` run its checks and their planted faults, and `make eco-frozen` writes
the list of removed cells for its sign-off configuration.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, port budgets, design review |
| `doc/integration.rst` | notes for the chip that integrates the block: outline, pins, power, clocks, resets, test |
| `rtl/` | SystemVerilog of release 1.0, one module per file |
| `eco/` | the patches of release 1.1 to `rtl/` and `tb/`, and its model cases |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hook scripts by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and the design descriptions it reads |
| `runs/` | table of runs and their records |
| `tools/` | everything that names a particular tool |
