#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

from netlist import NetlistError, read_verilog
from simulation import SimulationError, simulate

TIMEOUT_S = 1800


class Failure(Exception):
    pass


def ports_of(top, paths):
    for path in paths:
        with open(path) as source:
            text = source.read()
        header = re.search(rf"\bmodule\s+{top}\b(.*?)\)\s*;", text, flags=re.S)
        if not header:
            continue
        declaration = re.compile(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(\[[^\]]*\])?\s*(\w+)")
        if re.search(r"\b(input|output|inout)\b", header.group(1)):
            found = declaration.findall(re.sub(r"//[^\n]*", "", header.group(1)))
        else:
            module = read_verilog([path])[top]
            found = [(module.ports[name], f"[{module.ranges[name][0]}:{module.ranges[name][1]}]"
                      if name in module.ranges else "", name) for name in module.order]
        ports = []
        for direction, span, name in found:
            width = 1
            if span:
                bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", span)
                if not bounds:
                    raise Failure(f"{path}: width of port {name} is not a literal range: {span}")
                width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
            ports.append((direction, width, name))
        if not ports:
            raise Failure(f"{path}: module {top} has no ports")
        return ports
    raise Failure(f"no file defines module {top}")


def testbench(top, ports, clocks, resets, held, watched, reset_cycles, check_cycles):
    names = {name for _, _, name in ports}
    for name in list(clocks) + resets + list(held):
        if name not in names:
            raise Failure(f"{top} has no port {name}")
    first = next(iter(clocks))
    slowest = max(clocks.values())
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    for direction, width, name in ports:
        span = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {span}{name};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
            lines.append(f"  always #{clocks[name] / 2:.4f} {name} = ~{name};")
        elif name in resets:
            lines.append(f"  logic {name} = 1'b0;")
        else:
            lines.append(f"  logic {span}{name} = {held.get(name, 0)};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    for name in watched:
        lines.append(f"  integer unknown_{name} = 0;")
    lines.append("  initial begin")
    lines.append(f"    #({reset_cycles} * {slowest:.4f} + {clocks[first] / 4:.4f});")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append(f"    repeat ({check_cycles}) begin")
    lines.append(f"      @(negedge {first});")
    for name in watched:
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append(f"        if (unknown_{name} == 0) $display(\"RESET_X first unknown {name} = %b at %t\", {name}, $time);")
        lines.append(f"        unknown_{name} = unknown_{name} + 1;")
        lines.append("      end")
    lines.append("    end")
    for name in watched:
        lines.append(f"    $display(\"RESET_X {name} %0d\", unknown_{name});")
    lines.append("    $display(\"RESET_X done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Control outputs must be known after reset, from an unknown start")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="design sources, cell and memory models")
    parser.add_argument("--clock", nargs="+", required=True, help="NAME=PERIOD_NS; the first paces the checks")
    parser.add_argument("--reset", nargs="+", required=True, help="active-low resets, released together")
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE for inputs held other than 0")
    parser.add_argument("--watch", required=True, help="regular expression for the control outputs")
    parser.add_argument("--reset-cycles", type=int, default=16, help="of the slowest clock")
    parser.add_argument("--cycles", type=int, default=64, help="cycles of the first clock checked after release")
    parser.add_argument("--simulator", required=True, help="command taking TOP and a file list")
    parser.add_argument("--work", required=True, help="folder for the testbench and the log")
    parser.add_argument("--label", required=True, help="name used in the figures")
    args = parser.parse_args()

    try:
        clocks = {}
        for item in args.clock:
            name, _, period = item.partition("=")
            clocks[name] = float(period)
        held = dict(item.split("=", 1) for item in args.hold)
        sources = [path for path in args.files if path.endswith((".v", ".sv"))]
        for path in args.files:
            if not os.path.isfile(path):
                raise Failure(f"cannot read {path}")
        ports = ports_of(args.top, sources)
        watched = [name for direction, _, name in ports if direction == "output" and re.search(args.watch, name)]
        if not watched:
            raise Failure(f"no output of {args.top} matches {args.watch}")

        os.makedirs(args.work, exist_ok=True)
        bench = os.path.join(args.work, "reset_x_tb.sv")
        with open(bench, "w") as text:
            text.write(testbench(args.top, ports, clocks, args.reset, held, watched, args.reset_cycles, args.cycles))
        output = simulate(args.simulator, "reset_x_tb", args.files + [bench], args.work, "RESET_X done", TIMEOUT_S)
        counts = dict(re.findall(r"^RESET_X (\w+) (\d+)$", output, flags=re.M))
    except (Failure, NetlistError, SimulationError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"reset_x_check: FAIL: {error}")
        return 1

    failed = False
    for line in re.findall(r"^RESET_X first .*$", output, flags=re.M):
        print(f"reset_x_check: {line[8:]}")
    for name in watched:
        if name not in counts:
            print(f"reset_x_{args.label}_{name} none 0 FAIL")
            failed = True
            continue
        verdict = "PASS" if counts[name] == "0" else "FAIL"
        failed |= verdict == "FAIL"
        print(f"reset_x_{args.label}_{name} {counts[name]} 0 {verdict}")
    print(f"reset_x_check: {args.label}: {len(watched)} outputs over {args.cycles} cycles after reset, "
          f"{'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
