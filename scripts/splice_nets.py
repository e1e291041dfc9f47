#!/usr/bin/env python3
"""Routed nets spliced into a level's DEF, or one of its cells moved, for a metal-only change."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")
PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def fail(message):
    sys.exit(f"splice_nets: ERROR: {message}")


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines(keepends=True)


def find_section(lines, name, path):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None or end < start:
        fail(f"{path} has no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a section by name, each a list of lines."""
    found = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = ENTRY.match(line)
        if match:
            name = match.group(1)
            if name in found:
                fail(f"entry {name} is written twice")
            found[name] = []
            order.append(name)
        if name is None:
            fail(f"line outside an entry: {line.strip()}")
        found[name].append(line)
    return found, order


def connections(entry):
    head = "".join(entry).split(" + ")[0].split(" ;")[0]
    return sorted(CONNECTION.findall(head))


def via_names(entry):
    names = set()
    for line in entry:
        words = line.split()
        for index, word in enumerate(words):
            if word == ")" and index + 1 < len(words) and re.match(r"^[A-Za-z_]", words[index + 1]) \
                    and words[index + 1] not in ("RECT", "MASK", "NEW", "VIRTUAL", "STYLE"):
                names.add(words[index + 1])
    return names


def splice(args):
    original = read_lines(args.original)
    routed = read_lines(args.routed)
    with open(args.nets) as handle:
        changed = handle.read().split()
    if not changed:
        fail(f"{args.nets} names no net")

    # NETS
    start, end = find_section(original, "NETS", args.original)
    old, order = entries(original, start, end)
    routed_start, routed_end = find_section(routed, "NETS", args.routed)
    new, _ = entries(routed, routed_start, routed_end)
    for name in changed:
        if name not in new:
            fail(f"net {name} is not in {args.routed}")
        if len(connections(new[name])) > 1 and not any("+ ROUTED" in line for line in new[name]):
            fail(f"net {name} has no wiring in {args.routed}")
    for name in order:
        if name in changed:
            continue
        if name not in new:
            fail(f"net {name} of {args.original} is missing from {args.routed}")
        if connections(old[name]) != connections(new[name]):
            fail(f"net {name} is not in the list but its connections differ")
    added = [name for name in changed if name not in old]
    body = []
    for name in order:
        body += new[name] if name in changed else old[name]
    for name in added:
        body += new[name]
    header = re.sub(r"\d+", str(len(order) + len(added)), original[start], count=1)

    # VIAS
    # A via that the router defined in the design must come along.
    used = set().union(*(via_names(new[name]) for name in changed))
    routed_vias = {}
    if any(line.startswith("VIAS ") for line in routed):
        routed_vias, _ = entries(routed, *find_section(routed, "VIAS", args.routed))
    needed = sorted(used & set(routed_vias))
    extra = []
    if needed:
        vias_start, vias_end = find_section(original, "VIAS", args.original)
        old_vias, _ = entries(original, vias_start, vias_end)
        for name in needed:
            if name not in old_vias:
                extra += routed_vias[name]
            elif old_vias[name] != routed_vias[name]:
                fail(f"via {name} is defined differently in {args.routed}")
    if extra:
        count = len(old_vias) + sum(1 for line in extra if ENTRY.match(line))
        original = original[:vias_start] + [re.sub(r"\d+", str(count), original[vias_start], count=1)] \
            + original[vias_start + 1:vias_end] + extra + original[vias_end:]
        start, end = start + len(extra), end + len(extra)

    stamp = f"# spliced by scripts/splice_nets.py: nets {' '.join(changed)} from {args.routed}\n"
    out = original[:1] + [stamp] + original[1:start] + [header] + body + original[end:]
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice_nets: {len(changed)} nets spliced ({len(added)} new), {len(extra)} via lines added: {args.out}")


def move(args):
    lines = read_lines(args.def_file)
    site = None
    for line in lines:
        match = re.match(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", line)
        if match:
            site = int(match.group(1))
            break
    if site is None:
        fail(f"{args.def_file} has no row with a step")
    start, end = find_section(lines, "COMPONENTS", args.def_file)
    pattern = re.compile(args.cell)
    for index in range(start + 1, end):
        match = ENTRY.match(lines[index])
        if not match or not pattern.fullmatch(match.group(1)):
            continue
        place = PLACE.search(lines[index])
        if not place:
            continue
        x = int(place.group(2)) + args.sites * site
        lines[index] = lines[index][:place.start()] + f"+ {place.group(1)} ( {x} {place.group(3)} )" \
            + lines[index][place.end():]
        stamp = f"# moved by scripts/splice_nets.py: {match.group(1)} by {args.sites} sites\n"
        with open(args.out, "w") as handle:
            handle.writelines(lines[:1] + [stamp] + lines[1:])
        print(f"splice_nets: {match.group(1)} moved by {args.sites} sites of {site} units: {args.out}")
        return
    fail(f"no placed cell matches {args.cell} in {args.def_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    spliced = modes.add_parser("splice")
    spliced.add_argument("--original", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--nets", required=True, help="file with the names of the changed nets")
    spliced.add_argument("--out", required=True)
    moved = modes.add_parser("move")
    moved.add_argument("--def", dest="def_file", required=True)
    moved.add_argument("--cell", default=r"spare_.*", help="regular expression; the first placed match moves")
    moved.add_argument("--sites", type=int, default=3)
    moved.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "splice":
        splice(args)
    else:
        move(args)


if __name__ == "__main__":
    main()
