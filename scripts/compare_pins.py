#!/usr/bin/env python3
"""Holds a layout's outline and pins to those of another, as a drop-in replacement needs."""
import argparse
import sys


def section(path, start, end):
    lines, inside = [], False
    with open(path) as text:
        for line in text:
            if line.startswith(start):
                inside = True
            if inside:
                lines.append(line.rstrip("\n"))
            if inside and line.startswith(end):
                return lines
    raise SystemExit(f"compare_pins: FAIL: {path}: no {start.strip()} section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout to judge")
    parser.add_argument("--reference", required=True, help="the layout it replaces")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    failed = False
    for start, end in (("DIEAREA", "DIEAREA"), ("PINS ", "END PINS")):
        ours = section(args.def_file, start, end)
        theirs = section(args.reference, start, end)
        differing = [(a, b) for a, b in zip(ours, theirs) if a != b]
        if len(ours) != len(theirs) or differing:
            failed = True
            first = differing[0] if differing else ("", "")
            print(f"compare_pins: {args.label}: {start.strip()} differs ({len(ours)} and {len(theirs)} lines), "
                  f"first: {first[0].strip()!r} against {first[1].strip()!r}")
        else:
            print(f"compare_pins: {args.label}: {start.strip()} equal, {len(ours)} lines")
    print(f"pins_equal_{args.label} {0 if failed else 1} 1 {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
