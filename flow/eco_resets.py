"""ECO patch of release 1.3.2's reset mend, written for the ECO stage from the start layout's netlist."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist import NetlistError, read_verilog  # noqa: E402

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO"}
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate|dlygate4sd\d)_?\d*$")
REGISTER_CELLS = re.compile(r"^sg13g2_(s?dfrbp|dllrq|dlh|slgcp|lgcp)")
MAX_CLOCK_FANOUT = 8
REPAIR_SPAN = 400000         # database units, 400 um

# Registers that the mend moves to the vclk reset whose assertion is synchronized
VCLK_SRST_REGISTERS = [r"u_regs/vclk_in_reset", r"u_pattern/rule_flags\[\d+\]"]
READIES = [r"u_regs/write_ready", r"u_regs/read_ready"]

# New synchronized copies in the capture FIFO: the chain whose last flop they follow, the clock domain's
# registers that may stand beside them, and the register name in the patched RTL
FIFO_COPIES = [
    ("read", "u_capture/u_read_reset/chain[1]", r"u_capture/(read_bin|read_gray|drops)\[\d+\]",
     "u_capture/u_read_reset/delayed"),
    ("write", "u_capture/u_write_reset/chain[1]", r"u_capture/(write_bin|write_gray|drop_bin|drop_gray)\[\d+\]",
     "u_capture/u_write_reset/delayed"),
]
VCLK_CHAIN = "u_crg/u_vclk_reset/chain[1]"
VCLK_DELAYED = "u_crg/u_vclk_reset/delayed"


class Netlist:
    def __init__(self, path, top):
        modules = read_verilog([path])
        if top not in modules:
            raise NetlistError(f"no module {top} in {path}")
        self.module = modules[top]
        self.instances = self.module.instances
        self.driver, self.loads = {}, {}
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.registers = {}
        for name, (master, _) in self.instances.items():
            if REGISTER_CELLS.match(master):
                self.registers.setdefault(name.split("$")[0], name)

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        bits = self.instances[name][1].get(pin)
        if not bits:
            raise NetlistError(f"{name}/{pin} has no net")
        return bits[0]

    def register(self, source):
        if source not in self.registers:
            raise NetlistError(f"no register {source}")
        return self.registers[source]

    def matching(self, pattern):
        found = sorted(name for source, name in self.registers.items() if re.fullmatch(pattern, source))
        if not found:
            raise NetlistError(f"no register matches {pattern}")
        return found

    def tree(self, root):
        """Nets behind root through buffers and inverters, with their inversion against root."""
        parity, todo = {root: 0}, [root]
        while todo:
            net = todo.pop()
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if not PASS_CELLS.match(master):
                    continue
                output = self.instances[name][1].get("Y" if "inv" in master else "X")
                if output and output[0] not in parity:
                    parity[output[0]] = parity[net] ^ ("inv" in master)
                    todo.append(output[0])
        return parity

    def mux_of(self, net):
        """The multiplexer that reads net on a data input, as the synchronizers' test bypass does."""
        found = [name for name, pin in self.loads.get(net, []) if self.master(name).startswith("sg13g2_mux2")
                 and pin in ("A0", "A1")]
        if len(found) != 1:
            raise NetlistError(f"{net} feeds {len(found)} multiplexers, not one")
        return self.net(found[0], "X")


def read_places(path):
    places = {}
    if not path:
        return places
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) \S+ .*\( (-?\d+) (-?\d+) \)", line)
                if found:
                    places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-netlist", required=True, help="netlist of the routed start layout")
    parser.add_argument("--start-def", help="DEF of the start, for the places of its cells")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="esraj_epd")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    start = Netlist(args.start_netlist, args.top)
    new = Netlist(args.new, args.top)
    places = read_places(args.start_def)

    def place(name):
        return places.get(name, (0, 0))

    def centre(names):
        points = [place(name) for name in names]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # RESET TREES
    # The vclk reset's first copy (asynchronous assertion) and its second (synchronized assertion), each from the
    # multiplexer that bypasses its synchronizer in test mode, through the buffers and inverters of its tree.
    vclk_rst = start.tree(start.mux_of(VCLK_CHAIN))
    vclk_rst[VCLK_CHAIN] = 0
    vclk_srst = start.tree(start.mux_of(VCLK_DELAYED))

    def srst_net(parity, near):
        """The tree net of the synchronized copy with a pin nearest to a point, at the inversion asked."""
        best = None
        for net, inverted in vclk_srst.items():
            if inverted != parity:
                continue
            pins = [name for name, _ in start.loads.get(net, [])] + [start.driver[net][0]] if net in start.driver else []
            for name in pins:
                distance = math.dist(place(name), near)
                if best is None or distance < best[0]:
                    best = (distance, net)
        if best is None:
            raise NetlistError("no net of the synchronized vclk reset at the inversion needed")
        return best[1]

    added, cells, moves, changed = [], [], [], set()

    def move(cell, pin, reference):
        moves.append((cell, pin, reference))
        if start.master(cell).startswith(("sg13g2_dfrbp", "sg13g2_sdfrbp")):
            changed.add(cell)

    # A gate that drives a reset tree of its own reads the synchronized copy at the root of its tree, so that
    # the recovery paths through both trees stay as short as the first copy's were.
    srst_root = start.mux_of(VCLK_DELAYED)

    def move_to_srst(cell, pin):
        net = start.net(cell, pin)
        if net == VCLK_CHAIN:
            move(cell, pin, f"net {{{VCLK_DELAYED}}}")
        elif net in vclk_rst and vclk_rst[net] == 0:
            move(cell, pin, f"net {{{srst_root}}}")
        else:
            raise NetlistError(f"{cell}/{pin} is not on the vclk reset, or reads it inverted")

    # REGISTERS READ BY ACLK LOGIC
    # Each register takes the tree net nearest to it, and the registers on one net share one new buffer.
    for pattern in VCLK_SRST_REGISTERS:
        for name in start.matching(pattern):
            net = start.net(name, "RESET_B")
            if vclk_rst.get(net) != 0:
                raise NetlistError(f"{name} is not reset by the vclk reset")
            move(name, "RESET_B", f"net {{{srst_net(0, place(name))}}}")

    # AXI READIES
    # Their reset is the AND of the aclk and vclk resets; only its vclk input moves.
    gates = set()
    for pattern in READIES:
        for name in start.matching(pattern):
            net = start.net(name, "RESET_B")
            while start.driver.get(net) and PASS_CELLS.match(start.master(start.driver[net][0])):
                net = start.net(start.driver[net][0], "A")
            gates.add(start.driver[net][0])
    for gate in sorted(gates):
        pins = [pin for pin, bits in start.instances[gate][1].items() if pin not in OUTPUT_PINS and bits
                and bits[0] in vclk_rst]
        if len(pins) != 1:
            raise NetlistError(f"the readies' reset gate {gate} has {len(pins)} inputs on the vclk reset")
        move_to_srst(gate, pins[0])

    # CAPTURE FIFO
    # Each side's copy of the other side's reset moves from the synchronizer's last chain flop to a new flop
    # after it. The cells that read the chain flop read the new flop instead, and where they or the cells that
    # they drive also read the vclk reset, they read its synchronized copy.
    for side, chain, neighbours, source in FIFO_COPIES:
        new_name = new.register(source)
        master = new.master(new_name)
        chain_flop = start.register(chain.split("$")[0])
        anchor = None
        for candidate in sorted(start.matching(neighbours), key=lambda name: math.dist(place(name), place(chain_flop))):
            leaf = start.driver.get(start.net(candidate, "CLK"))
            if leaf is None or "clkbuf" not in leaf[0]:
                continue
            parent = [bits[0] for pin, bits in start.instances[leaf[0]][1].items() if pin not in OUTPUT_PINS and bits]
            if len(parent) == 1 and len(start.loads.get(parent[0], [])) < MAX_CLOCK_FANOUT:
                anchor = candidate
                break
        if anchor is None:
            raise NetlistError(f"no register beside the {side} side's copy has a clock leaf with room")
        added.append((new_name, master, anchor))
        tie = f"{side}_tie"
        cells.append((tie, "sg13g2_tiehi", [("L_HI", f"new {{{args.prefix}_{side}_high}}")]))
        moves.append((new_name, "D", f"start {{{chain}}}"))
        moves.append((new_name, "RESET_B", f"new {{{args.prefix}_{side}_high}}"))

        readers = [name for name, pin in start.loads.get(chain, [])
                   if not REGISTER_CELLS.match(start.master(name))]
        if not readers:
            raise NetlistError(f"nothing but registers reads {chain}")
        for reader in readers:
            for pin, bits in start.instances[reader][1].items():
                if pin in OUTPUT_PINS or not bits:
                    continue
                if bits[0] == chain:
                    moves.append((reader, pin, f"added {{{new_name}}} Q"))
                elif side == "read" and bits[0] in vclk_rst:
                    move_to_srst(reader, pin)
            if side != "read":
                continue
            output = [bits[0] for pin, bits in start.instances[reader][1].items() if pin in OUTPUT_PINS and bits]
            for cell, _ in start.loads.get(output[0], []) if output else []:
                if REGISTER_CELLS.match(start.master(cell)) or PASS_CELLS.match(start.master(cell)):
                    continue
                for pin, bits in start.instances[cell][1].items():
                    if pin not in OUTPUT_PINS and bits and bits[0] in vclk_rst:
                        move_to_srst(cell, pin)

    # PATCH
    with open(args.output, "w") as out:
        out.write(f"# generated by flow/eco_resets.py from {os.path.basename(args.start_netlist)} and "
                  f"{os.path.basename(args.new)}\n")
        out.write("set eco_changed {" + " ".join(f"{{{name}}}" for name in sorted(changed)) + "}\n")
        out.write("set eco_added {\n")
        for name, master, anchor in added:
            out.write(f"  {{{name}}} {master} {{CLK {{{anchor}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, master, pins in cells:
            out.write(f"  {{{name}}} {master} {{\n")
            for pin, reference in pins:
                out.write(f"    {pin} {{{reference}}}\n")
            out.write("  }\n")
        out.write("}\n")
        out.write("set eco_register_pins {\n")
        for cell, pin, reference in moves:
            out.write(f"  {{{cell}}} {pin} {{{reference}}}\n")
        out.write("}\n")

    # CELLS LEFT WITHOUT A LOAD
    # A start net whose every load moves loses its driver, and so on back through buffers and inverters, as the
    # stage removes them.
    moved_pins = {(cell, pin) for cell, pin, _ in moves}
    removed, todo = [], [start.net(cell, pin) for cell, pin, _ in moves if cell in start.instances]
    while todo:
        net = todo.pop()
        loads = [load for load in start.loads.get(net, []) if load not in moved_pins
                 and start.master(load[0]) != "sg13g2_antennanp" and load[0] not in removed]
        driver = start.driver.get(net)
        if loads or driver is None or driver[0] in removed or not PASS_CELLS.match(start.master(driver[0])):
            continue
        removed.append(driver[0])
        todo += [bits[0] for pin, bits in start.instances[driver[0]][1].items() if pin not in OUTPUT_PINS and bits]

    # REPAIR ALLOWANCE
    # The moved reset pins lie far apart, so the repair buffers the new nets by their length: one buffer for
    # every REPAIR_SPAN of a new net's half perimeter over the start's places, one for every group of loads past
    # the fanout limit, and one hold buffer for each new register.
    spans = {}
    for cell, pin, reference in moves:
        kind = reference.split()[0]
        if kind == "net":
            key = reference
            root = start.driver.get(reference.split("{")[1].rstrip("}"), (cell, None))[0]
        elif kind == "added":
            key = reference
            root = start.register(reference.split("{")[1].split("}")[0].split("$")[0].replace("/delayed", "/chain[1]"))
        else:
            continue
        spans.setdefault(key, [place(root)]).append(place(cell))
    repair = len(added)
    for points in spans.values():
        xs, ys = [x for x, _ in points], [y for _, y in points]
        repair += math.ceil((max(xs) - min(xs) + max(ys) - min(ys)) / REPAIR_SPAN)
        repair += (len(points) - 2) // (MAX_CLOCK_FANOUT - 1)

    # SUMMARY
    # Targets of the ECO's size: the patch's cells with the repair allowance above, the cells that it leaves
    # without a load with half as many again for their repair and hold buffers, and the nets that it makes,
    # empties or moves pins of, with as many again for the start's nets that the router moves aside.
    reused = {reference for _, _, reference in moves if reference.startswith("net ")}
    patch_nets = len(cells) + len(added) + len(reused)
    patch_cells = len(added) + len(cells) + len(reused)
    with open(args.summary, "w") as out:
        out.write(f"registers added {len(added)}\n")
        out.write(f"registers changed {len(changed)}\n")
        out.write(f"cells in new cones {len(cells)}\n")
        out.write("cone inputs 0\n")
        out.write(f"nets of the patch {patch_nets}\n")
        out.write(f"nets of the start reused {len(reused)}, each behind a new buffer\n")
        out.write(f"cells of the old cones read by nothing else {len(removed)}\n")
        out.write(f"nets of the old cones read by nothing else {len(removed)}\n")
        out.write(f"groups of new registers {len(added)}, each on a new clock leaf\n")
        out.write(f"pins moved {len(moves)}\n")
        out.write(f"repair allowance {repair}\n")
        out.write(f"goal cells_added {patch_cells + len(added) + repair}\n")
        out.write(f"goal cells_removed {len(removed) * 3 // 2}\n")
        out.write(f"goal nets_rerouted {(patch_nets + len(removed) + len(moves)) * 2}\n")
        for name, _, _ in added:
            out.write(f"added {name}\n")
        for name in sorted(changed):
            out.write(f"changed {name}\n")
    print("".join(open(args.summary).readlines()[:10]), end="")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"eco_resets: {error}")
