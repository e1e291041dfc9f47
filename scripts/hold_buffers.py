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


def inserted_hold_buffers(patterns):
    paths = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not paths:
        raise Failure(f"no flow logs match {patterns}")
    total = 0
    for path in paths:
        with open(path, errors="replace") as log:
            total += sum(int(count) for count in re.findall(r"Inserted (\d+) hold buffers", log.read()))
    return total, len(paths)


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area as a share of standard-cell area")
    parser.add_argument("--level", required=True, help="name used in the figure")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--logs", nargs="+", required=True, help="flow logs (patterns) that count inserted hold buffers")
    parser.add_argument("--name", default=r"hold\d+", help="instance names the repair gives hold buffers")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    args = parser.parse_args()

    try:
        masters = read_macros(args.lef)
        components = read_components(args.def_file)
        hold_name = re.compile(args.name)
        cell_area = hold_area = 0.0
        hold_count = 0
        for name, master in components.items():
            if master not in masters or masters[master].size is None:
                raise Failure(f"no LEF size for {master} ({name})")
            if masters[master].cell_class != ["CORE"]:
                continue
            cell_area += masters[master].area
            if hold_name.fullmatch(name.rsplit("/", 1)[-1]):
                hold_area += masters[master].area
                hold_count += 1
        if cell_area <= 0:
            raise Failure(f"{args.def_file} has no standard cells")

        # The count in the design must fit what the repair logged, so that a
        # change of naming cannot pass as zero hold buffers.
        inserted, logs = inserted_hold_buffers(args.logs)
        if hold_count > inserted:
            raise Failure(f"{hold_count} cells named like hold buffers, but the {logs} logs insert only {inserted}")
        if inserted and not hold_count:
            raise Failure(f"the {logs} logs insert {inserted} hold buffers, and none is found by name")
    except (Failure, OSError, ValueError, re.error) as error:
        print(f"hold_buffers: FAIL: {error}")
        return 1

    share = 100 * hold_area / cell_area
    verdict = "PASS" if share < args.limit else "FAIL"
    print(f"hold_buffers: {args.level}: {hold_count} hold buffers of {inserted} inserted, {hold_area:.1f} um2 "
          f"of {cell_area:.1f} um2 standard cells")
    print(f"hold_buffer_share_pct_{args.level} {share:.2f} {args.limit:.2f} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
