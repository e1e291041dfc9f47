#!/usr/bin/env python3
import argparse
import os
import re
import sys

RELATIVE = re.compile(r"^(\s*)source\s+\[file join \[file dirname \[info script\]\]((?:\s+[\w.]+)+)\]\s*$")
ABSOLUTE = re.compile(r"^(\s*)source\s+(/\S+)\s*$")


class Failure(Exception):
    pass


def local_source(indent, name):
    return f"{indent}source [file join [file dirname [info script]] {name}]\n"


def copy_tree(sdc, out, external, drop, copied, dropped):
    path = os.path.realpath(sdc)
    name = os.path.basename(path)
    if name in copied:
        if copied[name] != path:
            raise Failure(f"{path} and {copied[name]} would both be {name}")
        return
    copied[name] = path
    try:
        with open(path) as text:
            lines = text.readlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")

    written = []
    for number, line in enumerate(lines, 1):
        matched = [pattern for pattern in drop if pattern in line]
        if matched:
            for pattern in matched:
                dropped[pattern] += 1
            continue
        if not re.match(r"\s*source\b", line):
            written.append(line)
            continue
        relative = RELATIVE.match(line)
        absolute = ABSOLUTE.match(line)
        if relative:
            target = os.path.join(os.path.dirname(path), *relative.group(2).split())
            copy_tree(target, out, external, drop, copied, dropped)
            written.append(local_source(relative.group(1), os.path.basename(os.path.realpath(target))))
        elif absolute and absolute.group(2) in external:
            replacement = external[absolute.group(2)]
            if replacement == "keep":
                written.append(line)
            else:
                if not os.path.isfile(os.path.join(out, replacement)):
                    raise Failure(f"{path}:{number}: {replacement} is not in {out}")
                written.append(local_source(absolute.group(1), replacement))
        else:
            raise Failure(f"{path}:{number}: cannot follow: {line.strip()}")

    with open(os.path.join(out, name), "w") as text:
        text.writelines(written)


HELPER = """\
# Port budgets count from the mean clock arrival at each clock's registers,
# which in the routed block is that of the register clock pin below, at each
# corner. Set sdc_corner to {corners} before the constraints are read.
set ::mean_arrival_pins {{
{pins}}}

proc at_mean_arrival {{clock}} {{
  if {{![info exists ::sdc_corner] || ![dict exists $::mean_arrival_pins $::sdc_corner $clock]}} {{
    error "at_mean_arrival: set sdc_corner to one of [dict keys $::mean_arrival_pins] before the constraints are read"
  }}
  list -clock $clock -reference_pin [get_pins [dict get $::mean_arrival_pins $::sdc_corner $clock]]
}}
"""


def write_helper(path, arrival_files, corners):
    pins = {}
    for arrival_file in arrival_files:
        with open(arrival_file) as text:
            for line in text:
                match = re.fullmatch(r"(\S+) (\S+) \{?([^{}\s]+)\}?", line.strip())
                if not match:
                    raise Failure(f"{arrival_file}: unparsed line: {line.strip()}")
                corner, clock, pin = match.groups()
                if pins.setdefault(corner, {}).setdefault(clock, pin) != pin:
                    raise Failure(f"{clock} at {corner} has two reference pins, {pins[corner][clock]} and {pin}")
    if sorted(pins) != sorted(corners):
        raise Failure(f"references found for the corners {sorted(pins)}, wanted {sorted(corners)}")
    clocks = {corner: sorted(found) for corner, found in pins.items()}
    if len({tuple(found) for found in clocks.values()}) != 1:
        raise Failure(f"the corners have different clocks: {clocks}")
    lines = "".join(f"  {corner} {{\n" + "".join(f"    {clock} {{{pin}}}\n" for clock, pin in sorted(pins[corner].items()))
                    + "  }\n" for corner in corners)
    with open(path, "w") as text:
        text.write(HELPER.format(corners=", ".join(corners[:-1]) + " or " + corners[-1], pins=lines))
    return clocks[corners[0]]


def main():
    parser = argparse.ArgumentParser(description="Copy a mode's constraints and every file they source into one folder")
    parser.add_argument("sdc", nargs="+", help="the modes' top files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--external", nargs="*", default=[], metavar="PATH=NAME",
                        help="a file outside the project, sourced as NAME from the folder, or kept as it is (keep)")
    parser.add_argument("--drop", nargs="*", default=[], help="leave out lines that hold these words")
    parser.add_argument("--helper", help="name of a port budget helper to write into the folder")
    parser.add_argument("--arrivals", nargs="*", default=[], help="corner, clock and reference pin lines for the helper")
    parser.add_argument("--corners", nargs="*", default=["slow", "typ", "fast"])
    args = parser.parse_args()

    try:
        external = dict(item.split("=", 1) for item in args.external)
        os.makedirs(args.out, exist_ok=True)
        if args.helper:
            clocks = write_helper(os.path.join(args.out, args.helper), args.arrivals, args.corners)
            print(f"handoff_sdc: {args.helper} with the references of {' '.join(clocks)}")
        copied = {}
        dropped = dict.fromkeys(args.drop, 0)
        for sdc in args.sdc:
            copy_tree(sdc, args.out, external, args.drop, copied, dropped)
        unmatched = [pattern for pattern, count in dropped.items() if not count]
        if unmatched:
            raise Failure(f"no line holds {', '.join(unmatched)}")
    except (Failure, ValueError) as error:
        print(f"handoff_sdc: FAIL: {error}")
        return 1
    print(f"handoff_sdc: {len(copied)} files in {args.out}: {' '.join(sorted(copied))}"
          + "".join(f", {count} lines with {pattern} left out" for pattern, count in dropped.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
