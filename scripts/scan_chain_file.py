#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_liberty, read_verilog
from scan_shift import Failure, Tracer


def read_chains(path):
    """Chain number to its entries (name, kind) in shift order."""
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) not in (3, 4) or not words[0].isdigit() or not words[1].isdigit():
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            chain, position, name = int(words[0]), int(words[1]), words[2]
            kind = words[3] if len(words) == 4 else "flop"
            entries = chains.setdefault(chain, [])
            if position != len(entries) + 1:
                raise Failure(f"{path}:{number}: {name} stands at position {position} of chain {chain}, "
                              f"after {len(entries)} entries")
            entries.append((name, kind))
    if not chains:
        raise Failure(f"{path}: no chain")
    if sorted(chains) != list(range(len(chains))):
        raise Failure(f"{path}: chains {sorted(chains)} are not numbered from 0")
    return chains


def shift_order(tracer, module, output, scan_data):
    """Scan input bit that leads to output, and the flops between them in shift order, through sub-modules."""
    drivers = tracer.driver_map(module)
    net, backwards, seen = output, [], set()
    while True:
        if net in seen or net not in drivers:
            raise Failure(f"{module}: the chain behind {output} loops or is cut at {net}")
        seen.add(net)
        kind, *where = drivers[net]
        if kind == "port":
            return net, backwards[::-1]
        if kind == "alias":
            net = where[0]
            continue
        instance, pin = where
        master = tracer.modules[module].instances[instance][0]
        if master in tracer.modules:
            start, inner = shift_order(tracer, master, pin, scan_data)
            backwards += [f"{instance}/{flop}" for flop in reversed(inner)]
            net = tracer.connection(module, instance, start)
            continue
        cell = tracer.cells[master]
        inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
        if scan_data in cell["pins"] and cell["sequential"] and not cell["latch"]:
            backwards.append(instance)
            net = tracer.connection(module, instance, scan_data)
        elif cell["latch"] and "D" in inputs:
            net = tracer.connection(module, instance, "D")
        elif len(inputs) == 1:
            net = tracer.connection(module, instance, inputs[0])
        else:
            raise Failure(f"{module}: the chain behind {output} runs through {instance} ({master})")


def flops(modules, cells, module, prefix=""):
    # Every edge-triggered register below the module, by instance path
    for instance, (master, _) in modules[module].instances.items():
        if master in modules:
            yield from flops(modules, cells, master, f"{prefix}{instance}/")
        elif master in cells and cells[master]["sequential"] and not cells[master]["latch"]:
            yield prefix + instance


def main():
    parser = argparse.ArgumentParser(description="Scan chain file against the chains of a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="stitched netlists of every level")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="chain file: chain, position, instance and its clock or kind")
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--scan-data", required=True)
    parser.add_argument("--registers", nargs="+", default=[],
                        help="files whose 'added NAME' lines name registers that must be on a chain")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        modules = read_verilog(args.netlist)
        cells = read_liberty(args.liberty)
        if args.top not in modules:
            raise Failure(f"no module {args.top} in {args.netlist}")
        top = modules[args.top]
        outputs = top.bits(args.scan_out) if args.scan_out in top.ports else []
        if len(outputs) != len(chains):
            raise Failure(f"{args.chains} has {len(chains)} chains, {args.top} has {len(outputs)} bits of {args.scan_out}")
        required = []
        for path in args.registers:
            with open(path) as text:
                required += re.findall(r"^added (\S+)$", text.read(), flags=re.M)
        if args.registers and not required:
            raise Failure(f"no added register in {', '.join(args.registers)}")
    except (Failure, NetlistError, OSError, ValueError) as error:
        print(f"scan_chain_file: FAIL: {error}")
        return 1

    # Each chain of the file, flop by flop, against the netlist's chain to the
    # scan output of the same number
    tracer = Tracer(modules, cells, args.scan_data)
    position = {}
    order_faults = 0
    lines = []
    for chain, entries in sorted(chains.items()):
        listed = [name for name, kind in entries if kind != "lockup"]
        kinds = Counter(kind for _, kind in entries)
        scan_out = f"{args.scan_out}[{chain}]"
        try:
            length = tracer.segment(args.top, scan_out)[1]
            scan_in, traced = shift_order(tracer, args.top, scan_out, args.scan_data)
        except Failure as error:
            print(f"scan_chain_file: FAIL: {error}")
            return 1
        if scan_in != f"{args.scan_in}[{chain}]":
            lines.append(f"scan_chain_file: {args.label}: chain {chain} leads from {scan_in}, not {args.scan_in}[{chain}]")
            order_faults += 1
        differs = next((index for index, (one, other) in enumerate(zip(listed, traced)) if one != other), None)
        if differs is None and len(listed) != len(traced):
            differs = min(len(listed), len(traced))
        if differs is not None:
            order_faults += 1
            listed_name = listed[differs] if differs < len(listed) else "the end"
            traced_name = traced[differs] if differs < len(traced) else "the end"
            lines.append(f"scan_chain_file: {args.label}: chain {chain} parts from the netlist at flop {differs + 1}: "
                         f"the file has {listed_name}, the netlist {traced_name}")
        detail = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()) if kind != "lockup")
        lines.append(f"scan_chain_file: {args.label}: chain {chain}: {len(listed)} flops ({detail}), "
                     f"{kinds['lockup']} lockup latches, {length} flops traced from {scan_out}")
        for index, name in enumerate(listed, 1):
            if name in position:
                lines.append(f"scan_chain_file: {args.label}: {name} stands on chains {position[name][0]} and {chain}")
                order_faults += 1
            position[name] = (chain, index)

    # Every flop on a chain, and the named registers among them
    every = list(flops(modules, cells, args.top))
    off = sorted(set(every) - set(position))
    unknown = sorted(set(position) - set(every))
    if off:
        lines.append(f"scan_chain_file: {args.label}: {len(off)} flops on no chain, such as {', '.join(off[:3])}")
    if unknown:
        lines.append(f"scan_chain_file: {args.label}: {len(unknown)} entries name no flop of the netlist, "
                     f"such as {', '.join(unknown[:3])}")
    missing = [name for name in required if name not in position]
    for name in required:
        if name in position:
            chain, index = position[name]
            lines.append(f"scan_chain_file: {args.label}: {name} on chain {chain} at flop {index}")
    if missing:
        lines.append(f"scan_chain_file: {args.label}: {len(missing)} added registers on no chain, "
                     f"such as {', '.join(missing[:3])}")

    figures = [("order_faults", order_faults), ("flops_off_chains", len(off) + len(unknown)),
               ("added_registers_off_chains", len(missing))]
    failed = False
    for name, value in figures:
        verdict = "PASS" if value == 0 else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"scan_chain_file_{args.label}_{name} {value} 0 {verdict}")
    lines.append(f"scan_chain_file: {args.label}: {len(chains)} chains, {len(position)} flops, "
                 f"{len(required)} added registers, {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
