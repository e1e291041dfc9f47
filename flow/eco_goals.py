"""A-priori size of an ECO, from its patch summary, for the goals of its sign-off configuration."""
import argparse
import re
import sys

FIGURES = {
    "registers": r"registers added (\d+)",
    "cone_cells": r"cells in new cones (\d+)",
    "patch_nets": r"nets of the patch (\d+)",
    "reused": r"nets of the start reused (\d+), each behind a new buffer",
    "inverted": r"nets of the start reused inverted (\d+)",
    "removed_cells": r"cells of the old cones read by nothing else (\d+)",
    "removed_nets": r"nets of the old cones read by nothing else (\d+)",
    "leaves": r"groups of new registers (\d+)",
    "copies": r"registers kept under a substitution \d+, at \d+ pins of their old cones, with (\d+) cells copied",
    "left": r"nets of the start that moved pins leave (\d+)",
    "idle": r"cells of the start read by nothing before the change (\d+)",
}
OPTIONAL = {"inverted", "copies", "left", "idle"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="patch/summary.txt of the ECO")
    args = parser.parse_args()

    text = open(args.summary).read()
    counts = {}
    for figure, pattern in FIGURES.items():
        found = re.search(rf"^{pattern}", text, re.MULTILINE)
        if found:
            counts[figure] = int(found.group(1))
        elif figure in OPTIONAL:
            counts[figure] = 0
        else:
            sys.exit(f"eco_goals: no line '{pattern}' in {args.summary}")

    # Each clock leaf is a new buffer and a new net
    cells = (counts["registers"] + counts["cone_cells"] + counts["reused"] + counts["inverted"] + counts["leaves"]
             + counts["copies"])
    nets = counts["patch_nets"] + counts["reused"] + counts["inverted"] + counts["leaves"] + counts["copies"]
    rows = [
        ("cells to add", cells, f"{counts['registers']} registers, {counts['cone_cells']} cone cells, "
                                f"{counts['reused']} buffers and {counts['inverted']} inverters on start nets, "
                                f"{counts['leaves']} clock leaves"
                                + (f", {counts['copies']} copies of old cells" if counts["copies"] else "")),
        ("cells to remove", counts["removed_cells"] - counts["idle"], "cells of the old cones read by nothing else"
                                                                      + (f", less {counts['idle']} idle before"
                                                                         if counts["idle"] else "")),
        ("nets created or connected", nets, f"{counts['patch_nets']} of the cones, "
                                            f"{counts['reused'] + counts['inverted']} behind start nets, "
                                            f"{counts['leaves']} clock leaves"
                                            + (f", {counts['copies']} of copies" if counts["copies"] else "")),
        ("nets of removed cones", counts["removed_nets"], "nets that the removed cells drive"),
    ]
    if "left" in counts and counts["left"]:
        rows.append(("start nets that pins leave", counts["left"], "nets of the start that moved pins no longer read"))
    for label, value, detail in rows:
        print(f"{label:<27}{value:>6}   {detail}")


if __name__ == "__main__":
    main()
