#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

from netlist import NetlistError, read_liberty, read_verilog
from simulation import SimulationError, simulate

TIMEOUT_S = 3600
EXTRA_CYCLES = 64


class Failure(Exception):
    pass


class Tracer:
    def __init__(self, modules, cells, scan_input):
        self.modules = modules
        self.cells = cells
        self.scan_input = scan_input
        self.drivers = {}
        self.segments = {}

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {bit: ("port", bit) for bit in module.port_bits("input")}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers[target] = ("alias", source)
        for instance, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if master in self.modules:
                    sub = self.modules[master]
                    if sub.ports.get(pin) != "output":
                        continue
                    pin_bits = sub.bits(pin)
                elif master in self.cells:
                    if self.cells[master]["pins"].get(pin) != "output":
                        continue
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                else:
                    raise Failure(f"no Liberty cell or module for {master} ({instance})")
                if len(pin_bits) != len(bits):
                    raise Failure(f"{name}/{instance}: pin {pin} has {len(bits)} bits connected, not {len(pin_bits)}")
                for bit, net in zip(pin_bits, bits):
                    if net in drivers:
                        raise Failure(f"{name}: net {net} has two drivers")
                    drivers[net] = ("pin", instance, bit)
        self.drivers[name] = drivers
        return drivers

    def connection(self, module, instance, pin):
        master, pins = self.modules[module].instances[instance]
        name, _, index = pin.partition("[")
        if name not in pins or not pins[name]:
            raise Failure(f"{module}/{instance} ({master}) has nothing on {name}")
        bits = pins[name]
        if not index:
            return bits[0]
        sub = self.modules[master]
        return bits[sub.bits(name).index(pin)]

    def segment(self, module, output):
        # Scan output bit back to (scan input bit, flop count, inversion, flops from input to output)
        key = (module, output)
        if key in self.segments:
            return self.segments[key]
        drivers = self.driver_map(module)
        net, flops, inverted, seen = output, [], False, set()
        while True:
            if net in seen:
                raise Failure(f"{module}: the chain behind {output} loops at {net}")
            seen.add(net)
            if net.startswith("1'b"):
                raise Failure(f"{module}: the chain behind {output} is cut: {net} is a constant")
            if net not in drivers:
                raise Failure(f"{module}: the chain behind {output} is cut: nothing drives {net}")
            kind, *where = drivers[net]
            if kind == "port":
                break
            if kind == "alias":
                net = where[0]
                continue
            instance, pin = where
            master = self.modules[module].instances[instance][0]
            if master in self.modules:
                start, inner, flip, paths = self.segment(master, pin)
                flops += [f"{instance}/{path}" for path in paths]
                inverted ^= flip
                net = self.connection(module, instance, start)
                continue
            cell = self.cells[master]
            inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
            function = cell["functions"].get(pin, "")
            if self.scan_input in cell["pins"] and cell["sequential"] and not cell["latch"]:
                flops.append(instance)
                inverted ^= function.startswith("!") or function.endswith("N")
                net = self.connection(module, instance, self.scan_input)
            elif cell["latch"] and "D" in inputs:
                net = self.connection(module, instance, "D")
            elif len(inputs) == 1 and function in (inputs[0], f"!({inputs[0]})", f"!{inputs[0]}"):
                inverted ^= function.startswith("!")
                net = self.connection(module, instance, inputs[0])
            elif not inputs:
                raise Failure(f"{module}: the chain behind {output} is cut: tie cell {instance} ({master})")
            else:
                raise Failure(f"{module}: the chain behind {output} runs through {instance} ({master}), "
                              "which is no scan flop, lockup latch, buffer or inverter")
        flops.reverse()
        self.segments[key] = (net, len(flops), inverted, flops)
        return self.segments[key]


def testbench(top, ports, chains, clock, period, held, patterns):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, bits, name in ports:
        span = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "output":
            lines.append(f"  wire {span}{name};")
        elif name == clock:
            lines.append(f"  logic {name} = 1'b0;")
        else:
            lines.append(f"  logic {span}{name} = {held.get(name, 0)};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {top} dut (\n{connections}\n  );", ""]
    for index, (scan_in, scan_out, length, inverted, _) in enumerate(chains):
        pattern = patterns[index]
        lines.append(f"  localparam logic [{len(pattern) - 1}:0] PATTERN_{index} = {len(pattern)}'b{pattern[::-1]};")
        lines.append(f"  integer wrong_{index} = 0;")
    cycles = max(len(pattern) for pattern in patterns)
    lines += ["  integer cycle;", "  initial begin", f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for index, (scan_in, scan_out, length, inverted, _) in enumerate(chains):
        lines.append(f"      if (cycle < {len(patterns[index])}) {scan_in} = PATTERN_{index}[cycle];")
    lines += [f"      #{period / 2:.4f} {clock} = 1'b1;", f"      #{period / 2:.4f} {clock} = 1'b0;"]
    # After rising edge number cycle, the last flop of a chain of length L holds the bit applied L - 1 edges before.
    for index, (scan_in, scan_out, length, inverted, _) in enumerate(chains):
        expected = f"{'~' if inverted else ''}PATTERN_{index}[cycle - {length - 1}]"
        lines.append(f"      if (cycle >= {length - 1} && cycle < {len(patterns[index]) + length - 1} "
                     f"&& {scan_out} !== {expected}) begin")
        lines.append(f"        if (wrong_{index} == 0) $display(\"SCAN first wrong bit on {scan_out} after edge %0d\", cycle);")
        lines.append(f"        wrong_{index} = wrong_{index} + 1;")
        lines.append("      end")
    lines.append("    end")
    for index, (_, scan_out, _, _, _) in enumerate(chains):
        lines.append(f"    $display(\"SCAN {index} %0d\", wrong_{index});")
    lines += ["    $display(\"SCAN done\");", "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def scan_flops(modules, cells, module, scan_input, prefix=""):
    # Every scan flop below the module, by instance path
    for instance, (master, _) in modules[module].instances.items():
        if master in modules:
            yield from scan_flops(modules, cells, master, scan_input, f"{prefix}{instance}/")
        elif master in cells:
            cell = cells[master]
            if scan_input in cell["pins"] and cell["sequential"] and not cell["latch"]:
                yield prefix + instance


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="stitched netlists of every level")
    parser.add_argument("--liberty", nargs="+", required=True, help="for pin directions and cell functions")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory simulation models")
    parser.add_argument("--scan-in", required=True, help="scan input bus")
    parser.add_argument("--scan-out", required=True, help="scan output bus")
    parser.add_argument("--scan-data", required=True, help="scan data pin of the scan flops")
    parser.add_argument("--clock", required=True, help="NAME=PERIOD_NS of the shift clock")
    parser.add_argument("--hold", nargs="*", default=[], help="NAME=VALUE for inputs held other than 0")
    parser.add_argument("--simulator", required=True, help="command taking TOP and a file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        modules = read_verilog(args.netlist)
        cells = read_liberty(args.liberty)
        if args.top not in modules:
            raise Failure(f"no module {args.top} in {args.netlist}")
        top = modules[args.top]
        outputs = [bit for bit in top.bits(args.scan_out)] if args.scan_out in top.ports else []
        if not outputs:
            raise Failure(f"{args.top} has no output {args.scan_out}")
        tracer = Tracer(modules, cells, args.scan_data)
        chains, starts = [], set()
        for scan_out in outputs:
            scan_in, length, inverted, flops = tracer.segment(args.top, scan_out)
            if not scan_in.startswith(args.scan_in + "["):
                raise Failure(f"{scan_out} leads back to input {scan_in}, not to {args.scan_in}")
            if scan_in in starts:
                raise Failure(f"two chains start at {scan_in}")
            if length == 0:
                raise Failure(f"{scan_out} leads back to {scan_in} through no flop")
            starts.add(scan_in)
            chains.append((scan_in, scan_out, length, inverted, flops))
        on_chains = {flop for chain in chains for flop in chain[4]}
        if len(on_chains) != sum(chain[2] for chain in chains):
            raise Failure("a flop stands on two chains")
        off_chains = sorted(set(scan_flops(modules, cells, args.top, args.scan_data)) - on_chains)
        if off_chains:
            raise Failure(f"{len(off_chains)} scan flops stand on no chain, such as {', '.join(off_chains[:3])}")

        generator = random.Random(1)
        patterns = ["".join(generator.choice("01") for _ in range(chain[2] + EXTRA_CYCLES)) for chain in chains]
        name, _, period = args.clock.partition("=")
        held = dict(item.split("=", 1) for item in args.hold)
        ports = [(top.ports[port], len(top.bits(port)), port) for port in top.order]
        os.makedirs(args.work, exist_ok=True)
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        with open(bench, "w") as text:
            text.write(testbench(args.top, ports, chains, name, float(period), held, patterns))
        output = simulate(args.simulator, "scan_shift_tb", args.models + args.netlist + [bench], args.work, "SCAN done",
                          TIMEOUT_S)
        wrong = dict(re.findall(r"^SCAN (\d+) (\d+)$", output, flags=re.M))
    except (Failure, NetlistError, SimulationError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: FAIL: {error}")
        return 1

    failed = False
    for line in re.findall(r"^SCAN first .*$", output, flags=re.M):
        print(f"scan_shift: {line[5:]}")
    for index, (scan_in, scan_out, length, inverted, _) in enumerate(chains):
        count = wrong.get(str(index))
        verdict = "PASS" if count == "0" else "FAIL"
        failed |= verdict == "FAIL"
        print(f"scan_shift: {args.label}: {scan_in} to {scan_out}, {length} flops{', inverting' if inverted else ''}")
        bit = re.sub(r"\W", "", scan_out)
        print(f"scan_shift_{args.label}_{bit}_wrong_bits {count if count is not None else 'none'} 0 {verdict}")
    print(f"scan_shift: {args.label}: {len(chains)} chains, {len(on_chains)} flops, {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
