# Esraj-EPD

Esraj-EPD is the 16-channel edge-timing predistortion block of a tester pin-electronics ASIC. It corrects the drive-edge
delay code of every pin with a linear filter over the pin's last four pulse widths, its level and a bias, chosen by the
vector's timing set, and an LMS engine adapts the filter taps from the edge errors that the time measurement unit
returns. It is built in IHP SG13G2 for vclk = 133.33 MHz as four hardened partitions (`epd_quad`, four lanes and four
256x32 two-port tap memories each) under a top (`esraj_epd`) with the pattern and output stages, the capture FIFO, the
LMS engine, the AXI4-Lite registers and a 256x64 record memory.

![Top level after placement (run T2)](doc/images/esraj_epd_placed.png)

The picture is the placed top of run T2, drawn by `make image-top` and scaled to 800 pixels. It is not signed off: the
design has been placed at both levels, and clock trees, routing and the full sign-off run are still to come.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| vclk setup slack, slow corner, partition | >= 0 at sign-off; >= -0.375 ns at placement | +0.813 ns placed, ideal clocks | Q2, cab5390 |
| vclk setup slack, slow corner, top | >= 0 at sign-off; >= -0.375 ns at placement | +0.384 ns placed, ideal clocks | T2, 2e17bce |
| hold slack, fast corner, both modes | >= 0 | not repaired before the clock tree (-0.51 ns exposure) | Q2, T2 |
| throughput | 8,000 edges per 1,000 vclk cycles | 8,008 | bench workload, 613396a |
| LMS rate | at most 6 vclk cycles per record | 6 | bench workload, 613396a |
| pattern-in to edge-out latency | at most 12 vclk cycles, equal on all pins | 10 on every pin | bench workload, 613396a |
| clock skew per domain, vclk insertion | 0.6 ns, 5.1 ns | not measured (no clock tree yet) | |
| hold buffers per level | under 10% of cell area | not measured (no clock tree yet) | |
| static IR drop per rail | 3% (2.0% top, 1.0% partition) | not measured | |
| partition size | 17,000 cells planned | 11,003 cells (HISTORY_DEPTH 4) | S1, cab5390 |
| top size | 10,000 cells planned | 8,519 cells | S1, 2e17bce |

## Status

Closed: the specification, the reference model, the full RTL of both levels, the self-checking testbench (all twelve
runs pass on the RTL), constraints for both modes at both levels, the flow through placement at both levels with the
partition's placed netlist proved equal to its RTL, and the early sign-off of both levels' constraints.

Open: scan chain stitching, clock trees, routing, GDS, and the full sign-off at both levels, with the project's own
flat timing, skew, hold-buffer, scan-shift and four-state checks on the routed result. Open sign-off items stand in
`signoff/pending`.

## Using the repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3.11
with pytest, and the machine's `signoff` command, which is the project's sign-off. The synthesis tool, the router, the
simulator and the equivalence checker are named only in `tools/`, whose README gives their versions and which step
each runs.

The test command, which CI runs, is:

    make ci

It runs the model's tests, the sign-off function checks (lock, design, bench, coverage, mutants) of the top, the partition flow
through placement with its equivalence proof, both placed levels with their floorplan checks, and the early sign-off
of both levels, and ends with a line that counts the steps passed and failed.

Other targets: `make synth-quad synth-top place-quad place-top` build the levels, `make report-quad report-top` print
placed timing, `make image-quad image-top` draw them, and `make checks` runs the project's own checks
(`scripts/checks.mk`).

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, port budgets, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and hook scripts by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and the design descriptions it reads |
| `runs/` | table of runs and their records |
| `tools/` | everything that names a particular tool |
