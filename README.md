# Esraj-EPD

Esraj-EPD is the 16-channel edge-timing predistortion block of a tester pin-electronics ASIC. It corrects the drive-edge
delay code of every pin with a linear filter over the pin's last four pulse widths, its level and a bias, chosen by the
vector's timing set, and an LMS engine adapts the filter taps from the edge errors that the time measurement unit
returns. It is built in IHP SG13G2 for vclk = 133.33 MHz as four hardened partitions (`epd_quad`, four lanes and four
256x32 two-port tap memories each) under a top (`esraj_epd`) with the pattern and output stages, the capture FIFO, the
LMS engine, the AXI4-Lite registers and a 256x64 record memory.

![Top level after routing (run T10)](doc/images/esraj_epd_routed.png)

The picture is the routed top of run T10, drawn by `make image-final-top` and scaled to 800 pixels. Both levels have
passed the sign-off command: `SIGNOFF PASS epd_quad` (run Q5) and `SIGNOFF PASS esraj_epd` (run T10), on RTL 4cde0a0,
which is frozen. `make signoff` has not yet been run from a clean checkout, so the design is not yet signed off by the
project's definition.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| vclk setup slack, slow corner, both modes | >= 0 | +0.548 ns partition, +0.156 ns top | Q5, T10 |
| hold slack, fast and slow corners, both modes | >= 0 | +0.047 ns partition, +0.054 ns top | Q5, T10 |
| flat timing across the hierarchy | >= 0 | setup +0.288 ns, hold +0.052 ns | T10, `make flat-timing` |
| clock skew per domain, flat | 0.6 ns | vclk 0.282 ns, sclk in shift 0.412 ns | T10, `make clock-report` |
| vclk insertion delay | 5.1 ns | about 2.86 ns | T10 |
| hold buffers per level | under 10% of cell area | 3.65% partition, 5.89% top | Q5, T10 |
| static IR drop | 1.0% partition, 2.0% top | 0.12% top | T10 |
| throughput | 8,000 edges per 1,000 vclk cycles | 8,008 | bench workload |
| LMS rate | at most 6 vclk cycles per record | 6 | bench workload |
| latency, equal on all pins | at most 12 vclk cycles | 10 | bench workload |
| DRC, LVS | no violation | clean at both levels (extra rules not run) | Q5, T10 |
| partition size | 17,000 cells planned | 11,014 cells (HISTORY_DEPTH 4) | S1, Q5 |
| top size | 10,000 cells planned | 8,559 cells | T10 |

## Status

Closed: specification, reference model, frozen RTL, testbench (coverage 99.8% of lines, mutants above both bars),
constraints by mode, both levels routed to GDS with scan, clock trees and timing views, and both full sign-off runs.

Open: `make signoff` from a clean checkout has not been run; the top's scan stitcher stops on placed partition views
(CI therefore judges the top on its synthesized netlist); the kit's extra DRC rules and metal density are not checked.
Open sign-off items stand in `signoff/pending`.

## Using the repository

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3.11
with pytest, and the machine's `signoff` command, which is the project's sign-off. The synthesis tool, the router, the
simulator and the equivalence checker are named only in `tools/`, whose README gives their versions and which step
each runs.

The test command, which CI runs, is:

    make ci

It runs the model's tests, the sign-off function checks (lock, design, bench, coverage, mutants) of the top, the
partition flow through placement with its equivalence proof and floorplan check, the top's synthesis, and the early
sign-off of both levels, and ends with a line that counts the steps passed and failed.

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
