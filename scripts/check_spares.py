#!/usr/bin/env python3
"""Spare cells of a placed, clock-tree or routed DEF against their plan, the placement table and the scan chains."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

STAGES = ("placed", "tree", "routed")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLOCK_GATE = {"sg13g2_slgcp_1": ("GCLK", "CLK")}
DIODE = re.compile(r"sg13g2_antennanp")
PLACE_STATUS = ("PLACED", "FIXED", "COVER", "UNPLACED")
ROUTE_START = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ROTATED = ("E", "W", "FE", "FW")
TABLE_COLUMNS = ("instance", "cell", "cluster", "domain", "x_um", "y_um", "orientation", "clock")
SHOWN = 8


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def short_name(cell):
    return cell[len("sg13g2_"):] if cell.startswith("sg13g2_") else cell


# PLAN
class Plan:
    def __init__(self):
        self.reach = None
        self.fanout = None
        self.gates = {}
        self.flops = {}
        self.ties = {}
        self.clocks = {}
        self.clusters = {}
        self.units = {}
        self.keepout = []

    @property
    def partition(self):
        return bool(self.clusters)

    def tie(self, polarity):
        return next(cell for cell, level in self.ties.items() if level == polarity)


def read_plan(path):
    plan = Plan()
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            key, values = words[0], words[1:]
            where = f"{path}:{number}"
            try:
                if key in ("reach", "fanout") and len(values) == 1:
                    setattr(plan, key, float(values[0]) if key == "reach" else int(values[0]))
                elif key in ("gate", "flop") and len(values) == 2:
                    mix = plan.gates if key == "gate" else plan.flops
                    if values[0] in mix or int(values[1]) < 1:
                        raise Failure(f"{where}: {values[0]} given twice or with no count")
                    mix[values[0]] = int(values[1])
                elif key == "tie" and len(values) == 2 and values[1] in ("low", "high"):
                    plan.ties[values[0]] = values[1]
                elif key == "clock" and len(values) == 3 and values[1] == "port":
                    plan.clocks[values[0]] = ("PIN", values[2])
                elif key == "clock" and len(values) == 4 and values[1] == "pin":
                    plan.clocks[values[0]] = (values[2], values[3])
                elif key == "cluster" and len(values) >= 3:
                    if values[0] in plan.clusters:
                        raise Failure(f"{where}: cluster {values[0]} given twice")
                    plan.clusters[values[0]] = (values[1], values[2:])
                elif key == "unit" and len(values) == 2:
                    plan.units[values[0]] = int(values[1])
                elif key == "keepout" and values:
                    plan.keepout += values
                else:
                    raise Failure(f"{where}: unparsed line: {line.strip()[:100]}")
            except ValueError:
                raise Failure(f"{where}: unparsed number: {line.strip()[:100]}")

    missing = [key for key in ("reach", "fanout") if getattr(plan, key) is None]
    missing += [what for what, found in (("gate", plan.gates), ("flop", plan.flops), ("clock", plan.clocks),
                                         ("cluster or unit", plan.clusters or plan.units)) if not found]
    missing += [f"tie {level}" for level in ("low", "high") if level not in plan.ties.values()]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)} line")
    if plan.clusters and plan.units:
        raise Failure(f"{path}: cluster lines belong to a partition and unit lines to the top, not both")
    for name, (domain, _) in plan.clusters.items():
        if domain not in plan.clocks:
            raise Failure(f"{path}: cluster {name} is in domain {domain}, which has no clock line")
    if any(not re.fullmatch(r"\w+", name) for name in plan.clusters):
        raise Failure(f"{path}: a cluster name is not a plain word")
    return plan


# LEF
class Master:
    def __init__(self):
        self.size = None
        self.block = False
        self.pins = {}  # signal pin name to direction


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = Master()
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[macro].block = words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    masters[macro].size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro].pins[pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    masters[macro].pins[pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del masters[macro].pins[pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters


# DEF
class Component:
    def __init__(self, master, status, x, y, orientation):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []    # (instance, pin), with "PIN" as the instance of a port
        self.pieces = []  # routing of nets on spares only


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.components = {}
        self.ports = {}  # port to direction
        self.rows = set()
        self.nets = {}
        self.net_of = {}  # (instance, pin) to net name


def statements(text, start, end):
    """Statements of the section between the lines START and END, as token lists."""
    opening = re.search(rf"^\s*{start}\b.*?;", text, re.M)
    closing = re.search(rf"^\s*END {end}\s*$", text, re.M)
    if not opening or not closing or closing.start() < opening.end():
        return None
    body = text[opening.end():closing.start()]
    return [statement.split() for statement in body.split(";") if statement.strip()]


def read_def(path, keep_routing):
    design = Design(path)
    with open(path) as source:
        text = source.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS line")
    design.dbu = int(units.group(1))
    for row in re.finditer(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M):
        design.rows.add(int(row.group(2)))

    components = statements(text, r"COMPONENTS \d+", "COMPONENTS")
    if components is None:
        raise Failure(f"{path}: no COMPONENTS section")
    for tokens in components:
        if tokens[0] != "-" or len(tokens) < 3:
            raise Failure(f"{path}: unparsed component: {' '.join(tokens)[:100]}")
        status, x, y, orientation = "UNPLACED", None, None, None
        for index, token in enumerate(tokens):
            if token in PLACE_STATUS and tokens[index - 1] == "+":
                status = token
                if token != "UNPLACED":
                    try:
                        x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                    except (IndexError, ValueError):
                        raise Failure(f"{path}: unparsed component location: {' '.join(tokens)[:100]}")
        design.components[unescape(tokens[1])] = Component(tokens[2], status, x, y, orientation)

    pins = statements(text, r"PINS \d+", "PINS")
    if pins is None:
        raise Failure(f"{path}: no PINS section")
    for tokens in pins:
        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else "INPUT"
        design.ports[unescape(tokens[1])] = direction

    nets = statements(text, r"NETS \d+", "NETS")
    if nets is None:
        raise Failure(f"{path}: no NETS section")
    for tokens in nets:
        if tokens[0] != "-" or len(tokens) < 2:
            raise Failure(f"{path}: unparsed net: {' '.join(tokens)[:100]}")
        net = Net(unescape(tokens[1]))
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")" or tokens[index + 1] == "*":
                raise Failure(f"{path}: unparsed connection of net {net.name}: {' '.join(tokens[index:index + 5])}")
            connection = (unescape(tokens[index + 1]), unescape(tokens[index + 2]))
            net.pins.append(connection)
            design.net_of[connection] = net.name
            index += 4
        if keep_routing(net):
            net.pieces = routing_pieces(tokens[index:], net.name, path)
        design.nets[net.name] = net
    return design


def routing_pieces(tokens, net, path):
    """Wiring of a net as (layer, points, patch, vias) for each piece."""
    pieces, piece, routing = [], None, False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTE_START
            if routing:
                piece = None
                index += 2
                if tokens[index - 1] == "NOSHIELD" or index >= len(tokens):
                    continue
                piece = [tokens[index], [], None, []]
                pieces.append(piece)
            index += 1
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            piece = [tokens[index + 1], [], None, []]
            pieces.append(piece)
            index += 2
        elif token == "(":
            closing = tokens.index(")", index)
            if piece[3]:
                raise Failure(f"{path}: net {net} runs on past a via ({' '.join(tokens[index - 3:closing + 1])}), "
                              f"whose layers this check does not follow")
            piece[1].append(tokens[index + 1:closing])
            index = closing + 1
        elif token == "RECT":
            piece[2] = [int(value) for value in tokens[index + 2:index + 6]]
            index += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
        else:
            piece[3].append(token)
            index += 1
    return pieces


def piece_box(piece):
    """Bounding box of a piece's wire or patch, or None for a via alone."""
    layer, points, patch, _ = piece
    coordinates, x, y = [], None, None
    for point in points:
        x = x if point[0] == "*" else int(point[0])
        y = y if point[1] == "*" else int(point[1])
        coordinates.append((x, y))
    if patch is not None:
        x, y = coordinates[0]
        return (x + patch[0], y + patch[1], x + patch[2], y + patch[3])
    if len(coordinates) < 2:
        return None
    xs, ys = [point[0] for point in coordinates], [point[1] for point in coordinates]
    return (min(xs), min(ys), max(xs), max(ys))


# PLACEMENT TABLE AND CHAINS
def read_table(path):
    rows, columns = {}, None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if columns is None:
                columns = []
                for word in words:
                    found = [name for name in TABLE_COLUMNS if word.lower().startswith(name[:4])]
                    if len(found) != 1:
                        raise Failure(f"{path}:{number}: header column {word} is none of {', '.join(TABLE_COLUMNS)}")
                    columns.append(found[0])
                if sorted(columns) != sorted(TABLE_COLUMNS):
                    raise Failure(f"{path}:{number}: header has columns {' '.join(columns)}, "
                                  f"not {' '.join(TABLE_COLUMNS)}")
                continue
            if len(words) != len(columns):
                raise Failure(f"{path}:{number}: unparsed row: {line.strip()[:100]}")
            row = dict(zip(columns, words))
            try:
                row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed location: {line.strip()[:100]}")
            if row["instance"] in rows:
                raise Failure(f"{path}:{number}: {row['instance']} is listed twice")
            rows[row["instance"]] = row
    if columns is None:
        raise Failure(f"{path}: no header")
    return rows


def read_chains(path):
    """Chain number to its entries (name, kind, lane) in shift order."""
    chains = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) not in (3, 4, 5) or not words[0].isdigit() or not words[1].isdigit():
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            entries = chains.setdefault(int(words[0]), [])
            if int(words[1]) != len(entries) + 1:
                raise Failure(f"{path}:{number}: {words[2]} stands at position {words[1]} after "
                              f"{len(entries)} entries")
            kind = words[3] if len(words) > 3 else "flop"
            entries.append((words[2], kind, words[4] if len(words) > 4 else None))
    if not chains:
        raise Failure(f"{path}: no chain")
    return chains


# NETLIST WALKS
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters

    def master(self, instance):
        component = self.design.components.get(instance)
        if component is None:
            raise Failure(f"{self.design.path}: a net connects {instance}, which is no component")
        master = self.masters.get(component.master)
        if master is None:
            raise Failure(f"no LEF macro {component.master} (instance {instance})")
        return component.master, master

    def direction(self, connection):
        instance, pin = connection
        if instance == "PIN":
            direction = self.design.ports.get(pin)
            if direction is None:
                raise Failure(f"{self.design.path}: net on port {pin}, which has no PINS entry")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        name, master = self.master(instance)
        if pin not in master.pins:
            raise Failure(f"{name} has no signal pin {pin} (instance {instance})")
        return master.pins[pin]

    def drivers(self, net):
        return [pin for pin in self.design.nets[net].pins if self.direction(pin) == "OUTPUT"]

    def loads(self, net):
        """Loads of a net, without the antenna diodes that routing may add to any net."""
        return [pin for pin in self.design.nets[net].pins if self.direction(pin) != "OUTPUT"
                and (pin[0] == "PIN" or not DIODE.fullmatch(self.design.components[pin[0]].master))]

    def net(self, instance, pin):
        return self.design.net_of.get((instance, pin))

    def source(self, net, through, stops=()):
        """Driver of a net behind the cells that THROUGH maps from master to (output, input), up to STOPS."""
        path = []
        for _ in range(64):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, path, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance == "PIN" or drivers[0] in stops:
                return drivers[0], path, None
            name, _ = self.master(instance)
            step = through(name)
            if not step or step[0] != pin:
                return drivers[0], path, None
            path.append((instance, name))
            net = self.net(instance, step[1])
            if net is None:
                return None, path, f"{instance} has no net on {step[1]}"
        return None, path, f"more than 64 cells behind {net}"

    def sinks(self, net, inversions=0, seen=None):
        """Loads of a net as (load, inverters passed), followed through buffers and inverters."""
        seen = seen if seen is not None else {net}
        found = []
        for load in self.loads(net):
            instance, pin = load
            step = repeaters(self.design.components[instance].master) if instance != "PIN" else None
            if step and pin == step[1]:
                following = self.net(instance, step[0])
                if following and following not in seen:
                    seen.add(following)
                    inverting = 1 if INVERTER.fullmatch(self.design.components[instance].master) else 0
                    found += self.sinks(following, inversions + inverting, seen)
                continue
            found.append((load, inversions))
        return found


def inverters(path):
    return sum(1 for _, master in path if INVERTER.fullmatch(master))


def repeaters(master):
    if BUFFER.fullmatch(master):
        return ("X", "A")
    return ("Y", "A") if INVERTER.fullmatch(master) else None


def clock_cells(master):
    return repeaters(master) or CLOCK_GATE.get(master)


# CHECKS
class Report:
    def __init__(self, label):
        self.label = label
        self.checks = []
        self.failures = []

    def check(self, name, checked, failures, detail=""):
        self.checks.append((name, checked, len(failures), detail))
        for message in failures[:SHOWN]:
            print(f"spares: {self.label}: FAIL: {name}: {message}")
        if len(failures) > SHOWN:
            print(f"spares: {self.label}: FAIL: {name}: {len(failures) - SHOWN} more")
        self.failures += failures


class Spare:
    def __init__(self, name, cluster, cell, kind, component):
        self.name = name
        self.cluster = cluster
        self.cell = cell
        self.kind = kind  # gate, flop, low or high
        self.component = component


def find_spares(design, plan):
    cells = {short_name(cell): (cell, "gate") for cell in plan.gates}
    cells.update({short_name(cell): (cell, "flop") for cell in plan.flops})
    cells.update({short_name(cell): (cell, level) for cell, level in plan.ties.items()})
    pattern = re.compile(rf"spare_(\w+?)_({'|'.join(re.escape(cell) for cell in cells)})_(\d+)")
    spares, failures = {}, []
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = pattern.fullmatch(name)
        if not match:
            failures.append(f"{name} ({component.master}) is named like no cell of the plan")
            continue
        cell, kind = cells[match.group(2)]
        if component.master != cell:
            failures.append(f"{name} is a {component.master}, its name says {cell}")
        spares[name] = Spare(name, match.group(1), cell, kind, component)
    return spares, failures


def cluster_domain(plan, cluster):
    if plan.partition:
        return plan.clusters[cluster][0] if cluster in plan.clusters else None
    match = re.fullmatch(r"(\w+)_(\d\d+)", cluster)
    return match.group(1) if match and match.group(1) in plan.clocks else None


def check_names(report, plan, spares, failures):
    by_cluster = defaultdict(list)
    for spare in spares.values():
        if cluster_domain(plan, spare.cluster) is None:
            expected = ", ".join(plan.clusters) if plan.partition else \
                f"<domain>_<NN>, domain one of {', '.join(plan.clocks)}"
            failures.append(f"{spare.name}: cluster {spare.cluster} is none of the plan ({expected})")
        else:
            by_cluster[spare.cluster].append(spare)
    report.check("names", len(spares), failures)
    return by_cluster


def check_mix(report, plan, by_cluster):
    failures, full = [], set()
    wanted = dict(plan.gates)
    wanted.update(plan.flops)
    expected = list(plan.clusters) if plan.partition else sorted(by_cluster)
    for cluster in expected:
        members = by_cluster.get(cluster, [])
        if not members:
            failures.append(f"cluster {cluster} has no cell")
            continue
        counts = Counter(spare.cell for spare in members)
        wrong = [f"{counts.get(cell, 0)} {short_name(cell)} for {count}" for cell, count in wanted.items()
                 if counts.get(cell, 0) != count]
        wrong += [f"no {short_name(cell)}" for cell in plan.ties if not counts.get(cell)]
        if wrong:
            failures.append(f"cluster {cluster}: {', '.join(wrong)}")
        else:
            full.add(cluster)
    for cluster in sorted(set(by_cluster) - set(expected)):
        failures.append(f"cluster {cluster} is not in the plan")
    report.check("mix", len(expected), failures, f"{len(full)} full clusters")
    return full


def check_table(report, stage, plan, spares, table, design, netlist):
    failures = []
    dbu = design.dbu
    for name in sorted(set(table) - set(spares)):
        failures.append(f"{name} of the table is not in the DEF (removed or renamed)")
    for name in sorted(set(spares) - set(table)):
        failures.append(f"{name} is not in the table")
    for name in sorted(set(spares) & set(table)):
        spare, row = spares[name], table[name]
        component = spare.component
        if row["cell"] != component.master:
            failures.append(f"{name} is a {component.master}, the table says {row['cell']}")
        if row["cluster"] != spare.cluster:
            failures.append(f"{name} is in cluster {spare.cluster}, the table says {row['cluster']}")
        if row["domain"] != cluster_domain(plan, spare.cluster):
            failures.append(f"{name} is in domain {cluster_domain(plan, spare.cluster)}, "
                            f"the table says {row['domain']}")
        if component.x is None:
            failures.append(f"{name} is not placed")
            continue
        if abs(component.x / dbu - row["x_um"]) > 0.5 / dbu or abs(component.y / dbu - row["y_um"]) > 0.5 / dbu:
            failures.append(f"{name} is at ({component.x / dbu:.3f}, {component.y / dbu:.3f}), "
                            f"the table says ({row['x_um']:.3f}, {row['y_um']:.3f})")
        if row["orientation"] != component.orientation:
            failures.append(f"{name} is turned {component.orientation}, the table says {row['orientation']}")
        if stage == "placed":
            clock = netlist.net(name, "CLK") if spare.kind == "flop" else None
            if row["clock"] != (clock or "-"):
                failures.append(f"{name} is clocked by {clock or '-'}, the table says {row['clock']}")
    report.check("table", len(table), failures, "cell, cluster, domain, location, orientation"
                 + (" and clock" if stage == "placed" else ""))


def check_locked(report, spares):
    failures = [f"{name} is {spare.component.status}" for name, spare in sorted(spares.items())
                if spare.component.status != "FIXED"]
    report.check("locked", len(spares), failures, "LOCKED is written as FIXED")


def tie_net_name(cluster, polarity):
    return re.compile(rf"spare_{re.escape(cluster)}_{polarity}_\d+")


def check_ties(report, plan, spares, netlist, used):
    failures, checked = [], 0
    tie_loads = Counter()
    for name, spare in sorted(spares.items()):
        if spare.kind not in ("gate", "flop"):
            continue
        inputs = [pin for pin, direction in netlist.masters[spare.cell].pins.items() if direction == "INPUT"]
        if spare.kind == "flop":
            inputs = [pin for pin in inputs if pin in ("D", "RESET_B")]
        for pin in inputs:
            checked += 1
            polarity = "high" if pin == "RESET_B" else "low"
            net = netlist.net(name, pin)
            if net is None:
                failures.append(f"{name}/{pin} is floating")
                continue
            if (name, pin) in used.moved:
                if re.fullmatch(r"spare_\w+_(low|high)_\d+", net):
                    failures.append(f"{name}/{pin}, which the change uses, is still on the tie net {net}")
                elif net != used.moved[(name, pin)]:
                    failures.append(f"{name}/{pin} is on {net}, where the change puts it on {used.moved[(name, pin)]}")
                continue
            if not tie_net_name(spare.cluster, polarity).fullmatch(net):
                failures.append(f"{name}/{pin} is on {net}, no tie-{polarity} net of cluster {spare.cluster}")
                continue
            tie_loads[net] += 1

    tie_nets = [net for net in netlist.design.nets if re.fullmatch(r"spare_\w+_(low|high)_\d+", net)]
    for net in sorted(tie_nets):
        polarity = "high" if re.fullmatch(r"spare_\w+_high_\d+", net) else "low"
        cluster = re.fullmatch(rf"spare_(\w+)_{polarity}_\d+", net).group(1)
        drivers = netlist.drivers(net)
        tie_cell = plan.tie(polarity)
        if len(drivers) != 1 or drivers[0][0] not in spares or spares[drivers[0][0]].cell != tie_cell \
                or spares[drivers[0][0]].cluster != cluster:
            failures.append(f"{net} is driven by {', '.join('/'.join(pin) for pin in drivers) or 'nothing'}, "
                            f"not by one {short_name(tie_cell)} of cluster {cluster}")
        loads = netlist.loads(net)
        strangers = [f"{instance}/{pin}" for instance, pin in loads
                     if (instance not in spares or spares[instance].cluster != cluster)
                     and used.moved.get((instance, pin)) != net]
        if strangers:
            failures.append(f"{net} also reaches {', '.join(strangers[:3])}, outside the spares of cluster {cluster}")
        if len(loads) > plan.fanout:
            failures.append(f"{net} has {len(loads)} loads, more than {plan.fanout}")
    for name, spare in sorted(spares.items()):
        if spare.kind in ("low", "high"):
            output = next(iter(netlist.masters[spare.cell].pins))
            net = netlist.net(name, output)
            if net is not None and not tie_net_name(spare.cluster, spare.kind).fullmatch(net):
                failures.append(f"{name} drives {net}, no tie-{spare.kind} net of cluster {spare.cluster}")
    report.check("ties", checked, failures, f"{len(tie_nets)} tie nets, at most {max(tie_loads.values(), default=0)} "
                 f"loads on one")


def check_inputs(report, spares, netlist):
    failures, checked = [], 0
    for name, spare in sorted(spares.items()):
        for pin, direction in netlist.masters[spare.cell].pins.items():
            if direction != "INPUT":
                continue
            checked += 1
            net = netlist.net(name, pin)
            if net is None:
                failures.append(f"{name}/{pin} is floating")
            elif len(netlist.drivers(net)) != 1:
                failures.append(f"{name}/{pin} is on {net}, which has {len(netlist.drivers(net))} drivers")
    report.check("inputs", checked, failures, "every input on a net with one driver")


def check_outputs(report, spares, netlist, used):
    failures, checked = [], 0
    for name, spare in sorted(spares.items()):
        if spare.kind != "gate" or name in used.instances:
            continue
        for pin, direction in netlist.masters[spare.cell].pins.items():
            if direction != "OUTPUT":
                continue
            checked += 1
            net = netlist.net(name, pin)
            others = [f"{instance}/{other}" for instance, other in netlist.drivers(net) + netlist.loads(net)
                      if (instance, other) != (name, pin)] if net else []
            if others:
                failures.append(f"{name}/{pin} drives {net} into {', '.join(others[:3])}")
    report.check("outputs", checked, failures, "gate outputs unloaded")


def scan_input(entry):
    name, kind, lane = entry
    if kind == "partition":
        return (name, f"scan_in[{lane}]")
    return (name, "D" if kind == "lockup" else "SCD")


def scan_output(entry):
    name, kind, lane = entry
    if kind == "partition":
        return (name, f"scan_out[{lane}]")
    return (name, "Q")


def check_chains(report, plan, spares, chains, netlist, scan_enable, used=None):
    failures, buffered = [], 0
    places = defaultdict(list)
    for chain, entries in chains.items():
        for position, entry in enumerate(entries):
            places[entry[0]].append((chain, position))
    flops = sorted(name for name, spare in spares.items() if spare.kind == "flop")
    for name in sorted(set(places) - set(spares)):
        if name.startswith("spare_"):
            failures.append(f"{name} stands in the chains but is no spare of the DEF")
    for name in flops:
        spare = spares[name]
        if len(places[name]) != 1:
            failures.append(f"{name} stands {len(places[name])} times in the chains")
            continue
        chain, position = places[name][0]
        entries = chains[chain]
        kind = entries[position][1]
        domain = cluster_domain(plan, spare.cluster)
        if kind in plan.clocks and kind != domain:
            failures.append(f"{name} of domain {domain} stands in a {kind} segment of chain {chain}")

        wanted = scan_input(entries[position + 1]) if position + 1 < len(entries) else ("PIN", f"scan_out[{chain}]")
        q_net = netlist.net(name, "Q")
        sinks = netlist.sinks(q_net) if q_net else []
        if used is not None and name in used.instances:
            # A flop that a metal-only change uses drives its new loads as well, and must still reach the next
            # element of its chain, through an even count of inverters.
            next_sinks = [depth for load, depth in sinks if load == wanted]
            if not next_sinks:
                failures.append(f"{name}/Q, which the change uses, reaches "
                                f"{', '.join('/'.join(load) for load, _ in sinks) or 'nothing'} but not the next "
                                f"element {'/'.join(wanted)} of chain {chain}")
            elif next_sinks[0] % 2:
                failures.append(f"{name}/Q reaches {'/'.join(wanted)} through {next_sinks[0]} inverters")
        elif [load for load, _ in sinks] != [wanted]:
            failures.append(f"{name}/Q reaches {', '.join('/'.join(load) for load, _ in sinks) or 'nothing'}, "
                            f"not only the next element {'/'.join(wanted)} of chain {chain}")
        elif sinks[0][1] % 2:
            failures.append(f"{name}/Q reaches {'/'.join(wanted)} through {sinks[0][1]} inverters")
        if q_net and netlist.loads(q_net) != [wanted] and not (used is not None and name in used.instances):
            buffered += 1

        previous = scan_output(entries[position - 1]) if position else ("PIN", f"scan_in[{chain}]")
        scd_net = netlist.net(name, "SCD")
        found, path, problem = netlist.source(scd_net, repeaters) if scd_net else (None, [], "SCD is floating")
        if found != previous or inverters(path) % 2:
            failures.append(f"{name}/SCD takes {'/'.join(found) if found else problem} through {inverters(path)} "
                            f"inverters, not the previous element {'/'.join(previous)} of chain {chain}")

        sce_net = netlist.net(name, "SCE")
        found, path, problem = netlist.source(sce_net, repeaters) if sce_net else (None, [], "SCE is floating")
        if found != ("PIN", scan_enable) or inverters(path) % 2:
            failures.append(f"{name}/SCE takes {'/'.join(found) if found else problem} through {inverters(path)} "
                            f"inverters, not port {scan_enable}")
    report.check("chains", len(flops), failures, f"{buffered} links through buffers")


def root_nets(plan, netlist):
    roots = {}
    for domain, pin in plan.clocks.items():
        net = netlist.net(*pin)
        if net is None:
            raise Failure(f"{netlist.design.path}: no net on {'/'.join(pin)}, the root of {domain}")
        roots[domain] = net
    return roots


def check_clocks(report, stage, plan, spares, netlist, roots):
    failures, leaves = [], {}
    flops = sorted(name for name, spare in spares.items() if spare.kind == "flop")
    root_of = {pin: domain for domain, pin in plan.clocks.items()}
    for name in flops:
        domain = cluster_domain(plan, spares[name].cluster)
        net = netlist.net(name, "CLK")
        if net is None:
            failures.append(f"{name}/CLK is floating")
            continue
        if stage == "placed":
            if net != roots[domain]:
                traced, _, problem = netlist.source(net, clock_cells, root_of)
                where = root_of.get(traced) or ("/".join(traced) if traced else problem)
                failures.append(f"{name}/CLK is on {net} (from {where}), not on the {domain} root net {roots[domain]}")
            continue
        if net == roots[domain]:
            failures.append(f"{name}/CLK is on the {domain} root net {net}, no leaf of its tree")
            continue
        traced, path, problem = netlist.source(net, repeaters, root_of)
        inverted = inverters(path)
        if traced != plan.clocks[domain] or not path:
            failures.append(f"{name}/CLK is on {net}, which leads back through {len(path)} clock buffers to "
                            f"{root_of.get(traced) or ('/'.join(traced) if traced else problem)}, "
                            f"not to the {domain} root")
        elif inverted % 2:
            failures.append(f"{name}/CLK is on {net}, behind {inverted} inverters from the {domain} root")
        else:
            leaves[name] = net
    detail = "on the root net" if stage == "placed" else f"on {len(set(leaves.values()))} leaf nets"
    report.check("clocks", len(flops), failures, detail)
    return leaves


def cell_box(component, masters, dbu):
    width, height = masters[component.master].size
    if component.orientation in ROTATED:
        width, height = height, width
    return (component.x, component.y, component.x + round(width * dbu), component.y + round(height * dbu))


def registers(design, masters, spares):
    found = {}
    for name, component in design.components.items():
        master = masters.get(component.master)
        if name in spares or master is None or "CLK" not in master.pins or "Q" not in master.pins:
            continue
        found[name] = name.split("/", 1)[0] if "/" in name else "top"
    return found


def register_domains(plan, netlist, names, failures):
    root_of = {pin: domain for domain, pin in plan.clocks.items()}
    domains = {}
    for name in names:
        clock = netlist.net(name, "CLK")
        traced, _, problem = netlist.source(clock, clock_cells, root_of) if clock else (None, [], "CLK is floating")
        if root_of.get(traced) is None:
            failures.append(f"register {name}: its clock leads to {'/'.join(traced) if traced else problem}, "
                            f"no root of the plan")
        else:
            domains[name] = root_of[traced]
    return domains


def check_reach(report, plan, spares, by_cluster, full, netlist):
    design, masters = netlist.design, netlist.masters
    dbu = design.dbu

    # A cluster stands at the centre of its cells' bounding box, which is where the
    # placement hook measures from. Distances are kept doubled in database units,
    # so that centres stay whole numbers.
    middles = {}
    for cluster in full:
        boxes = [cell_box(spare.component, masters, dbu) for spare in by_cluster[cluster]]
        middles[cluster] = (min(box[0] for box in boxes) + max(box[2] for box in boxes),
                            min(box[1] for box in boxes) + max(box[3] for box in boxes))
    reach = 2 * round(plan.reach * dbu)

    failures, checked = [], 0
    units = registers(design, masters, spares)
    listed = dict(plan.units) if not plan.partition else {unit: 1 for _, names in plan.clusters.values() for unit in names}
    # Units that the plan does not name still need a cluster in reach of each register
    for unit in sorted(set(units.values()) - set(listed)):
        listed[unit] = 0
    for unit, minimum in listed.items():
        members = sorted(name for name, owner in units.items() if owner == unit)
        if not members:
            failures.append(f"unit {unit} has no register")
            continue
        checked += len(members)
        domains = register_domains(plan, netlist, members, failures)
        if not domains:
            continue

        # Every register needs a cluster of its own domain within reach
        worst, serving = {}, set()
        for name, domain in sorted(domains.items()):
            box = cell_box(design.components[name], masters, dbu)
            x, y = box[0] + box[2], box[1] + box[3]
            distances = {cluster: abs(middle[0] - x) + abs(middle[1] - y) for cluster, middle in middles.items()
                         if cluster_domain(plan, cluster) == domain}
            nearest = min(distances.values(), default=None)
            if nearest is None or nearest > reach:
                failures.append(f"register {name} of unit {unit} has no full {domain} cluster within "
                                f"{plan.reach:g} um (the nearest: "
                                f"{f'{nearest / (2 * dbu):.1f} um' if nearest is not None else 'none'})")
            worst[domain] = max(worst.get(domain, 0), nearest if nearest is not None else float("inf"))
            serving |= {cluster for cluster, distance in distances.items() if distance <= reach}

        # The unit's domain, that of most of its registers, needs the plan's count
        # of clusters, each within reach of one or more of those registers
        unit_domain = Counter(domains.values()).most_common(1)[0][0]
        within = sorted(cluster for cluster in serving if cluster_domain(plan, cluster) == unit_domain)
        if minimum and len(within) < minimum:
            failures.append(f"unit {unit} has {len(within)} full {unit_domain} clusters within {plan.reach:g} um of "
                            f"its registers, needs {minimum}")
        for domain in sorted(worst, key=lambda domain: domain != unit_domain):
            count = sum(1 for value in domains.values() if value == domain)
            clusters = sum(1 for cluster in serving if cluster_domain(plan, cluster) == domain)
            print(f"spares: {report.label}: reach: {unit}: {count} {domain} registers, nearest cluster at most "
                  f"{worst[domain] / (2 * dbu):.1f} um, {clusters} clusters within reach"
                  + (f" (needs {minimum})" if minimum and domain == unit_domain else ""))
    report.check("reach", checked, failures, f"{plan.reach:g} um from register centre to cluster centre")


def check_keepout(report, plan, spares, netlist, margin):
    if not plan.keepout:
        return
    design, masters = netlist.design, netlist.masters
    dbu = design.dbu
    blocks = [cell_box(component, masters, dbu) for component in design.components.values()
              if masters.get(component.master) and masters[component.master].block and component.x is not None]
    if not blocks:
        raise Failure(f"{design.path}: no placed block, so no south band for the keep-out")
    south_edge = min(box[1] for box in blocks)
    units = registers(design, masters, spares)
    failures = [f"unit {unit} has no register" for unit in plan.keepout if unit not in units.values()]
    rows = defaultdict(list)
    for name, unit in units.items():
        box = cell_box(design.components[name], masters, dbu)
        if unit in plan.keepout and box[3] <= south_edge:
            rows[box[1]].append(box)
    reach = None if margin is None else round(margin * dbu)
    for name, spare in sorted(spares.items()):
        box = cell_box(spare.component, masters, dbu)
        for row, held in rows.items():
            if not box[1] <= row < box[3]:
                continue
            if reach is None or any(box[0] < other[2] + reach and box[2] > other[0] - reach for other in held):
                failures.append(f"{name} stands in the row at y = {box[1] / dbu:.2f} um"
                                f"{'' if reach is None else f' within {margin:g} um of'}, which holds registers "
                                f"of {', '.join(plan.keepout)}")
                break
    extent = "whole rows" if margin is None else f"{margin:g} um beside each register"
    report.check("keepout", len(rows), failures, f"rows below {south_edge / dbu:.1f} um with registers of "
                 f"{', '.join(plan.keepout)}, {extent} free of spares")


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# Nets that a spare drives, and its tie nets, must be free of Metal1 wire and
# patches from end to end. Clock, scan enable and scan data nets that a spare
# only loads are shared with the functional logic, so they are judged only
# where they touch the spare's own cell.
def check_metal1(report, spares, netlist):
    design = netlist.design
    whole, local = set(), defaultdict(set)
    for name, spare in spares.items():
        for pin, direction in netlist.masters[spare.cell].pins.items():
            net = netlist.net(name, pin)
            if net is None:
                continue
            if direction == "OUTPUT" or net.startswith("spare_"):
                whole.add(net)
            else:
                local[net].add(name)
    failures = []
    for net in sorted(whole | set(local)):
        for piece in design.nets[net].pieces:
            if piece[0] != "Metal1":
                continue
            box = piece_box(piece)
            if box is None:
                continue
            shape = "patch" if piece[2] is not None else "wire"
            if net in whole:
                failures.append(f"{net} has a Metal1 {shape} at ({box[0] / design.dbu:.2f}, {box[1] / design.dbu:.2f})")
                continue
            for name in sorted(local[net]):
                if overlaps(box, cell_box(spares[name].component, netlist.masters, design.dbu)):
                    failures.append(f"{net} has a Metal1 {shape} on {name} at "
                                    f"({box[0] / design.dbu:.2f}, {box[1] / design.dbu:.2f})")
    routed = sum(1 for net in whole | set(local) if design.nets[net].pieces)
    report.check("metal1", len(whole) + len(local), failures,
                 f"{len(whole)} nets whole, {len(local)} shared nets at the spares, {routed} routed")


class Used:
    """Spare pins that a metal-only change moves, from its edits, with the net that each must be on."""
    def __init__(self, path=None):
        self.moved, self.instances = {}, set()
        if path is None:
            return
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "register" and len(words) == 3:
                    self.instances.add(words[1])
                    continue
                if words[0] != "pin" or len(words) != 4:
                    raise Failure(f"{path}:{number}: edit not understood")
                _, instance, pin, target = words
                if "/" in target:
                    driver, output = target.rsplit("/", 1)
                    if driver.startswith("spare_"):
                        self.instances.add(driver)
                    target = f"{driver}_{output.lower()}"
                self.moved[(instance, pin)] = target
                if instance.startswith("spare_"):
                    self.instances.add(instance)
        if not self.moved:
            raise Failure(f"{path} holds no edit")

    def resolve(self, netlist):
        """A target named by its driver is the net on that driver where the start already had one."""
        for key, target in list(self.moved.items()):
            if target not in netlist.design.nets:
                driver, _, output = target.rpartition("_")
                found = netlist.net(driver, output.upper())
                if found is not None:
                    self.moved[key] = found


def write_table(path, level, def_path, spares, netlist, leaves, used):
    dbu = netlist.design.dbu
    with open(path, "w") as out:
        out.write(f"# Spare cells of {level}, written by scripts/check_spares.py from {os.path.basename(def_path)}\n")
        changed = bool(used.moved)
        out.write("instance cell cluster x_um y_um orientation clock_net" + (" state\n" if changed else "\n"))
        count = Counter()
        for name, spare in sorted(spares.items()):
            component = spare.component
            clock = leaves.get(name, netlist.net(name, "CLK") if spare.kind == "flop" else None)
            state = "used" if name in used.instances else "free"
            if spare.kind in ("gate", "flop"):
                count[(spare.cluster, state)] += 1
            out.write(f"{name} {component.master} {spare.cluster} {component.x / dbu:.3f} {component.y / dbu:.3f} "
                      f"{component.orientation} {clock or '-'}" + (f" {state}\n" if changed else "\n"))
        for cluster in sorted({cluster for cluster, _ in count}) if changed else []:
            out.write(f"# cluster {cluster}: {count[(cluster, 'used')]} gates and flops used, "
                      f"{count[(cluster, 'free')]} free\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", choices=STAGES, required=True)
    parser.add_argument("--level", required=True, help="name used in the messages")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEFs, for sizes and pin directions")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--spares", required=True, help="the table written at placement")
    parser.add_argument("--chains", required=True, help="the scan chain file of the stitch")
    parser.add_argument("--scan-enable", default="scan_en", help="port of the scan enable")
    parser.add_argument("--keepout-margin", type=float,
                        help="um beside each keep-out register that must be free of spares (default: the whole row)")
    parser.add_argument("--table", help="hand-off table to write once every check passes")
    parser.add_argument("--used", help="edits of a metal-only change: the spares that it uses")
    args = parser.parse_args()
    label = f"{args.level} {args.stage}"

    report = Report(label)
    try:
        plan = read_plan(args.plan)
        masters = read_lef(args.lef)
        table = read_table(args.spares)
        chains = read_chains(args.chains)
        for cell in list(plan.gates) + list(plan.flops) + list(plan.ties):
            if cell not in masters or masters[cell].size is None:
                raise Failure(f"no LEF macro with a size for {cell} of the plan")

        def on_spares(net):
            return args.stage == "routed" and (net.name.startswith("spare_") or
                                               any(instance.startswith("spare_") for instance, _ in net.pins))
        design = read_def(args.def_file, on_spares)
        netlist = Netlist(design, masters)
        spares, failures = find_spares(design, plan)
        if not spares:
            raise Failure(f"{args.def_file} holds no instance named spare_*")
        roots = root_nets(plan, netlist)
        used = Used(args.used)
        used.resolve(netlist)
        missing = sorted(name for name in used.instances if name.startswith("spare_") and name not in spares)
        if missing:
            raise Failure(f"the change uses {', '.join(missing[:3])}, which {args.def_file} does not hold")

        by_cluster = check_names(report, plan, spares, failures)
        full = check_mix(report, plan, by_cluster)
        check_table(report, args.stage, plan, spares, table, design, netlist)
        check_locked(report, spares)
        check_inputs(report, spares, netlist)
        check_ties(report, plan, spares, netlist, used)
        check_outputs(report, spares, netlist, used)
        check_chains(report, plan, spares, chains, netlist, args.scan_enable, used if args.used else None)
        leaves = check_clocks(report, args.stage, plan, spares, netlist, roots)
        check_reach(report, plan, spares, by_cluster, full, netlist)
        check_keepout(report, plan, spares, netlist, args.keepout_margin)
        if args.stage == "routed":
            check_metal1(report, spares, netlist)
    except (Failure, OSError) as error:
        print(f"spares: {label}: FAIL: {error}")
        print(f"spare_failures_{args.level}_{args.stage} unknown 0 FAIL")
        return 1

    area = sum(masters[spare.cell].size[0] * masters[spare.cell].size[1] for spare in spares.values())
    print(f"spares: {label}: {len(by_cluster)} clusters, {len(spares)} cells, {area:.1f} um2 in {args.def_file}")
    if args.used:
        print(f"spares: {label}: the change uses {len(used.instances)} spare cells and moves {len(used.moved)} pins")
    for domain in plan.clocks:
        clusters = sorted((cluster for cluster in by_cluster if cluster_domain(plan, cluster) == domain),
                          key=lambda cluster: [int(part) if part.isdigit() else part
                                               for part in re.split(r"(\d+)", cluster)])
        members = [spare for cluster in clusters for spare in by_cluster[cluster]]
        domain_area = sum(masters[spare.cell].size[0] * masters[spare.cell].size[1] for spare in members)
        names = ", ".join(clusters) if plan.partition or len(clusters) < 3 else f"{clusters[0]} to {clusters[-1]}"
        print(f"spares: {label}: {domain}: {len(clusters)} clusters ({names or 'none'}), {len(members)} cells, "
              f"{domain_area:.1f} um2")
    for name, checked, failed, detail in report.checks:
        print(f"spares: {label}: {name}: {checked} checked, {failed} failed{', ' + detail if detail else ''}")
    failed = len(report.failures)
    print(f"spare_failures_{args.level}_{args.stage} {failed} 0 {'FAIL' if failed else 'PASS'}")
    if failed:
        return 1
    if args.table:
        write_table(args.table, args.level, args.def_file, spares, netlist, leaves, used)
        print(f"spares: {label}: table of {len(spares)} spares written to {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
