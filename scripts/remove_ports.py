#!/usr/bin/env python3
"""Copy of a flat gate netlist with the named output ports turned into inner wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as text:
        netlist = text.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", netlist, re.S)
    if not header:
        sys.exit(f"remove_ports: no module header in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in args.port:
        if name not in ports:
            sys.exit(f"remove_ports: {name} is not a port of {args.netlist}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
        netlist, count = declaration.subn(r"\1wire\2", netlist)
        if count != 1:
            sys.exit(f"remove_ports: found {count} output declarations of {name}")
    kept = [port for port in ports if port not in args.port]
    start, end = header.span(1)
    netlist = netlist[:start] + ", ".join(kept) + netlist[end:]
    with open(args.output, "w") as out:
        out.write(netlist)


if __name__ == "__main__":
    main()
