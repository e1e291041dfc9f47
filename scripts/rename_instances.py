#!/usr/bin/env python3
"""Copy of a netlist with instances renamed by the 'register SPARE NAME' lines of a metal-only change's edits."""
import argparse
import re
import sys


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--edits", required=True)
    args = parser.parse_args()

    renames = {}
    with open(args.edits) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words and words[0] == "register":
                if len(words) != 3:
                    sys.exit(f"rename_instances: ERROR: register line not understood: {line.strip()}")
                renames[words[1]] = words[2]
    if not renames:
        sys.exit(f"rename_instances: ERROR: {args.edits} names no register")

    text = open(args.netlist).read()
    for old, new in renames.items():
        pattern = re.compile(r"(?m)^(\s*\S+\s+)" + re.escape(verilog_name(old)).replace(r"\ ", r"\s") + r"(?=\s*\()")
        text, count = pattern.subn(lambda match: match.group(1) + verilog_name(new), text)
        if count != 1:
            sys.exit(f"rename_instances: ERROR: instance {old} found {count} times in {args.netlist}")
        if re.search(r"(?m)^\s*\S+\s+" + re.escape(verilog_name(new)).replace(r"\ ", r"\s") + r"(?=\s*\()", text) is None:
            sys.exit(f"rename_instances: ERROR: {new} was not written")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"rename_instances: {len(renames)} instances renamed: {args.out}")


if __name__ == "__main__":
    main()
