#!/usr/bin/env python3
import argparse
import re
import sys

from hold_buffers import Failure, logged_hold_buffers, read_components
from lef import read_macros


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area of a layout changed by ECO, as a share of "
                                                 "standard-cell area")
    parser.add_argument("--level", required=True, help="name used in the figure")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--logs", nargs="+", required=True,
                        help="logs (patterns) of the release flow and of the ECO stage that count inserted hold buffers")
    parser.add_argument("--removed", required=True, help="cells of the start layout that the ECO stage removed")
    parser.add_argument("--taken-back", required=True, help="the router's log message for a repair that it undid")
    parser.add_argument("--name", default=r"hold\d+", help="instance names the repair gives hold buffers")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--out", help="file to write the inputs and the figure to")
    args = parser.parse_args()

    try:
        if not args.taken_back.strip():
            raise Failure("no log message for a repair taken back")
        masters = read_macros(args.lef)
        components = read_components(args.def_file)
        hold_name = re.compile(args.name)
        with open(args.removed) as text:
            removed = [line.strip() for line in text if line.strip()]
        if not removed:
            raise Failure(f"{args.removed} names no cell")
        still_there = [name for name in removed if name in components]
        if still_there:
            raise Failure(f"{len(still_there)} cells of {args.removed} are still in {args.def_file}, "
                          f"such as {', '.join(still_there[:3])}")
        removed_holds = sum(1 for name in removed if hold_name.fullmatch(name))

        cell_area = hold_area = 0.0
        hold_count = 0
        for name, master in components.items():
            if master not in masters or masters[master].size is None:
                raise Failure(f"no LEF size for {master} ({name})")
            if masters[master].cell_class != ["CORE"]:
                continue
            cell_area += masters[master].area
            if hold_name.fullmatch(name):
                hold_area += masters[master].area
                hold_count += 1
        if cell_area <= 0:
            raise Failure(f"{args.def_file} has no standard cells")

        # The release flow's hold buffers less those that the ECO removed with
        # the old cones, and the ECO stage's own
        inserted, dropped, logs = logged_hold_buffers(args.logs, args.taken_back)
        kept = inserted - dropped - removed_holds
        if hold_count != kept:
            raise Failure(f"{args.def_file} holds {hold_count} cells named like hold buffers, but the {logs} logs "
                          f"keep {kept} ({inserted} inserted, {dropped} in repairs taken back, {removed_holds} "
                          f"removed by the ECO)")
    except (Failure, OSError, ValueError, re.error) as error:
        print(f"hold_buffers: FAIL: {error}")
        return 1

    share = 100 * hold_area / cell_area
    verdict = "PASS" if share < args.limit else "FAIL"
    lines = [f"hold_buffers: {args.level}: {hold_count} hold buffers in {args.def_file}, {hold_area:.1f} um2 of "
             f"{cell_area:.1f} um2 standard cells (the {logs} logs insert {inserted}, {dropped} of them in repairs "
             f"taken back, and the ECO removed {removed_holds})",
             f"hold_buffer_share_pct_{args.level} {share:.2f} {args.limit:.2f} {verdict}"]
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
