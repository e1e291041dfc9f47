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
instead of skipped) as a second ECO on the routed top of release 1.1. Both changes are patches in `eco/`. The
150 MHz grade is release 1.2's function laid out anew at both levels for vclk at 150 MHz, in the same outline and pin
order (`make GRADE=150`, *Esraj-EPD specification*, Speed grade 150).

![Release 1.2's ECO'd top](doc/images/esraj_epd_eco12.png)

The picture shows release 1.2's ECO'd top, drawn by `make image-eco12` on the layout of run R4: new cells in red, new
nets in orange and the start's nets that the router moved in blue, over release 1.1's cells and blocks.

## Targets and results

The release column gives the figures of what `make handoff` delivers, release 1.2: release 1.0's partition and release
1.2's ECO'd top, from run R4. The grade column gives the 150 MHz grade's (`make handoff-150`), from run P6, which R5
rebuilt byte for byte.

| target | limit | release 1.2, 7.5 ns | 150 MHz grade, 6.6665 ns |
|---|---|---|---|
| partition die area | at most 1,221,000 um2 | 730.56 x 1,670.76 um, 1,220,591 um2 | the same outline |
| top die area, aspect | at most 6,617,000 um2, 1.58 to 1.62 | 3,247.68 x 2,037.42 um, 6,616,890 um2, 1.594 | the same outline |
| setup slack, slow corner, both modes | >= 0 | +0.673 ns partition, +0.075 ns top | +0.261 ns partition, +0.048 ns top |
| hold slack, every corner, both modes | >= 0 | +0.059 ns partition, +0.069 ns top | +0.058 ns partition, +0.087 ns top |
| flat timing across the hierarchy, setup / hold | >= 0 | +0.020 / +0.051 ns | +0.045 / +0.089 ns |
| clock skew per domain, flat, slow corner | 0.6 ns | vclk 0.497 ns, sclk 0.497 ns | vclk 0.401 ns, sclk 0.445 ns |
| partition clock offset from the top | 0.1 ns | -0.021 to +0.037 ns | -0.065 to +0.020 ns |
| aclk_out offset from the AXI registers | 0.3 ns | +0.191 ns | +0.146 ns |
| vclk insertion delay | 5.1 ns | 3.04 ns | 2.98 ns |
| hold buffers per level | under 10% of cell area | 3.36% partition, 5.54% top | 3.27% partition, 6.58% top |
| static IR drop, worse rail | 1.0% partition, 2.0% top | 0.056% partition, 0.54% top | 0.098% partition, 0.12% top |
| power, workload, typical corner | | 31.0 mW partition, 148.5 mW top | 35.5 mW partition, 168.6 mW top |
| throughput | 8,000 edges per 1,000 vclk cycles | 8,008 | 8,000 |
| LMS rate, latency | 6 cycles per record, 12 cycles, equal on all pins | 6, 10 | 6, 10 |
| coverage, lines and branches | 90% | 100% partition, 99.9% and 99.7% top | the same |
| mutants caught, all and control | 85% and 70% | 93% and 95% partition, 90% and 95% top | the same |
| DRC with the kit's extra rules, LVS | no violation | clean (M11 partition, D1 top) | clean (P6) |
| antennas, strict deck across partition edges | no marker | none | none |
| timing models against the routed top, port arcs | 10 ps | 7.3 ps slow, 4.7 ps fast | 7.4 ps slow, 3.7 ps fast |
| partition utilization at first placement | 52% planned | 53.6% | 53.8% (52.0% at synthesis) |

Record E2/R4 gives release 1.2's figures, record P1 to P6 and R5 the grade's beside them, and `runs/runs.rst` every
run.

## Releases

| tag | commit of the release run | `epd_quad` | `esraj_epd` | ECO'd top | grade 150 (`epd_quad_150`, `esraj_epd_150`) | record |
|---|---|---|---|---|---|---|
| v1.0 | 55b636f | SIGNOFF PASS | SIGNOFF PASS | no ECO | | R1 |
| v1.1 | 923559c | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL on rerouted nets alone (listed) | | E1, R2 and R3 |
| v1.2 | 8c6788c | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | | E2 and R4 |
| v1.2-150 | 6e46e85 | SIGNOFF PASS | SIGNOFF PASS | release 1.2's: SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | P1 to P6 and R5 |

Each release run is `make signoff SIGNOFF_ARGS=--release` with `make handoff` (and `make handoff-150`) from a clean
checkout of the commit in the table. Release 1.1's ECO'd top reroutes 1,257 nets where its goal allows 1,200, so it is
not signed off; every later run rebuilds it equal to R3's, with that one listed miss. In R5 the grade's hold analysis
stopped on a fault of the analysis script, which was mended after the run and passed on R5's build, and the check of
the grade's pins came after it too (record P1 to P6 and R5).

## Open

* Release 1.1's ECO'd top: rerouted nets over the goal (record E1, `signoff/pending`).
* The benches of releases 1.0 and 1.1 fail on later releases in the runs that the changes must fail (records E1 and
  E2/R4, `signoff/pending`).
* Release 1.2's loop does not settle to a bound with drawn widths (*Esraj-EPD specification*, Step range; E2/R4).
* Thinnest margins: release 1.2's flat setup +0.020 ns and flat vclk skew 0.497 ns (E2/R4); the grade's north-band
  boundary paths at +0.045 ns flat (P1 to P6 and R5).
* Flat hold of `scan_out[7]` reads 0.11 ns below sign-off's, and the flat figure is taken (F1, F2).
* The grade runs vclk at 6.6665 ns, because the limits' vclk and aclk periods are not in the divider's 1:2 ratio
  (P1 to P6 and R5).
* The hold-buffer check fails when a repair removes a hold buffer that an earlier repair logged (P1 to P6 and R5).
* The workload bench's throughput on the grade is at the goal with nothing to spare (P1 to P6 and R5).
* Metal density and fill are left to the chip (*Esraj-EPD integration notes*).
* The top's mutant count can fall to 26 of 30 on a slower machine (R3).
* Hold padding on the pattern inputs may be more than needed (H2), and the slow model's upper AXI read address setup
  arcs are 6 to 8 ps pessimistic (V1).
* The ECO'd tops' equivalence compares the partitions as boxes without their scan inputs (E1), and the proof of the
  patched netlist before placement covers the netlist before any repair (E2/R4).
* The bench leaves a record's clamp flag open while two tap versions disagree on it (*Testbench*, How it checks).

## Using the repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3.11
with pytest, KLayout and a Python with its module (`$PYTHON_EXE`) for the strict antenna check, the Z3 solver for the
ECO's patch, and the machine's `signoff` command, which is the project's sign-off. The synthesis tool, the router, the
simulator and the equivalence checker are named only in `tools/`, and `tools/README.rst` gives their versions and
which step each runs.

The test command, which CI runs, is:

    make ci

It ends with a line that counts the steps passed and failed. Record R3 lists the steps, record E2/R4 the two that
release 1.2 adds, and record P1 to P6 and R5 the grade's three (its synthesis, the partition's placement with its flow
checks, and its early sign-off run).

`make signoff` rebuilds both levels of release 1.0 from a clean checkout to GDS, runs the sign-off command on each and
the project's own checks on the final netlists, parasitics and GDS files. It then builds release 1.1 with `make
final-eco`, signs off the ECO'd top, checks that the list of removed cells in its configuration is the stage's own
(`make eco-frozen-check`), runs release 1.0's bench on release 1.1 (`make eco-bench-1.0`) and the project's checks on
the ECO'd top (`make checks-eco`). Release 1.2 follows in the same way on release 1.1's ECO'd top (`make final-eco12`,
its sign-off, `make eco12-frozen-check`, release 1.0's and 1.1's benches on it with `make eco12-bench-1.0
eco12-bench-1.1`, and `make checks-eco12`). The 150 MHz grade comes last: `make GRADE=150 signoff-levels` lays out
both of its levels, signs them off and runs every project check on them, then its hold analysis. With the release
bars (`SIGNOFF_ARGS=--release`, which leaves the kit's extra DRC rules out above 10,000 cells) it took 49 minutes on
15 cores with both handoffs (run R5). `SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

`make handoff` writes the views that chip integration receives into `build/handoff/`, from release 1.2's layouts
(`make handoff-1.1` and `make handoff-1.0` write the earlier releases' into `build/handoff-1.1/` and
`build/handoff-1.0/`, and `make handoff-150` the grade's into `build/handoff-150/`): the merged GDS, the top's LEF
and its Liberty
models at the slow, typical and fast corners, the final netlists, parasitics and constraints by mode of both levels,
and a README of them. The views are checked against each other and against the kit, and name no tool.

Every check depends on the files it reads, so make first brings a stale netlist, DEF, SPEF or GDS up to date, and
for the final views that can mean running the back end. Other targets:

| target | does |
|---|---|
| `synth-quad synth-top place-quad place-top` | build the levels; with `GRADE=150` the grade's, in `build/grade-150/` |
| `signoff-levels` | both levels to GDS, their sign-off runs and the project's checks on them, for the grade in `GRADE` |
| `path-classes` | the worst path of each class of paths at each level, placed or with `CLASS_STAGE=final` routed |
| `pins-150`, `selftest-pins-150` | hold the grade's outline and pins to release 1.2's, and fail on a planted pin |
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
| `constraints/` | SDC by level and mode, and the periods and budgets of each grade |
| `flow/` | flow settings and hook scripts by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and the design descriptions it reads |
| `runs/` | table of runs and their records |
| `tools/` | everything that names a particular tool |
