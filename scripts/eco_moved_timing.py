#!/usr/bin/env python3
"""Timing of the nets that a metal-only change moved aside.

'moves' reads the ECO stage's log (FLW-1451, each moved net's drawn length before and after) and writes the
change of each net's length in um, one 'NET UM' line a net, for flow/eco_slacks.tcl's ECO_SLACK_MOVES.

'check' reads that session's output for each corner and mode (a moved net's worst setup and hold slack as
extracted on the start and after its length change, all moved nets changed at once) and fails where a slack after
the change is below the floor, where a file lacks a moved net, or where a line is not understood.
"""
import argparse
import math
import re
import sys

MOVED = re.compile(r"FLW-1451\] (\S+) moved aside: ([0-9.]+) um of wire before, ([0-9.]+) um after\.")


def plain(name):
    """A net's name as the timing session and the layout's log both read it: without escapes."""
    return name.replace("\\", "")


def number(text):
    return math.inf if text == "none" else float(text)


def moves(args):
    found = []
    with open(args.log) as handle:
        for line in handle:
            if "FLW-1451" in line:
                match = MOVED.search(line)
                if not match:
                    sys.exit(f"eco_moved_timing: ERROR: {args.log}: not understood: {line.strip()}")
                found.append((match[1], float(match[3]) - float(match[2])))
    with open(args.moved) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    if sorted(map(plain, listed)) != sorted(plain(name) for name, _ in found):
        sys.exit(f"eco_moved_timing: ERROR: {args.log} gives {len(found)} moved nets, {args.moved} {len(listed)}")
    with open(args.out, "w") as out:
        for name, change in found:
            out.write(f"{name} {change:.3f}\n")
    print(f"eco_moved_timing: {len(found)} moved nets, length change {min((c for _, c in found), default=0):+.2f} to "
          f"{max((c for _, c in found), default=0):+.2f} um")


def check(args):
    with open(args.moves) as handle:
        names = [plain(line.split()[0]) for line in handle if line.strip()]
    worst = {}
    for path in args.timing:
        with open(path) as handle:
            head = handle.readline().split()
            if head[:2] != ["#", "corner"] or len(head) < 7:
                sys.exit(f"eco_moved_timing: ERROR: {path} has no head line")
            view = f"{head[2]} {head[4]}"
            seen = set()
            for number_line, line in enumerate(handle, 2):
                words = line.split()
                if len(words) != 6:
                    sys.exit(f"eco_moved_timing: ERROR: {path}:{number_line}: not understood")
                name, change, setup, setup_after, hold, hold_after = words
                name = plain(name)
                seen.add(name)
                entry = worst.setdefault(name, {"change": float(change)})
                for kind, before, after in (("setup", setup, setup_after), ("hold", hold, hold_after)):
                    before, after = number(before), number(after)
                    if kind not in entry or after < entry[kind][1]:
                        entry[kind] = (before, after, view)
            missing = set(names) - seen
            if missing or len(seen) != len(names):
                sys.exit(f"eco_moved_timing: ERROR: {path} times {len(seen)} of the {len(names)} moved nets")
    faults = 0
    print(f"{'net':40s} {'um':>8s} {'setup before':>12s} {'after':>8s} {'hold before':>12s} {'after':>8s}")
    for name in names:
        entry = worst[name]
        text = [f"{name:40s} {entry['change']:+8.2f}"]
        for kind in ("setup", "hold"):
            before, after, view = entry[kind]
            text.append(f"{before:12.3f} {after:8.3f}" if math.isfinite(after) else f"{'none':>12s} {'none':>8s}")
            if after < args.floor:
                faults += 1
                text.append(f"  {kind} below the floor at {view}")
        print(" ".join(text))
    if not names:
        print("eco_moved_timing: no net moved aside")
    if faults:
        sys.exit(f"eco_moved_timing: FAIL: {faults} slacks of moved nets below the floor of {args.floor} ns")
    print(f"eco_moved_timing: PASS: {len(names)} moved nets keep every slack at or above {args.floor} ns "
          f"in {len(args.timing)} views")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("moves")
    first.add_argument("--log", required=True)
    first.add_argument("--moved", required=True, help="the ECO stage's list of moved nets")
    first.add_argument("--out", required=True)
    second = commands.add_parser("check")
    second.add_argument("timing", nargs="+")
    second.add_argument("--moves", required=True)
    second.add_argument("--floor", type=float, required=True)
    args = parser.parse_args()
    moves(args) if args.command == "moves" else check(args)


if __name__ == "__main__":
    main()
