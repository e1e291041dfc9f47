"""Functional patch between two synthesized netlists of the top, for the ECO stage."""
import argparse
import functools
import hashlib
import itertools
import operator
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from netlist import NetlistError, read_liberty, read_verilog  # noqa: E402


WORD_BITS = 512
MASK = (1 << WORD_BITS) - 1


def leaf_word(text):
    digest = b"".join(hashlib.sha256(f"{text} {k}".encode()).digest() for k in range(WORD_BITS // 256))
    return int.from_bytes(digest, "big") & MASK


FUNCTION_TOKENS = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]")
WORD_OPERATIONS = {"^": operator.xor, "*": operator.and_, "+": operator.or_}
SMT_OPERATORS = {"^": "xor", "*": "and", "+": "or"}


# Liberty's precedence, from the top: !, ^, *, +
def parse_function(function, leaf, constant, invert, combine):
    tokens = FUNCTION_TOKENS.findall(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position == len(tokens):
            raise NetlistError(f"unfinished function {function}")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return invert(primary())
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced function {function}")
            return value
        if token in ("0", "1"):
            return constant(token == "1")
        return leaf(token)

    def chain(symbol, lower):
        values = [lower()]
        while peek() == symbol:
            take()
            values.append(lower())
        return values[0] if len(values) == 1 else combine(symbol, values)

    def xor():
        return chain("^", primary)

    def conjunction():
        return chain("*", xor)

    def disjunction():
        return chain("+", conjunction)

    value = disjunction()
    if position != len(tokens):
        raise NetlistError(f"unparsed function {function}")
    return value


def evaluate(function, words):
    def leaf(token):
        if token not in words:
            raise NetlistError(f"function {function} reads {token}, which is not connected")
        return words[token]

    return parse_function(function, leaf, lambda one: MASK if one else 0, lambda value: ~value & MASK,
                          lambda symbol, values: functools.reduce(WORD_OPERATIONS[symbol], values))


def smt_function(function, terms):
    return parse_function(function, lambda token: terms[token], lambda one: "true" if one else "false",
                          lambda term: f"(not {term})",
                          lambda symbol, values: f"({SMT_OPERATORS[symbol]} {' '.join(values)})")


def differing(pairs, old, new, solver, inverted=False, moved=None):
    """Pairs of (old net, new net) whose functions, or with inverted the old net's complement and the new
    net's function, a solver finds different or cannot decide. Moved maps an old cell's pin to the new
    net that it reads instead."""
    lines, leaves, checks = [], set(), []
    old.terms.clear()
    new.terms.clear()
    for old_net, new_net in pairs:
        checks.append((old.term(old_net, "o", lines, leaves, moved, new), new.term(new_net, "n", lines, leaves)))
    script = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + lines
    for old_term, new_term in checks:
        if inverted:
            old_term = f"(not {old_term})"
        script += ["(push)", f"(assert (distinct {old_term} {new_term}))", "(check-sat)", "(pop)"]
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(script) + "\n", capture_output=True,
                            text=True, timeout=1800)
    answers = result.stdout.split()
    if len(answers) != len(checks) or set(answers) - {"sat", "unsat", "unknown"}:
        raise NetlistError(f"the solver gave {len(answers)} answers for {len(checks)} checks: {result.stderr[:200]}")
    return [pair for pair, answer in zip(pairs, answers) if answer != "unsat"]


def leaf_text(design, net):
    name, pin, index = design.driver[net]
    return f"port {pin}" if name == "port" else f"boundary {design.label(name)} {pin} {index}"


def leaf_term(text):
    return "leaf_" + hashlib.sha1(text.encode()).hexdigest()[:16]


word_functions = {}


def word_function(function):
    """A cell function compiled to act on words of any width, given their mask."""
    if function not in word_functions:
        word_functions[function] = parse_function(
            function, lambda token: lambda words, mask: words[token],
            lambda one: (lambda words, mask: mask) if one else (lambda words, mask: 0),
            lambda inner: lambda words, mask: ~inner(words, mask) & mask,
            lambda symbol, values: lambda words, mask: functools.reduce(
                WORD_OPERATIONS[symbol], [value(words, mask) for value in values]))
    return word_functions[function]


def cone_order(design, root):
    """Combinational nets of a cone, inputs first, and the leaves where it stops."""
    order, leaves, seen, stack = [], set(), set(), [(root, False)]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if net.startswith("1'b") or driver is None or driver[0] == "port" or design.boundary(driver[0]):
            if driver is None and not net.startswith("1'b"):
                raise NetlistError(f"undriven net {net}")
            leaves.add(net)
            continue
        stack.append((net, True))
        stack += [(input_net, False) for input_net in design.register_inputs(driver[0]).values()]
    return order, leaves


def cone_words(design, order, words, mask):
    for net in order:
        name, pin, _ = design.driver[net]
        master, pins = design.instances[name]
        inputs = {p: words[design.net(bits[0])] for p, bits in pins.items()
                  if design.cells[master]["pins"].get(p) == "input" and bits}
        words[net] = word_function(design.cells[master]["functions"][pin])(inputs, mask)
    return words


def sampled_words(design, leaves, samples):
    """Words of cone leaves: the random words, then one bit for each counterexample found so far."""
    mask = (1 << (WORD_BITS + len(samples))) - 1
    words = {}
    for net in leaves:
        if net.startswith("1'b"):
            words[net] = mask if net.endswith("1") else 0
            continue
        text = leaf_text(design, net)
        words[net] = leaf_word(text) | sum(1 << (WORD_BITS + index) for index, sample in enumerate(samples)
                                           if sample.get(text))
    return words, mask


def prove_substituted(start, old_net, replaced, new, new_net, solver):
    """None if the old net's cone, with the nets in replaced read from the new design instead, equals the
    new net; otherwise the leaf values of a counterexample, or {} where the solver cannot decide."""
    lines, leaves, texts, memo = [], set(), {}, {}
    new.terms.clear()

    def old_term(net):
        if net in replaced:
            return new.term(replaced[net], "n", lines, leaves)
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            result = "true" if net.endswith("1") else "false"
        else:
            name, pin, _ = start.driver[net]
            if name == "port" or start.boundary(name):
                result = leaf_term(leaf_text(start, net))
                leaves.add(result)
            else:
                master, pins = start.instances[name]
                words = {p: old_term(start.net(bits[0])) for p, bits in pins.items()
                         if start.cells[master]["pins"].get(p) == "input" and bits}
                result = f"s_{len(memo)}"
                lines.append(f"(define-fun {result} () Bool {smt_function(start.cells[master]['functions'][pin], words)})")
        memo[net] = result
        return result

    old_root = old_term(old_net)
    new_root = new.term(new_net, "n", lines, leaves)
    for design, roots in ((start, [old_net]), (new, [new_net] + list(replaced.values()))):
        for root in roots:
            for leaf in cone_order(design, root)[1]:
                if not leaf.startswith("1'b"):
                    texts[leaf_term(leaf_text(design, leaf))] = leaf_text(design, leaf)
    ordered = sorted(leaves)
    script = ["(set-option :produce-models true)"] + [f"(declare-const {leaf} Bool)" for leaf in ordered] + lines
    script += [f"(assert (distinct {old_root} {new_root}))", "(check-sat)"]
    if ordered:
        script.append(f"(get-value ({' '.join(ordered)}))")
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(script) + "\n", capture_output=True,
                            text=True, timeout=1800)
    answer = result.stdout.split(None, 1)
    if not answer or answer[0] not in ("sat", "unsat", "unknown"):
        raise NetlistError(f"the solver gave no answer: {result.stderr[:200]}")
    if answer[0] == "unsat":
        return None
    if answer[0] == "unknown":
        return {}
    values = re.findall(r"\((leaf_[0-9a-f]+) (true|false)\)", answer[1] if len(answer) > 1 else "")
    return {texts[leaf]: value == "true" for leaf, value in values if leaf in texts}


class Design:
    def __init__(self, path, top, cells, registers):
        module = read_verilog([path])[top]
        self.cells = cells
        self.ports = module.ports
        self.port_bits = {port: module.bits(port) for port in module.ports}
        self.instances = module.instances
        self.source = registers
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.alias[a] = b
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            directions = self.pin_directions(master)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    net = self.net(bit)
                    if directions.get(pin) == "output":
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
        for port, direction in self.ports.items():
            for bit in module.bits(port):
                net = self.net(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit, 0)
                else:
                    self.loads.setdefault(net, []).append(("port", bit, 0))
        self.signatures = {}
        self.shapes = {}
        self.terms = {}

    def pin_directions(self, master):
        if master in self.cells:
            return self.cells[master]["pins"]
        raise NetlistError(f"no Liberty or LEF pins for {master}")

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def boundary(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or cell["clock_gate"] or cell.get("macro", False)

    def label(self, name):
        return self.source.get(name, name)

    # Value of a net under random words at every register, port, macro output and constant. Leaves take
    # their words from their names, so that both netlists see the same inputs and equal functions give
    # equal words; the equivalence check later proves what this only samples.
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        if net.startswith("1'b"):
            value = MASK if net.endswith("1") else 0
        elif net not in self.driver:
            raise NetlistError(f"undriven net {net}")
        else:
            name, pin, index = self.driver[net]
            if name == "port":
                value = leaf_word(f"port {pin}")
            elif self.boundary(name):
                value = leaf_word(f"boundary {self.label(name)} {pin} {index}")
            else:
                master, pins = self.instances[name]
                function = self.cells[master]["functions"].get(pin)
                if function is None:
                    raise NetlistError(f"no function for {master}/{pin}")
                words = {p: self.signature(self.net(bits[0])) for p, bits in pins.items()
                         if self.cells[master]["pins"].get(p) == "input" and bits}
                value = evaluate(function, words)
        self.signatures[net] = value
        return value

    # Structure of a net's fan-in cone, for the quick test of equal cones
    def shape(self, net):
        if net in self.shapes:
            return self.shapes[net]
        if net.startswith("1'b") or net not in self.driver:
            text = net
        else:
            name, pin, index = self.driver[net]
            if name == "port":
                text = f"port {pin}"
            elif self.boundary(name):
                text = f"boundary {self.label(name)} {pin} {index}"
            else:
                master, pins = self.instances[name]
                inputs = sorted((p, self.shape(self.net(bits[0]))) for p, bits in pins.items()
                                if self.cells[master]["pins"].get(p) == "input" and bits)
                text = f"cell {master} {pin} {inputs}"
        self.shapes[net] = hashlib.sha1(text.encode()).hexdigest()
        return self.shapes[net]

    # SMT-LIB terms of a net's cone, one definition a net
    def term(self, net, prefix, lines, leaves, moved=None, other=None):
        key = (prefix, net)
        if key in self.terms:
            return self.terms[key]
        if net.startswith("1'b"):
            result = "true" if net.endswith("1") else "false"
        else:
            name, pin, index = self.driver[net]
            if name == "port" or self.boundary(name):
                label = f"port {pin}" if name == "port" else f"boundary {self.label(name)} {pin} {index}"
                result = "leaf_" + hashlib.sha1(label.encode()).hexdigest()[:16]
                leaves.add(result)
            else:
                master, pins = self.instances[name]
                words = {p: other.term(moved[name, p], "n", lines, leaves) if moved and (name, p) in moved
                         else self.term(self.net(bits[0]), prefix, lines, leaves, moved, other)
                         for p, bits in pins.items() if self.cells[master]["pins"].get(p) == "input" and bits}
                result = f"{prefix}_{len(self.terms)}"
                lines.append(f"(define-fun {result} () Bool {smt_function(self.cells[master]['functions'][pin], words)})")
        self.terms[key] = result
        return result

    def register_inputs(self, name):
        master, pins = self.instances[name]
        directions = self.pin_directions(master)
        return {pin: self.net(bits[0]) for pin, bits in pins.items() if directions.get(pin) != "output" and bits}

    # Every bit of every input, for blocks and macros with bus pins
    def input_nets(self, name, skip=()):
        master, pins = self.instances[name]
        directions = self.pin_directions(master)
        return [self.net(bit) for pin, bits in pins.items() if directions.get(pin) != "output" and pin not in skip
                for bit in bits]


def read_registers(path):
    registers = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[1] == "kept":
                registers[fields[2]] = fields[0]
    return registers


def cone_leaves(design, net, depth=12):
    found, todo, seen = set(), [(net, 0)], set()
    while todo:
        net, level = todo.pop()
        if net in seen or net.startswith("1'b") or net not in design.driver:
            continue
        seen.add(net)
        name, pin, _ = design.driver[net]
        if name == "port" or design.boundary(name) or level >= depth:
            found.add(design.label(name) if name != "port" else pin)
            continue
        todo += [(input_net, level + 1) for input_net in design.register_inputs(name).values()]
    return found


def clock_tree_nets(design, clock_pins):
    """Nets that reach a clock or reset pin, through buffers and inverters."""
    todo = [net for net, loads in design.loads.items()
            if any(pin in clock_pins for name, pin, _ in loads if name != "port")]
    found = set()
    while todo:
        net = todo.pop()
        if net in found:
            continue
        found.add(net)
        name = design.driver.get(net, ("port",))[0]
        if name != "port" and not design.boundary(name):
            inputs = list(design.register_inputs(name).values())
            if len(inputs) == 1:
                todo += inputs
    return found


def def_net_names(path):
    names = {}
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.startswith("    - "):
                name = line.split()[1]
                names[name.replace("\\", "")] = name
    return names


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="cells taken as boundaries of a cone")
    parser.add_argument("--top", default="esraj_epd")
    parser.add_argument("--clock-pins", nargs="*", default=["CLK", "RESET_B"])
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--start-def", help="routed start layout, whose nets the patch may reuse")
    parser.add_argument("--start-netlist", help="netlist of the start layout, to find the nets to reuse in, "
                        "where the old netlist's names do not name the layout's nets")
    parser.add_argument("--reuse-inverted", action="store_true",
                        help="also reuse a start net whose complement a cone needs, through an inverter")
    parser.add_argument("--rewire-in-place", action="store_true",
                        help="keep the cells of an old cone that the change leaves as they were, and move only "
                        "their pins that read changed logic")
    parser.add_argument("--substitute", action="store_true",
                        help="keep an old cone whole where the new one reads some of its nets from elsewhere, "
                        "and copy only the cells that other logic still reads as they were")
    parser.add_argument("--prefix", default="eco", help="first word of the names of new nets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    for macro in args.macros:
        if macro not in cells:
            raise NetlistError(f"no Liberty for macro {macro}")
        cells[macro]["macro"] = True
    old = Design(args.old, args.top, cells, read_registers(args.old_registers))
    new = Design(args.new, args.top, cells, read_registers(args.new_registers))
    old_by_source = {source: name for name, source in old.source.items()}

    # CHANGED REGISTERS
    # A register input is unchanged if its cone has the same structure, changed if random words tell the
    # two apart, and otherwise the solver decides; an undecided input counts as changed.
    added, changed, renamed, undecided = [], set(), [], []
    for name, source in sorted(new.source.items()):
        if source not in old_by_source:
            added.append(name)
            continue
        old_name = old_by_source[source]
        if old_name != name:
            renamed.append((old_name, name))
        old_inputs = old.register_inputs(old_name)
        new_inputs = new.register_inputs(name)
        if set(old_inputs) != set(new_inputs):
            changed.add(name)
            continue
        for pin, net in new_inputs.items():
            if old.shape(old_inputs[pin]) == new.shape(net):
                continue
            if old.signature(old_inputs[pin]) != new.signature(net):
                changed.add(name)
            else:
                undecided.append((name, old_inputs[pin], net))
    if undecided:
        found = differing([(o, n) for _, o, n in undecided], old, new, args.solver)
        changed |= {name for name, o, n in undecided if (o, n) in found}
    changed = sorted(changed)
    print(f"register inputs decided by the solver: {len(undecided)}")
    new_sources = set(new.source.values())
    removed = [name for source, name in old_by_source.items() if source not in new_sources]
    if renamed:
        raise NetlistError(f"registers renamed by synthesis: {renamed[:4]}")
    if removed:
        raise NetlistError(f"registers removed by the patch: {removed[:4]}")

    # Ports and macro inputs must keep their functions
    endpoints = []
    for name, (master, pins) in new.instances.items():
        if not cells[master].get("macro"):
            continue
        old_master, old_pins = old.instances[name]
        for pin, bits in pins.items():
            if cells[master]["pins"].get(pin) == "input":
                for index, bit in enumerate(bits):
                    endpoints.append((f"{name}/{pin}[{index}]", old.net(old_pins[pin][index]), new.net(bit)))
    for port, direction in new.ports.items():
        if direction == "output":
            for bit in new.port_bits[port]:
                endpoints.append((bit, old.net(bit), new.net(bit)))
    endpoints = [(label, o, n) for label, o, n in endpoints if old.shape(o) != new.shape(n)]
    found = differing([(o, n) for _, o, n in endpoints], old, new, args.solver) if endpoints else []
    for label, o, n in endpoints:
        if (o, n) in found:
            raise NetlistError(f"{label} changes, which the ECO does not cover")

    # NEW CONES
    # Every combinational cell behind the data pins of added and changed registers.
    cone, order, nets = set(), [], {}
    leaves = {}

    # Logic that the old netlist already has, on a net that the start layout
    # still holds by the same name, is reused rather than built again.
    # A net of equal function is found by its random words and confirmed by the solver.
    # The start's own netlist, where given, stands in for the old netlist here, and its
    # clock and reset trees are left alone.
    start = Design(args.start_netlist, args.top, cells, old.source) if args.start_netlist else old
    reusable, complements, by_word, by_complement = {}, {}, {}, {}
    if args.start_def:
        layout_nets = def_net_names(args.start_def)
        trees = clock_tree_nets(start, args.clock_pins) if args.start_netlist else set()
        for net, driver in start.driver.items():
            if driver[0] != "port" and not start.boundary(driver[0]) and net in layout_nets and net not in trees:
                reusable.setdefault(start.shape(net), layout_nets[net])
                by_word.setdefault(start.signature(net), net)
                if args.reuse_inverted:
                    by_complement.setdefault(~start.signature(net) & MASK, net)
        layout_to_old = {layout: net for net, layout in layout_nets.items()}
    reused, complemented = {}, {}

    # OLD CONES UNDER A SUBSTITUTION
    # Many changed registers keep the function of their old cone with a few of
    # its nets read from elsewhere. Leaves that the new cone lacks are first
    # read from those that it has instead, bit by bit: the same bus turned, or
    # another bus. Where that is not yet the new function, one net of the old
    # cone is cut and read from a net of the new design; two evaluations of
    # the cone, with the cut net at 0 and at 1, tell what that net must be.
    # Each register is proved, and a counterexample joins the random words,
    # so that a rare case found once is seen by every later search.
    substituted, moves, copy_cells, modified, copy_reads = {}, [], [], set(), set()
    if args.substitute:
        new_by_source = {source: name for name, source in new.source.items()}
        widths = {}
        for source in new.source.values():
            found = re.fullmatch(r"(.*)\[(\d+)\]", source)
            if found:
                widths[found.group(1)] = max(widths.get(found.group(1), 0), int(found.group(2)) + 1)

        def leaf_key(design, net):
            name, pin, _ = design.driver[net]
            return None if name == "port" else (design.label(name), pin)

        def bus_bit(label):
            found = re.fullmatch(r"(.*)\[(\d+)\]", label)
            return (found.group(1), int(found.group(2))) if found else (label, None)

        def leaf_tables(old_keys, new_keys):
            missing, extra = {}, {}
            for keys, table in ((old_keys - new_keys, missing), (new_keys - old_keys, extra)):
                for label, pin in keys:
                    bus, bit = bus_bit(label)
                    if bit is not None:
                        table.setdefault((bus, pin), {})[bit] = label
            # A turned bus moves either the bits that the new cone lacks or all of them
            partial, whole = {}, {}
            for bus, pin in [key for key in missing if key in extra]:
                width = widths.get(bus, 0)
                turn = max(range(1, width), key=lambda step: (
                    len({(bit + step) % width for bit in missing[bus, pin]} & set(extra[bus, pin])), -step))
                for label, other in old_keys:
                    bit = bus_bit(label)[1] if bus_bit(label)[0] == bus and other == pin else None
                    if bit is not None:
                        whole[label, pin] = (f"{bus}[{(bit + turn) % width}]", pin)
                        if bit in missing[bus, pin]:
                            partial[label, pin] = whole[label, pin]
                del missing[bus, pin], extra[bus, pin]
            if len(missing) == 1 and len(extra) == 1:
                ((_, old_pin), old_bits), = missing.items()
                ((_, new_pin), new_bits), = extra.items()
                for bit, label in old_bits.items():
                    if bit in new_bits:
                        partial[label, old_pin] = whole[label, old_pin] = (new_bits[bit], new_pin)
            return [partial] if partial == whole else [partial, whole]

        def target_net(key):
            label, pin = key
            bits = new.instances[new_by_source[label]][1].get(pin) if label in new_by_source else None
            return new.net(bits[0]) if bits else None

        # Cells that building a net of the new design adds, up to a bound
        costs = {}

        def cost(net):
            if net not in costs:
                seen, todo, count = set(), [net], 0
                while todo and count <= 64:
                    item = todo.pop()
                    driver = new.driver.get(item)
                    if item in seen or driver is None or driver[0] == "port" or new.boundary(driver[0]):
                        continue
                    seen.add(item)
                    count += 1
                    if new.signature(item) not in by_word and new.signature(item) not in by_complement:
                        todo += list(new.register_inputs(driver[0]).values())
                costs[net] = count
            return costs[net]

        samples, chosen = [], set()

        def single_cuts(old_root, old_order, old_leaves, words, goal, new_nets, new_words, mask, replaced):
            readers, position, found = {}, {net: index for index, net in enumerate(old_order)}, []
            for net in old_order:
                for input_net in start.register_inputs(start.driver[net][0]).values():
                    readers.setdefault(input_net, []).append(net)
            for cut in old_order[:-1] + sorted(old_leaves):
                if cut in replaced or cut.startswith("1'b"):
                    continue
                above, todo = set(), [cut]
                while todo:
                    for reader in readers.get(todo.pop(), []):
                        if reader not in above:
                            above.add(reader)
                            todo.append(reader)
                ordered = sorted(above, key=position.get)
                low, high = (cone_words(start, ordered, {**words, cut: value}, mask)[old_root] for value in (0, mask))
                if (goal ^ low) & (goal ^ high):
                    continue
                care = low ^ high
                need = ~(goal ^ high) & care & mask
                # A cut that others took first, then the net most like the one that it replaces, since one
                # that fits only where the cone ignores it reads as a different rule
                found += [(((cut, net) not in chosen, bin(new_words[net] ^ words[cut]).count("1"), cost(net),
                            -len(above)), {**replaced, cut: net})
                          for net in new_nets if (new_words[net] ^ need) & care == 0]
            return found

        for name in changed:
            old_name = old_by_source[new.label(name)]
            pins = [pin for pin in new.register_inputs(name) if pin not in args.clock_pins]
            if pins != ["D"] or "D" not in start.register_inputs(old_name):
                continue
            old_root, new_root = start.register_inputs(old_name)["D"], new.register_inputs(name)["D"]
            old_order, old_leaves = cone_order(start, old_root)
            new_order, new_leaves = cone_order(new, new_root)
            old_keys = {leaf_key(start, net): net for net in old_leaves if not net.startswith("1'b")}
            new_keys = {leaf_key(new, net) for net in new_leaves if not net.startswith("1'b")}
            bases = []
            for table in leaf_tables(set(old_keys) - {None}, new_keys - {None}):
                replaced = {old_keys[old_key]: target_net(new_key) for old_key, new_key in table.items()}
                if None not in replaced.values() and replaced not in bases:
                    bases.append(replaced)
            accepted = None
            for _ in range(8):
                targets_of_bases = {net for replaced in bases for net in replaced.values()}
                new_words, mask = sampled_words(new, new_leaves | targets_of_bases, samples)
                cone_words(new, new_order, new_words, mask)
                goal, candidates = new_words[new_root], []
                base_words = []
                for replaced in bases:
                    words = sampled_words(start, old_leaves, samples)[0]
                    words.update({old_net: new_words[target] for old_net, target in replaced.items()})
                    cone_words(start, old_order, words, mask)
                    base_words.append(words)
                    if words[old_root] == goal:
                        candidates.append(((False, 0, 0, 0), replaced))
                if not candidates and len(old_order) <= 2000:
                    new_nets = new_order + sorted(net for net in new_leaves if not net.startswith("1'b"))
                    for replaced, words in zip(bases, base_words):
                        candidates += single_cuts(old_root, old_order, old_leaves, words, goal, new_nets, new_words,
                                                  mask, replaced)
                candidates.sort(key=lambda item: item[0])
                found = False
                for _, replaced in candidates[:4]:
                    counterexample = prove_substituted(start, old_root, replaced, new, new_root, args.solver)
                    if counterexample is None:
                        accepted = replaced
                        break
                    if counterexample:
                        samples.append(counterexample)
                        found = True
                        break
                if accepted is not None or not found:
                    break
            if accepted is not None:
                substituted[name] = (old_name, old_root, new_root, accepted)
                chosen.update((cut, net) for cut, net in accepted.items() if cut in start.driver
                              and not start.boundary(start.driver[cut][0]) and start.driver[cut][0] != "port")
        print(f"registers kept under a substitution: {len(substituted)}, after {len(samples)} counterexamples")

    # The versions of an old net that the substituted cones read, by the
    # substituted nets below it. A version that nothing else needs as it was
    # is made in place, by moving the pins of its cell; any other is a copy of
    # the cell, apart from buffers, which its readers pass by.
    if substituted:
        below_memo = {}

        def keys_below(net, table, memo):
            if net not in memo:
                driver = start.driver.get(net)
                found = frozenset()
                if not (net.startswith("1'b") or driver is None or driver[0] == "port" or start.boundary(driver[0])):
                    for input_net in start.register_inputs(driver[0]).values():
                        found |= {input_net} if input_net in table else keys_below(input_net, table, memo)
                memo[net] = found
            return memo[net]

        def version(net, table):
            if net in table:
                return ("target", table[net])
            below = keys_below(net, table, below_memo.setdefault(frozenset(table.items()), {}))
            if not below:
                return ("old", net)
            return ("version", net, frozenset((key, table[key]) for key in below))

        def cell_inputs(key):
            table = dict(key[2])
            return [(pin, input_net, version(input_net, table))
                    for pin, input_net in start.register_inputs(start.driver[key[1]][0]).items()]

        demanded, todo = {}, [version(old_root, table) for _, old_root, _, table in substituted.values()]
        while todo:
            key = todo.pop()
            if key[0] == "version" and key not in demanded:
                demanded[key] = None
                todo += [input_key for _, _, input_key in cell_inputs(key)]

        # Nets that something still reads as they were. The old cones of the
        # other changed registers count, as their own rewiring may keep them.
        substituted_old = {old_name for old_name, _, _, _ in substituted.values()}
        live, todo = set(), []
        for name in start.instances:
            if start.boundary(name):
                todo += start.input_nets(name, skip=("D",) if name in substituted_old else ())
        for port, direction in start.ports.items():
            if direction == "output":
                todo += [start.net(bit) for bit in start.port_bits[port]]
        todo += [input_net for key in demanded for _, input_net, input_key in cell_inputs(key) if input_key[0] == "old"]
        while todo:
            net = todo.pop()
            if net in live:
                continue
            live.add(net)
            driver = start.driver.get(net)
            if driver and driver[0] != "port" and not start.boundary(driver[0]):
                todo += start.input_nets(driver[0])

        in_place, copy_names = {}, {}
        for key in demanded:
            if key[1] not in live and key[1] not in in_place:
                in_place[key[1]] = key

        def connection(key):
            if key[0] == "old":
                return ("start", key[1])
            if key[0] == "target":
                return ("design", key[1])
            if in_place.get(key[1]) == key:
                return ("start", key[1])
            name, pin, _ = start.driver[key[1]]
            if start.cells[start.instances[name][0]]["functions"].get(pin) == "A":
                return connection(version(start.register_inputs(name)["A"], dict(key[2])))
            if key not in copy_names:
                copy_names[key] = f"copy_{len(copy_names)}"
            return ("copy", copy_names[key])

        for net, key in in_place.items():
            for pin, input_net, input_key in cell_inputs(key):
                link = connection(input_key)
                if link != ("start", input_net):
                    moves.append((start.driver[net][0], pin, link))
        for old_name, old_root, _, table in substituted.values():
            link = connection(version(old_root, table))
            if link != ("start", old_root):
                moves.append((old_name, "D", link))
        for key in demanded:
            link = connection(key)
            if link[0] == "copy" and copy_names.get(key) == link[1]:
                name, pin, _ = start.driver[key[1]]
                pins = [(input_pin, connection(input_key)) for input_pin, _, input_key in cell_inputs(key)]
                copy_cells.append((link[1], start.instances[name][0], pins + [(pin, link)]))
        modified = set(in_place)
        copy_reads = {link[1] for _, _, pins in copy_cells for _, link in pins if link[0] == "start"}
        print(f"substituted cones: {len(in_place)} cells kept with {len(moves)} pins moved, {len(copy_cells)} copied")

        # The nets that change in place, and those that read them, are no
        # longer there to reuse
        todo = list(modified)
        while todo:
            for name, _, _ in start.loads.get(todo.pop(), []):
                if name != "port" and not start.boundary(name):
                    for pin, bits in start.instances[name][1].items():
                        if start.cells[start.instances[name][0]]["pins"].get(pin) == "output" and bits:
                            if start.net(bits[0]) not in modified:
                                modified.add(start.net(bits[0]))
                                todo.append(start.net(bits[0]))
        changing = {layout_nets.get(net) for net in modified}
        for table in (reusable, complements):
            for shape in [shape for shape, layout in table.items() if layout in changing]:
                del table[shape]
        for table in (by_word, by_complement):
            for word in [word for word, net in table.items() if net in modified]:
                del table[word]
    substitution_targets = sorted({link[1] for _, _, link in moves if link[0] == "design"}
                                  | {link[1] for _, _, pins in copy_cells for _, link in pins if link[0] == "design"})

    def visit(net):
        if net in nets or net.startswith("1'b"):
            return
        driver = new.driver.get(net)
        if driver is None:
            raise NetlistError(f"undriven net {net} in a changed cone")
        name, pin, _ = driver
        if name == "port" or new.boundary(name):
            leaves[net] = driver
            nets[net] = None
            return
        if new.shape(net) in reusable:
            reused[net] = reusable[new.shape(net)]
            nets[net] = None
            return
        if new.shape(net) in complements:
            complemented[net] = complements[new.shape(net)]
            nets[net] = None
            return
        nets[net] = None
        if name in cone:
            return
        cone.add(name)
        for input_net in new.register_inputs(name).values():
            visit(input_net)
        order.append(name)

    targets = added + changed

    rewired, matched = {}, set()

    def visit_targets():
        for net in substitution_targets:
            visit(net)
        for name in targets:
            if name in substituted:
                continue
            if name in rewired:
                for _, _, net in rewired[name]:
                    visit(net)
                continue
            for pin, net in new.register_inputs(name).items():
                if pin not in args.clock_pins:
                    visit(net)

    visit_targets()
    if by_word:
        candidates = [(by_word[new.signature(net)], net) for net in nets
                      if net not in leaves and net not in reused and new.signature(net) in by_word]
        found = set(differing(candidates, start, new, args.solver)) if candidates else set()
        for old_net, net in candidates:
            if (old_net, net) not in found:
                reusable[new.shape(net)] = layout_nets[old_net]

        # A complement pays for its inverter only where it stands for more than one cell
        def deep(net):
            return any(input_net in nets and input_net not in leaves
                       for input_net in new.register_inputs(new.driver[net][0]).values())

        candidates = [(by_complement[new.signature(net)], net) for net in nets
                      if net not in leaves and net not in reused and net not in complemented
                      and new.signature(net) not in by_word and new.signature(net) in by_complement and deep(net)]
        found = set(differing(candidates, start, new, args.solver, inverted=True)) if candidates else set()
        for old_net, net in candidates:
            if (old_net, net) not in found:
                complements[new.shape(net)] = layout_nets[old_net]

    # OLD CONES REWRITTEN IN PLACE
    # Where the old cones of changed registers have the new cones' cells down to the nets that the
    # change touches, the patch moves those cells' pins onto the new nets and keeps the rest of the
    # old cells. The old buffers are never kept, because they were sized for the old paths and the
    # repair may not touch them; new buffers are passed through. Pins that the cell's function lets
    # trade places are paired as they fit best. An old net whose function changes must feed only
    # cells that expect the change and changed registers; any other load freezes it and the
    # matching starts again. Each register's result is proved equal to its new cone, and one whose
    # proof fails is built anew.
    def function_of(design, name, pin):
        return design.cells[design.instances[name][0]]["functions"].get(pin)

    swaps = {}

    def swaps_of(function, pins):
        if (function, pins) not in swaps:
            words = {pin: leaf_word(f"swap {pin}") for pin in pins}
            value = evaluate(function, words)
            swaps[function, pins] = [order for order in itertools.permutations(pins)
                                     if evaluate(function, dict(zip(order, words.values()))) == value]
        return swaps[function, pins]

    def match(old_net, new_net, state):
        mapping, expect, frozen = state
        if old_net in modified or (old_net not in start.driver and not old_net.startswith("1'b")):
            return None
        if old_net not in mapping and start.signature(old_net) == new.signature(new_net):
            return []
        if old_net in mapping:
            return [] if mapping[old_net] == new_net else None
        new_driver = new.driver.get(new_net)
        if (old_net in frozen or old_net.startswith("1'b") or new_driver is None or new_driver[0] == "port"
                or new.boundary(new_driver[0]) or new.shape(new_net) in reusable or new.shape(new_net) in complements):
            return None
        old_name, old_pin, _ = start.driver[old_net]
        if old_name == "port" or start.boundary(old_name):
            return None
        new_name, new_pin, _ = new_driver
        old_function, new_function = function_of(start, old_name, old_pin), function_of(new, new_name, new_pin)
        old_inputs, new_inputs = start.register_inputs(old_name), new.register_inputs(new_name)
        if old_function == "A":
            return None
        if new_function == "A":
            return match(old_net, new_inputs["A"], state)
        if old_function != new_function or set(old_inputs) != set(new_inputs):
            return None
        pins = tuple(sorted(old_inputs))

        def fit(order):
            return sum(mapping.get(old_inputs[pin]) == new_inputs[other]
                       or (old_inputs[pin] not in mapping
                           and start.signature(old_inputs[pin]) == new.signature(new_inputs[other]))
                       for pin, other in zip(pins, order))

        order = max(swaps_of(old_function, pins), key=fit)
        mapping[old_net] = new_net
        cuts = []
        for pin, other in zip(pins, order):
            below = match(old_inputs[pin], new_inputs[other], state)
            if below is None:
                cuts.append((old_name, pin, new_inputs[other]))
            expect[old_name, pin] = "moved" if below is None or old_inputs[pin] in mapping else "same"
            cuts += below or []
        return cuts

    def real_loads(net):
        return [load for load in start.loads.get(net, []) if load[0] == "port" or load[0] in drivers_of_start]

    if args.rewire_in_place:
        drivers_of_start = {name for name, _, _ in start.driver.values()}
        changed_old = {old_by_source[new.label(name)] for name in changed}
        frozen, excluded = modified | copy_reads, set(substituted)
        while True:
            state = ({}, {}, frozen)
            mapping, expect, _ = state
            rewired.clear()
            for name in changed:
                old_name = old_by_source[new.label(name)]
                pins = [pin for pin in new.register_inputs(name) if pin not in args.clock_pins]
                if name in excluded or pins != ["D"] or "D" not in start.register_inputs(old_name):
                    continue
                cuts = match(start.register_inputs(old_name)["D"], new.register_inputs(name)["D"], state)
                if cuts:
                    rewired[name] = cuts
            held = {net for net in mapping
                    if any(not (load[0] in changed_old and load[1] == "D") and expect.get(load[:2]) != "moved"
                           for load in real_loads(net))}
            if held:
                frozen |= held
                continue
            rewiring = {(cell, pin): net for cuts in rewired.values() for cell, pin, net in cuts}
            pairs = [(start.register_inputs(old_by_source[new.label(name)])["D"], new.register_inputs(name)["D"])
                     for name in rewired]
            found = set(differing(pairs, start, new, args.solver, moved=rewiring)) if pairs else set()
            failed = {name for name, pair in zip(rewired, pairs) if pair in found}
            if not failed:
                break
            excluded |= failed
        print(f"registers rewritten in place: {len(rewired)}, {len(excluded - set(substituted))} built anew after their proof")
        matched = {new.driver[net][0] for net in mapping.values()}

        # The old cones' nets that now carry new functions are no longer there to reuse
        changing = {layout_nets[net] for net in mapping}
        for table in (reusable, complements):
            for shape in [shape for shape, layout in table.items() if layout in changing]:
                del table[shape]

    if by_word or rewired:
        cone.clear()
        order.clear()
        nets.clear()
        leaves.clear()
        reused.clear()
        complemented.clear()
        visit_targets()

    # Loads of added registers must all be inside the patch
    for name in substituted:
        matched |= {new.driver[net][0] for net in cone_order(new, substituted[name][2])[0]}
    for name in added:
        master, pins = new.instances[name]
        for pin, bits in pins.items():
            if cells[master]["pins"].get(pin) == "output" and bits:
                for load, load_pin, _ in new.loads.get(new.net(bits[0]), []):
                    if load not in cone and load not in targets and load not in matched:
                        raise NetlistError(f"{name} drives {load}/{load_pin}, outside the patch")

    # TCL PATCH
    internal = {net: f"{args.prefix}_net_{index}"
                for index, net in enumerate(sorted(n for n in nets
                                                   if n not in leaves and n not in reused and n not in complemented))}

    def reference(net):
        if net.startswith("1'b"):
            return f"const {net[-1]}"
        if net in internal:
            return f"new {internal[net]}"
        if net in reused:
            return f"net {{{reused[net]}}}"
        if net in complemented:
            return f"inverted {{{complemented[net]}}}"
        name, pin, _ = leaves[net]
        if name == "port":
            return f"port {{{pin}}}"
        if name in added:
            return f"added {{{name}}} {pin}"
        return f"instance {{{old_by_source.get(new.label(name), name)}}} {pin}"

    def link_reference(link):
        kind, net = link
        if kind == "design":
            return reference(net)
        if kind == "copy":
            return f"new {args.prefix}_{net}_net"
        if net not in layout_nets:
            raise NetlistError(f"no net {net} in the start layout")
        return f"start {{{layout_nets[net]}}}"

    with open(args.output, "w") as out:
        out.write(f"# generated by flow/eco_cones.py from {os.path.basename(args.old)} and {args.new.split('/')[-1]}\n")
        out.write(f"set eco_changed {tcl_list(changed)}\n")
        out.write(f"set eco_added {{\n")
        for name in added:
            master, pins = new.instances[name]
            siblings = {}
            clock_nets = {pin: new.net(pins[pin][0]) for pin in args.clock_pins if pins.get(pin)}
            candidates = [load for load, load_pin, _ in new.loads.get(clock_nets[args.clock_pins[0]], [])
                          if load_pin == args.clock_pins[0] and load not in added and new.boundary(load)
                          and all(new.net(new.instances[load][1].get(pin, [""])[0]) == net
                                  for pin, net in clock_nets.items())]
            if not candidates:
                raise NetlistError(f"no register shares the clock and reset of {name}")
            # The register beside it is the one whose data cone reads most of the same inputs
            reads = cone_leaves(new, new.register_inputs(name)["D"])
            sibling = max(sorted(candidates), key=lambda other: len(reads & cone_leaves(
                new, new.register_inputs(other)["D"])))
            siblings = {pin: sibling for pin in clock_nets}
            out.write(f"  {{{name}}} {master} {{")
            out.write(" ".join(f"{pin} {{{sibling}}}" for pin, sibling in siblings.items()))
            out.write("}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in order:
            master, pins = new.instances[name]
            out.write(f"  {{{name}}} {master} {{\n")
            for pin, bits in pins.items():
                if bits:
                    out.write(f"    {pin} {{{reference(new.net(bits[0]))}}}\n")
            out.write("  }\n")
        for name, master, pins in copy_cells:
            out.write(f"  {{{name}}} {master} {{\n")
            for pin, link in pins:
                out.write(f"    {pin} {{{link_reference(link)}}}\n")
            out.write("  }\n")
        out.write("}\n")
        out.write("set eco_register_pins {\n")
        for cell, pin, link in moves:
            out.write(f"  {{{cell}}} {pin} {{{link_reference(link)}}}\n")
        for name in targets:
            if name in substituted:
                continue
            if name in rewired:
                for cell, pin, net in rewired[name]:
                    out.write(f"  {{{cell}}} {pin} {{{reference(net)}}}\n")
                continue
            for pin, net in new.register_inputs(name).items():
                if pin in args.clock_pins:
                    continue
                out.write(f"  {{{name}}} {pin} {{{reference(net)}}}\n")
        out.write("}\n")

    # Cells of the old cones that nothing else reads, which the stage will remove, with the
    # diodes on their nets. A changed register keeps every input but those that the patch moves.
    # Tie cells stay, as the stage leaves them.
    start_reused = set(reused.values()) | set(complemented.values())

    def kept_cells(moved, roots):
        kept, todo = set(), list(roots)
        for name in start.instances:
            if start.boundary(name):
                todo += start.input_nets(name, skip=moved.get(name, ()))
        for port, direction in start.ports.items():
            if direction == "output":
                todo += [start.net(bit) for bit in start.port_bits[port]]
        while todo:
            net = todo.pop()
            driver = start.driver.get(net)
            if driver is None or driver[0] == "port" or start.boundary(driver[0]) or driver[0] in kept:
                continue
            kept.add(driver[0])
            todo += start.input_nets(driver[0], skip=moved.get(driver[0], ()))
        return kept

    moved = {old_by_source[new.label(name)]: set(new.register_inputs(name)) - set(args.clock_pins)
             for name in changed if name not in rewired and name not in substituted}
    for cuts in rewired.values():
        for cell, pin, _ in cuts:
            moved.setdefault(cell, set()).add(pin)
    for cell, pin, _ in moves:
        moved.setdefault(cell, set()).add(pin)
    kept = kept_cells(moved, [layout_to_old[layout] for layout in start_reused] + sorted(copy_reads))
    drivers = {name for name, _, _ in start.driver.values()}
    old_cone = [name for name in start.instances if not start.boundary(name) and name in drivers and name not in kept
                and start.input_nets(name)]
    removed = set(old_cone)
    old_nets = {net for net, (name, _, _) in start.driver.items() if name in removed}
    old_cone += [name for name in start.instances if name not in drivers and not start.boundary(name)
                 and start.register_inputs(name) and set(start.register_inputs(name).values()) <= old_nets]
    groups = {re.sub(r"\[[0-9]+\].*$", "", name) for name in added}

    with open(args.summary, "w") as out:
        out.write(f"registers added {len(added)}\n")
        out.write(f"registers changed {len(changed)}\n")
        out.write(f"cells in new cones {len(order)}\n")
        out.write(f"cone inputs {len(leaves)}\n")
        out.write(f"nets of the patch {len(nets)}\n")
        out.write(f"nets of the start reused {len(set(reused.values()))}, each behind a new buffer\n")
        if args.reuse_inverted:
            out.write(f"nets of the start reused inverted {len(set(complemented.values()))}, each behind a new inverter\n")
        out.write(f"cells of the old cones read by nothing else {len(old_cone)}\n")
        out.write(f"nets of the old cones read by nothing else {len(old_nets)}\n")
        out.write(f"groups of new registers {len(groups)}, each on a new clock leaf\n")
        if args.rewire_in_place:
            out.write(f"registers rewritten in place {len(rewired)}, at {sum(map(len, rewired.values()))} pins "
                      f"of their old cones\n")
        if args.substitute:
            out.write(f"registers kept under a substitution {len(substituted)}, at {len(moves)} pins of their old "
                      f"cones, with {len(copy_cells)} cells copied\n")
            left = {start.net(start.instances[cell][1][pin][0]) for cell, pin, _ in moves}
            left |= {start.net(start.instances[cell][1][pin][0]) for cuts in rewired.values() for cell, pin, _ in cuts}
            out.write(f"nets of the start that moved pins leave {len(left)}\n")
            # Cells that nothing read before the change either, such as the buffers of unread ports,
            # which the stage leaves where they are
            before = kept_cells({}, [])
            idle = [name for name in removed if name not in before]
            out.write(f"cells of the start read by nothing before the change {len(idle)}\n")
        # Targets of the ECO's size, from the patch alone: repair may add half as many cells again, the old
        # cones may carry half as many repair and hold buffers again, and the router may move aside as many
        # nets again as the patch routes.
        patch_cells = len(added) + len(order) + len(start_reused) + len(copy_cells)
        patch_nets = len(nets) + len(start_reused) + len(copy_cells)
        out.write(f"goal cells_added {patch_cells * 3 // 2}\n")
        out.write(f"goal cells_removed {len(old_cone) * 3 // 2}\n")
        out.write(f"goal nets_rerouted {patch_nets * 2}\n")
        for name in added:
            out.write(f"added {name}\n")
        for name in changed:
            out.write(f"changed {name}\n")
    print("".join(open(args.summary).readlines()[:6]), end="")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"eco_cones: {error}")
