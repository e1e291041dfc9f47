# Esraj-EPD

Esraj-EPD is the 16-channel edge-timing predistortion block of a tester pin-electronics ASIC. It corrects the drive-edge
delay code of every pin with a linear filter over the pin's last four pulse widths, its level and a bias, chosen by the
vector's timing set, and an LMS engine adapts the filter taps from the edge errors that the time measurement unit
returns. It is built in IHP SG13G2 for vclk = 133.33 MHz as four hardened partitions (`epd_quad`, four lanes and four
256x32 two-port tap memories each) under a top (`esraj_epd`) with the pattern and output stages, the capture FIFO, the
LMS engine, the AXI4-Lite registers and a 256x64 record memory.

![Top level after routing (run M11)](doc/images/esraj_epd_routed.png)

The picture is the routed top of run M11, drawn by `make image-final-top` and scaled to 800 pixels. The RTL is frozen
at 4cde0a0. The design is signed off: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of c647dd7 (run M11
in `runs/`) rebuilt both levels to GDS and gave `SIGNOFF PASS epd_quad` and `SIGNOFF PASS esraj_epd`, with the locked
limits and outline goals compared, every project check passed, and `make handoff` wrote the views for chip
integration. The next change, 71378ae, moves flow code without changing the layouts.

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
| flat timing across the hierarchy | >= 0 | setup +0.210 ns, hold +0.023 ns | M11, `make flat-timing` |
| clock skew per domain, flat | 0.6 ns | vclk 0.413 ns, sclk in shift 0.413 ns | M11, `make clock-report` |
| partition clock offset from the top | 0.1 ns | -0.014 to +0.047 ns | M11, `make clock-report` |
| aclk_out offset from the AXI registers | 0.3 ns | +0.172 ns | M11, `make clock-report` |
| vclk insertion delay | 5.1 ns | 2.95 ns | M11 |
| hold buffers per level | under 10% of cell area | 3.36% partition, 5.63% top | M11, `make hold-buffers` |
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

Closed: specification, reference model, frozen RTL, testbench, constraints by mode, both levels routed to GDS with
scan, clock trees and timing views, full sign-off runs from a clean checkout with and without the release bars, the
views for chip integration with the model check, the integration notes, and the project's own checks, each of which
`make selftest` shows failing on a planted fault.

Not checked or open:

* Metal and active density. The kit's global density rules are left out of sign-off, because fill is left to the
  chip that integrates the block. `doc/integration.rst` gives the block's densities without fill and what the chip
  must add.
* Sign-off's mutant draws still count seven survivors, because its bench stays at the ports. Six of them change only
  the lane clocks or the tap reads and are caught by the bench's power checks (`make power-bench`). The seventh,
  `report_pin_q` without its reset, is caught by no test, and the equivalence checker gave no answer on it. Both are
  described in `tb/`.
* The thinnest margin is flat hold at the fast corner in functional mode, +0.023 ns (M11), on the output
  `edge_code[76]`, where sign-off reads +0.115 ns for the same port. The two likely count the output's budget from
  different clock references, which was not traced.
* The flow's hold margins in the routed repairs (0.05 ns partition, 0.06 ns top) and the tap memories' extra hold
  margin are kept, the first two for the fast corner's lighter capacitance, which the repairs do not read.
* The input pin buffers enter after the tree stage's hold repair, so some hold padding on the pattern inputs may now
  be more than needed (record H2).
* The hold-buffer check counts the hold buffers in the final DEF against the flow's logs only as an upper bound, and
  the logs also list buffers of a repair that the router took back (416 in the partition of M11), so that bound is
  loose. The hold analysis leaves those out (record H2).
* The setup arcs of the upper AXI read address bits in the slow model are 6 to 8 ps pessimistic against the routed
  top, for a reason not found (record V1).

No sign-off item is open, so there is no `signoff/pending`.

## Using the repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3.11
with pytest, KLayout and a Python with its module (`$PYTHON_EXE`) for the strict antenna check, and the machine's
`signoff` command, which is the project's sign-off. The synthesis tool, the router, the
simulator and the equivalence checker are named only in `tools/`, whose README gives their versions and which step
each runs.

The test command, which CI runs, is:

    make ci

It runs the model's tests, the sign-off function checks (lock, design, bench, coverage, mutants) of the top, the
four-state reset check of both levels' RTL, the bench with the power checks and their self-tests, the partition flow
through placement with its equivalence proof and floorplan check, the top's placement on the placed partition's views
with its flow and floorplan checks, three of the other self-tests, and the early sign-off of both placed levels, and
ends with a line that counts the steps passed and failed.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each, then the
project's own checks on the final netlists, parasitics and GDS files. It took 24 minutes on this machine (run M11).
`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

`make handoff` writes the views that chip integration receives into `build/handoff/`, from the signed-off layouts:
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

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, port budgets, design review |
| `doc/integration.rst` | notes for the chip that integrates the block: outline, pins, power, clocks, resets, test |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hook scripts by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and the design descriptions it reads |
| `runs/` | table of runs and their records |
| `tools/` | everything that names a particular tool |
