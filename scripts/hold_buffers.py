#!/usr/bin/env python3
import argparse
import glob
import re
import sys

from lef import read_macros


class Failure(Exception):
    pass


def read_components(path):
    components = {}
    section = False
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if re.match(r"COMPONENTS \d+ ;", stripped):
                section = True
                continue
            if stripped == "END COMPONENTS":
                return components
            if not section or not stripped:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"- (\S+) (\S+)( |;)", statement.strip())
            if not match:
                raise Failure(f"{path}: unparsed component: {statement.strip()[:100]}")
            components[match.group(1).replace("\\", "")] = match.group(2)
            statement = ""
    raise Failure(f"{path}: no COMPONENTS section")


def logged_hold_buffers(patterns, taken_back):
    """Hold buffers that the repairs logged, and those of them that a repair taken back removed again."""
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        raise Failure(f"no flow logs match {patterns}")
    inserted = dropped = 0
    for path in paths:
        # A repair that was taken back loses the buffers logged since its command line.
        pending = 0
        with open(path, errors="replace") as log:
            for line in log:
                if line.startswith("repair_timing"):
                    pending = 0
                elif taken_back in line:
                    dropped += pending
                    pending = 0
                else:
                    count = sum(int(found) for found in re.findall(r"Inserted (\d+) hold buffers", line))
                    inserted += count
                    pending += count
    return inserted, dropped, len(paths)


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area as a share of standard-cell area")
    parser.add_argument("--level", required=True, help="name used in the figure")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--logs", nargs="+", required=True,
                        help="logs (patterns) of the flow and of any ECO stage, which count inserted hold buffers")
    parser.add_argument("--removed", nargs="+", default=[],
                        help="for a layout changed by ECO, the cells that each ECO stage removed, in the stages' order")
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
        removed_holds = []
        for path in args.removed:
            with open(path) as text:
                removed = [line.strip() for line in text if line.strip()]
            if not removed:
                raise Failure(f"{path} names no cell")
            removed_holds.append(sum(1 for name in removed if hold_name.fullmatch(name)))
        removals = " and ".join(str(count) for count in removed_holds)
        ecos = "ECOs" if len(removed_holds) > 1 else "ECO"

        # Only the last stage's list is held against the layout, because a
        # later stage may give a new cell the name of one that an earlier
        # stage removed.
        if args.removed:
            still_there = [name for name in removed if name in components]
            if still_there:
                raise Failure(f"{len(still_there)} cells of {args.removed[-1]} are still in {args.def_file}, "
                              f"such as {', '.join(still_there[:3])}")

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

        # The layout must hold exactly the buffers that the repairs kept, less
        # those that ECO stages removed with old cones, so that a change of
        # naming cannot pass as fewer hold buffers.
        inserted, dropped, logs = logged_hold_buffers(args.logs, args.taken_back)
        kept = inserted - dropped - sum(removed_holds)
        if hold_count != kept:
            by_eco = f", {removals} removed by the {ecos}" if removed_holds else ""
            raise Failure(f"{args.def_file} holds {hold_count} cells named like hold buffers, but the {logs} logs "
                          f"keep {kept} ({inserted} inserted, {dropped} in repairs taken back{by_eco})")
    except (Failure, OSError, ValueError, re.error) as error:
        print(f"hold_buffers: FAIL: {error}")
        return 1

    share = 100 * hold_area / cell_area
    verdict = "PASS" if share < args.limit else "FAIL"
    if removed_holds:
        origin = (f"the {logs} logs insert {inserted}, {dropped} of them in repairs taken back, and the {ecos} "
                  f"removed {removals}")
    else:
        origin = f"the logs insert {inserted}, {dropped} of them in repairs taken back"
    lines = [f"hold_buffers: {args.level}: {hold_count} hold buffers in {args.def_file}, {hold_area:.1f} um2 of "
             f"{cell_area:.1f} um2 standard cells ({origin})",
             f"hold_buffer_share_pct_{args.level} {share:.2f} {args.limit:.2f} {verdict}"]
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
