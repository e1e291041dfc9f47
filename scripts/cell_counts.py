#!/usr/bin/env python3
"""Cell counts and areas of a gate netlist, by the LEF sizes of its cells."""
import argparse
import re
import sys

from lef import read_macros

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, counted apart")
    args = parser.parse_args()

    macros = read_macros(args.lef)
    sizes = {name: macro.area for name, macro in macros.items() if macro.size}
    classes = {name: macro.cell_class[0] for name, macro in macros.items() if macro.cell_class}
    instance = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(")
    modules = set()
    counts = {}
    with open(args.netlist) as text:
        for line in text:
            if line.startswith("module "):
                modules.add(line.split()[1].split("(")[0])
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1

    unknown = sorted(master for master in counts
                     if master not in sizes and master not in modules and master not in args.blocks)
    figures = {"cells": 0, "logic_cells": 0, "buffers": 0, "ties": 0, "flops": 0, "clock_gates": 0,
               "macros": 0, "blocks": sum(counts.get(block, 0) for block in args.blocks), "cell_area_um2": 0.0, "logic_area_um2": 0.0, "macro_area_um2": 0.0}
    for master, count in counts.items():
        if master not in sizes:
            continue
        area = count * sizes[master]
        if classes.get(master) == "BLOCK":
            figures["macros"] += count
            figures["macro_area_um2"] += area
            continue
        figures["cells"] += count
        figures["cell_area_um2"] += area
        if BUFFER.match(master):
            figures["buffers"] += count
        elif TIE.match(master):
            figures["ties"] += count
        else:
            figures["logic_cells"] += count
            figures["logic_area_um2"] += area
        if FLOP.match(master):
            figures["flops"] += count
        if CLOCK_GATE.match(master):
            figures["clock_gates"] += count

    with open(args.output, "w") as out:
        for name, value in figures.items():
            out.write(f"{name} {value:.0f}\n" if isinstance(value, float) else f"{name} {value}\n")
        for master in unknown:
            out.write(f"unknown_cell {master} {counts[master]}\n")
    with open(args.output) as out:
        sys.stdout.write(out.read())
    if unknown:
        sys.exit(f"cell_counts: cells without a LEF size: {' '.join(unknown)}")


if __name__ == "__main__":
    main()
