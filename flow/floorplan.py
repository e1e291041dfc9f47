#!/usr/bin/env python3
"""Outline of a level from its synthesized netlist, written as a make include."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "scripts"))
from lef import read_macros

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

# Flops are swapped for their scan twins after the floorplan, so they count at that size
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}

# PARTITION
TAP_MEMORY = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MEMORY_CHANNEL = 80.0      # between the pin edges of a pair
BACK_GAP = 12.0            # between the backs of the two pairs
NORTH_STRIP = 20.0         # above the memories, for the north pins
PARTITION_MARGIN = 5.0     # die edge to core edge

# TOP
PARTITION = "epd_quad"
PARTITIONS = 4
PARTITION_CHANNEL = 24.0   # below the 25 um allowed, on the site grid
RECORD_MEMORY = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TOP_ASPECT = 1.6
TOP_MARGIN = 20.0
BAND_DENSITY = 0.5         # of the bands' area, for the top's own cells
SOUTH_SHARE = 0.55         # pattern and output stages of 16 channels
SOUTH_BAND_LEAST = 120.0
NORTH_BAND_SPARE = 80.0    # beside the record memory: LMS, registers, AXI pins

def count_instances(netlist, masters):
    counts = {}
    instance = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) in masters:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def area_of(counts, sizes, classes):
    cells, macros = 0.0, 0.0
    for master, count in counts.items():
        width, height = sizes[SCAN_TWIN.get(master, master)]
        if classes.get(master) == "BLOCK":
            macros += count * width * height
        else:
            cells += count * width * height
    return cells, macros


def partition_outline(cells, macros, sizes, utilization):
    memory_width = sizes[TAP_MEMORY][1]
    memory_height = sizes[TAP_MEMORY][0]
    core_width = snap(4 * memory_width + 2 * MEMORY_CHANNEL + BACK_GAP, SITE_WIDTH)
    core_height = snap((cells + macros) / utilization / core_width, ROW_HEIGHT)
    core_height = max(core_height, snap(memory_height + NORTH_STRIP + 200.0, ROW_HEIGHT))
    return core_width, core_height, PARTITION_MARGIN, {}


def top_outline(cells, sizes):
    """The partitions stand in one row between a south and a north band."""
    block_width, block_height = sizes[PARTITION]
    row_width = PARTITIONS * block_width + (PARTITIONS - 1) * PARTITION_CHANNEL
    core_width = row_width
    for _ in range(20):
        band_area = cells / BAND_DENSITY / core_width
        south = max(SOUTH_BAND_LEAST, SOUTH_SHARE * band_area)
        north = max(sizes[RECORD_MEMORY][1] + NORTH_BAND_SPARE, (1 - SOUTH_SHARE) * band_area)
        core_height = block_height + south + north
        core_width = max(row_width, TOP_ASPECT * (core_height + 2 * TOP_MARGIN) - 2 * TOP_MARGIN)
    core_width = snap(core_width, SITE_WIDTH)
    core_height = snap((core_width + 2 * TOP_MARGIN) / TOP_ASPECT - 2 * TOP_MARGIN, ROW_HEIGHT)
    north = core_height - block_height - south
    bands = {"SOUTH_BAND": snap(south, ROW_HEIGHT), "NORTH_BAND": north, "PARTITION_CHANNEL": PARTITION_CHANNEL}
    return core_width, core_height, TOP_MARGIN, bands

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    macros = read_macros(args.lef)
    sizes = {name: macro.size for name, macro in macros.items() if macro.size}
    classes = {name: macro.cell_class[0] for name, macro in macros.items() if macro.cell_class}
    counts = count_instances(args.netlist, sizes)
    if not counts:
        sys.exit(f"floorplan: no known cell in {args.netlist}")
    cells, macros = area_of(counts, sizes, classes)

    if args.level == "partition":
        core_width, core_height, margin, bands = partition_outline(cells, macros, sizes, args.utilization)
    else:
        core_width, core_height, margin, bands = top_outline(cells, sizes)
    # The core's corner has to lie on the site and row grid of the die
    margin_x = snap(margin, SITE_WIDTH)
    margin_y = snap(margin, ROW_HEIGHT)
    die_width = snap(core_width + 2 * margin_x, GRID)
    die_height = snap(core_height + 2 * margin_y, GRID)
    utilization = (cells + macros) / (core_width * core_height)

    with open(args.output, "w") as out:
        out.write(f"# Written by flow/floorplan.py from {args.netlist}\n")
        out.write(f"# cells {cells:.0f} um2, macros {macros:.0f} um2, utilization {100 * utilization:.1f}%\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} "
                  f"{margin_x + core_width:.3f} {margin_y + core_height:.3f}\n")
        for name, value in bands.items():
            out.write(f"export {name} = {value:.3f}\n")
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um, "
          f"cells {cells:.0f} um2, macros {macros:.0f} um2, utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
