===========================
R1: the release run for 1.0
===========================

Run R1 is ``make signoff SIGNOFF_ARGS=--release`` followed by ``make handoff``, in a fresh clone of 55b636f with an
empty build folder. That commit holds the design, constraints, flow and checks of release 1.0, and the run table of
M11 in ``runs/signoff.csv``. The sign-off command ran every check with the release bars and nothing open, since the
project has no pending list, and compared its figures with the run table. R1 took 18 min 25 s.

::

    SIGNOFF PASS epd_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS esraj_epd: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    flat_setup_func_slow 0.210 0.000 PASS
    flat_hold_func_fast 0.023 0.000 PASS
    clock_report: PASS
    hold_buffer_share_pct_epd_quad 3.36 10.00 PASS
    hold_buffer_share_pct_esraj_epd 5.63 10.00 PASS
    POWER-BENCH: PASS: 12 runs
    liberty_setup_diff_ps_slow 7.8 10.0 PASS (783 arcs, 0 failed)
    liberty_setup_diff_ps_fast 3.6 10.0 PASS (783 arcs, 0 failed)
    antenna_strict_markers_epd_quad 0 0 PASS
    antenna_strict_markers_esraj_epd 0 0 PASS

``make signoff`` ended with exit 0 and ``make handoff`` with exit 0, after the views' own checks of each other, of
the kit's cells and of tool names. R1 wrote the same final DEF and netlist at both levels as M11, so the figures of
the README, of the integration notes and of records H2 and V1, all taken from M11, hold for R1. The GDS files were not
compared byte for byte, as they carry the time they were written.

A release of over 10,000 cells leaves the kit's extra DRC rules out, so R1 did not run them at either level. The
partition's configuration asks for them on every other run, and M11 passed them on the same layout. Density was not
checked, as on every run, because fill is left to the chip. The ``make selftest`` run on a copy of M11's build at
55b636f failed each of the 27 planted faults, and CI on a clean clone of that commit passed 14 of 14 steps.

Release 1.0
===========

Release 1.0 is the tag ``v1.0``. Its tagged commit adds to 55b636f only the README's release section, this record and
the integration notes brought to M11's layouts. The RTL of release 1.0 is frozen at 4cde0a0 and stays in ``rtl/`` as
released.

* Signed off: ``epd_quad`` and ``esraj_epd`` from RTL to GDS, in functional and shift mode at every corner that
  sign-off judges, and the views that ``make handoff`` writes (GDS, LEF, Liberty at three corners, netlists, SPEF,
  SDC by mode).
* Left to the chip: fill to the kit's density rules, the supply at both ends of every TopMetal2 strap, the clocks
  balanced against the block's arrivals, and DRC, antenna and LVS of the merged chip (*Esraj-EPD integration
  notes*).
* Open: nothing that sign-off judges. The weaknesses known at the release stay in the README's list of what is open.

What went unchecked
===================

Not checked in R1: the typical model against the block, timing with the chip's fill in place, IR drop with the
straps fed only at their ends, and capture mode.
