# Esraj-EPD views for chip integration

`esraj_epd` is the 16-channel edge-timing predistortion block of a tester pin-electronics ASIC, built in IHP SG13G2 for
vclk = @VCLK_MHZ@ MHz (@VCLK_PERIOD@ ns). It holds four instances (`u_quad0` to `u_quad3`) of the hardened partition `epd_quad`. These
views are written from the signed-off layouts of both levels. They describe the block as a hard macro, and the
partition only as far as flat timing of the block needs it.

| folder | files | contents |
|---|---|---|
| `gds/` | `esraj_epd.gds` | layout of the block, partitions merged in |
| `lef/` | `esraj_epd.lef` | abstract of the block |
| `lib/` | `esraj_epd_slow.lib`, `esraj_epd_typ.lib`, `esraj_epd_fast.lib` | timing models, functional mode |
| `netlist/` | `esraj_epd.v`, `epd_quad.v` | final netlists of both levels |
| `spef/` | `esraj_epd_<corner>.spef`, `epd_quad_<corner>.spef` | parasitics of both levels at each corner |
| `sdc/esraj_epd/`, `sdc/epd_quad/` | `func.sdc`, `shift.sdc` and the files they source | constraints of both levels by mode |

## Corners

| corner | cells | memories | parasitics |
|---|---|---|---|
| slow | 1.08 V, 125 C | 1.08 V, 125 C | extracted capacitance times 1.12 |
| typ | 1.20 V, 25 C | 1.20 V, 25 C | as extracted |
| fast | 1.32 V, -40 C | 1.32 V, -55 C | extracted capacitance times 0.88 |

The kit has one set of extraction rules, so the slow and fast parasitics differ from the typical ones only in their
capacitance unit (`*C_UNIT` in the SPEF header).

## Layout

@LAYOUT@

## Cells of the GDS

@CELLS@

The two SRAM macros hold some leaf cells of the same name. These are drawn once, and their labels take the alignment
of the two-port macro's copy.

## Timing models

Each model is written from the routed and extracted block at its corner, with the partitions by their own models of
that corner and the block's functional constraints without their driving cells. `test_mode` and `scan_en` are held at
0, so the models carry no arcs for them or for `scan_in`.

* Inputs have setup and hold arcs to the clock port that captures them, `vclk` or `mclk`. These checks include the
  block's own derates (5% early and late), so the chip's timer must not derate them again.
* Outputs have clock-to-output arcs from `vclk`, and `aclk_out` a combinational arc from `vclk`. These delays are
  nominal: the chip's timer derates them as it derates its own cells.
* The AXI4-Lite ports are timed in the block against `aclk`, which is every second `vclk` pulse and leaves the block
  on `aclk_out`. Their arcs relate to `vclk`, so the chip's constraints give them two `vclk` cycles for setup.
* The resets `rst_vclk_n`, `rst_aclk_n` and `rst_mclk_n` are bounded in the block by a @VCLK_PERIOD@ ns maximum delay without
  clock latency and are not checked for hold. The models carry clocked setup arcs for them instead.
* The block's constraints exclude `scan_out` from functional timing, but the models keep its clock-to-output arcs.
  The chip's constraints must exclude them as well.
* Every data input drives a buffer within 40 um of its pin, so its pin capacitance is one buffer's input and a
  short wire. The slow and fast models were compared with the routed block on every port arc, with the block's
  inputs driven by a sg13g2_buf_4, and agreed within 10 ps.

@SPARES@
## Constraints

Each folder under `sdc/` holds one level's constraints as signed off, with every file that they source beside them.
Read `func.sdc` for functional mode or `shift.sdc` for scan shift, after setting the Tcl variable `sdc_corner` to `slow`,
`typ` or `fast`. Port budgets count from the mean clock arrival at the level's registers. In the views that reference
is the clock pin of the register that has the mean arrival at each corner, listed in `mean_arrival.tcl`.

## Netlists and parasitics

`esraj_epd.v` instantiates `epd_quad` four times, and `epd_quad.v` defines it. Both keep their antenna diodes, whose pins
the parasitics name, and leave out fill cells. The partition's parasitics serve all four instances, read with the
instance as the path. The standard cells and SRAM macros come from the kit.
