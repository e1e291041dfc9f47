#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_right
from collections import defaultdict


class Failure(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Failure(f"unreadable Liberty near: {text[position:position + 60]!r}")
            return
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            yield ("word", quoted[1:-1])
        elif symbol is not None:
            yield (symbol, symbol)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as text:
        items = list(tokenize(text.read()))
    position = 0

    def expect(kind):
        nonlocal position
        if position >= len(items) or items[position][0] != kind:
            found = items[position][1] if position < len(items) else "the end"
            raise Failure(f"{path}: expected {kind!r}, found {found!r}")
        position += 1
        return items[position - 1][1]

    def arguments():
        values = []
        expect("(")
        while items[position][0] != ")":
            if items[position][0] == ",":
                advance()
                continue
            values.append(expect("word"))
        expect(")")
        return values

    def advance():
        nonlocal position
        position += 1

    def statements(group):
        nonlocal position
        while position < len(items) and items[position][0] != "}":
            name = expect("word")
            if items[position][0] == ":":
                advance()
                value = expect("word")
                if position < len(items) and items[position][0] == ";":
                    advance()
                group.attributes[name] = value
                continue
            values = arguments()
            if position < len(items) and items[position][0] == "{":
                advance()
                child = Group(name, values)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                if position < len(items) and items[position][0] == ";":
                    advance()
                group.attributes[name] = values

    root = Group("file", [])
    try:
        statements(root)
    except IndexError:
        raise Failure(f"{path}: ends inside a group")
    if position != len(items):
        raise Failure(f"{path}: unbalanced groups")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(values):
    try:
        return [float(item) for value in values for item in value.split(",") if item.strip()]
    except ValueError as error:
        raise Failure(f"unreadable number list {values}: {error}")


class Table:
    def __init__(self, group, templates):
        if group.args == ["scalar"]:
            self.variables, self.indexes = [], []
            self.values = [numbers(group.attribute("values", []))]
            if len(self.values[0]) != 1:
                raise Failure(f"scalar table {group.kind} holds {len(self.values[0])} values")
            return
        template = templates.get(group.args[0]) if group.args else None
        if template is None:
            raise Failure(f"table {group.kind} names no known template ({group.args})")
        self.variables = [template.attribute(f"variable_{axis}") for axis in (1, 2) if template.attribute(f"variable_{axis}")]
        self.indexes = []
        for axis in range(1, len(self.variables) + 1):
            index = group.attribute(f"index_{axis}") or template.attribute(f"index_{axis}")
            if index is None:
                raise Failure(f"table {group.kind} has no index_{axis}")
            self.indexes.append(numbers(index))
        self.values = [numbers([row]) for row in group.attribute("values", [])]
        rows = len(self.indexes[0]) if len(self.variables) == 2 else 1
        columns = len(self.indexes[-1])
        if len(self.values) != rows or any(len(row) != columns for row in self.values):
            raise Failure(f"table {group.kind}: values do not fit the index")

    def lookup(self, conditions):
        for variable in self.variables:
            if variable not in conditions:
                raise Failure(f"no value for the table's {variable}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.values[0], conditions[self.variables[0]])
        column_values = [interpolate(self.indexes[1], row, conditions[self.variables[1]]) for row in self.values]
        return interpolate(self.indexes[0], column_values, conditions[self.variables[0]])


# Linear between the two nearest points, and beyond the table's ends along its
# outer segment, as timers read tables.
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    segment = min(max(bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Arc:
    def __init__(self, group, templates):
        self.related = group.attribute("related_pin")
        self.kind = group.attribute("timing_type", "combinational")
        self.sense = group.attribute("timing_sense")
        self.tables = {table.kind: Table(table, templates) for table in group.groups
                       if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}


def read_cell(path, cell_name):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise Failure(f"{path}: no cell {cell_name}")
    pins = {name: pin for pin in cells[0].children("pin") + [pin for bus in cells[0].children("bus")
                                                             for pin in bus.children("pin")]
            for name in pin.args}
    if not pins:
        raise Failure(f"{path}: cell {cell_name} has no pins")
    return library, pins


def read_model(path, cell_name):
    library, pins = read_cell(path, cell_name)
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    return {name: [Arc(timing, templates) for timing in pin.children("timing")] for name, pin in pins.items()}


# SESSION FIGURES
def read_session(path):
    session = {"drive": {}, "slew": {}, "root": {}, "load": {}, "inputs": [], "outputs": [],
               "ends": [], "arrivals": [], "clock_arrivals": []}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = tcl_list(line.strip())
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "corner":
                    session["corner"] = fields[1]
                elif kind == "done":
                    session["done"] = True
                elif kind == "root":
                    session["root"][fields[1]] = fields[2]
                elif kind == "drive":
                    session["drive"][tuple(fields[1:5])] = float(fields[5])
                elif kind == "slew":
                    session["slew"][(fields[1], fields[2])] = float(fields[3])
                elif kind == "input":
                    session["inputs"].append(fields[1])
                elif kind == "output":
                    session["outputs"].append(fields[1])
                elif kind == "load":
                    session["load"][fields[1]] = float(fields[2])
                elif kind == "end":
                    port, edge, delay, role, path_delay, clock = fields[1:7]
                    start, arrival, margin, edge_time, clock_arrival, crpr, slack = map(float, fields[7:14])
                    session["ends"].append(dict(port=port, edge=edge, delay=delay, role=role,
                                                path_delay=path_delay == "1", clock=clock, start=start,
                                                arrival=arrival, margin=margin, edge_time=edge_time,
                                                clock_arrival=clock_arrival, crpr=crpr, slack=slack,
                                                endpoint=fields[14]))
                elif kind in ("arrival", "clock_arrival"):
                    port, clock, edge = fields[1:4]
                    launch = float(fields[4])
                    times = [None if value == "---" else float(value) for value in fields[5:9]]
                    session[kind + "s"].append(dict(port=port, clock=clock, edge=edge, launch=launch,
                                                    rise=(times[0], times[1]), fall=(times[2], times[3])))
                else:
                    raise ValueError(f"unknown line kind {kind}")
            except (ValueError, IndexError) as error:
                raise Failure(f"{path}:{number}: unparsed line ({error}): {line.strip()[:120]}")
    if "corner" not in session or "done" not in session:
        raise Failure(f"{path}: the session did not finish")
    return session


def tcl_list(line):
    fields = []
    for braced, plain in re.findall(r"\{([^{}]*)\}|(\S+)", line):
        fields.append(braced if braced or not plain else plain)
    return fields


# COMPARISON
SETUP_TYPES = ("setup_rising", "recovery_rising")
HOLD_TYPES = ("hold_rising", "removal_rising")
OUTPUT_TYPES = {"rise": "rising_edge", "fall": "falling_edge"}


class Comparison:
    def __init__(self, tolerance):
        self.tolerance = tolerance
        self.compared = defaultdict(int)
        self.worst = defaultdict(float)
        self.failures = []
        self.notes = []

    def judge(self, kind, name, model, block):
        if model is None and block is None:
            return
        if model is None:
            self.failures.append(f"{kind} {name}: the block has {block:.4f} ns and the model no arc")
            return
        if block is None:
            self.failures.append(f"{kind} {name}: the model has {model:.4f} ns and the block no timed path")
            return
        difference = model - block
        self.compared[kind] += 1
        self.worst[kind] = max(self.worst[kind], abs(difference))
        if abs(difference) > self.tolerance:
            self.failures.append(f"{kind} {name}: model {model:.4f} ns, block {block:.4f} ns, "
                                 f"off by {difference * 1000:+.1f} ps")


def model_value(arcs, related, types, table_name, conditions, pick):
    values = [arc.tables[table_name].lookup(conditions) for arc in arcs
              if arc.related == related and arc.kind in types and table_name in arc.tables]
    return pick(values) if values else None


def model_relations(arcs, types):
    return {arc.related for arc in arcs if arc.kind in types}


def check_inputs(session, model, comparison):
    slew = session["slew"]
    drive = session["drive"]
    figures = {}
    unclocked = defaultdict(int)
    bounded = set()
    for end in session["ends"]:
        if end["clock"] == "none":
            unclocked[end["port"]] += 1
            continue
        root = session["root"].get(end["clock"])
        if root is None:
            raise Failure(f"no clock port for clock {end['clock']}")
        if end["path_delay"]:
            bounded.add(end["port"])
        data = end["arrival"] - end["start"]
        if end["delay"] == "max" and end["role"] in ("setup", "recovery"):
            latency = end["clock_arrival"] + end["crpr"] - end["edge_time"] - drive[("derated", root, "early", "rise")]
            figure, check = data + end["margin"] - latency, "setup"
        elif end["delay"] == "min" and end["role"] in ("hold", "removal"):
            latency = end["clock_arrival"] - end["crpr"] - end["edge_time"] - drive[("derated", root, "late", "rise")]
            figure, check = latency + end["margin"] - data, "hold"
        else:
            raise Failure(f"a {end['delay']} path from {end['port']} ends in a {end['role']} check")
        key = (end["port"], end["edge"], check, root)
        figures[key] = max(figures.get(key, figure), figure)

    for port in session["inputs"]:
        arcs = model.get(port)
        if arcs is None:
            raise Failure(f"the model has no pin {port}")
        for check, types in (("setup", SETUP_TYPES), ("hold", HOLD_TYPES)):
            relations = model_relations(arcs, types) | {key[3] for key in figures if key[0] == port and key[2] == check}
            for root in sorted(relations):
                for edge in ("rise", "fall"):
                    conditions = {"related_pin_transition": slew.get((root, "rise")),
                                  "constrained_pin_transition": slew.get((port, edge))}
                    if None in conditions.values():
                        raise Failure(f"no slew for {root} or {port}")
                    value = model_value(arcs, root, types, f"{edge}_constraint", conditions, max)
                    comparison.judge(check, f"{port} {edge} to {root}", value, figures.get((port, edge, check, root)))
    for port in sorted(bounded):
        comparison.notes.append(f"{port}: the constraints bound its paths by set_max_delay without clock latency, "
                                f"and the model holds them as clocked checks, which are compared")
    for port, count in sorted(unclocked.items()):
        comparison.notes.append(f"{port}: {count} path ends without a clock (set_max_delay to inner pins) "
                                f"have no arc in the model and are not compared")


def check_outputs(session, model, comparison):
    slew = session["slew"]
    drive = session["drive"]
    late = {}
    early = {}
    for arrival in session["arrivals"]:
        root = session["root"].get(arrival["clock"])
        if root is None:
            raise Failure(f"no clock port for clock {arrival['clock']}")
        for edge in ("rise", "fall"):
            first, last = arrival[edge]
            if first is None or last is None:
                continue
            key = (arrival["port"], edge, root, arrival["edge"])
            late_figure = last - arrival["launch"] - drive[("nominal", root, "late", arrival["edge"])]
            early_figure = first - arrival["launch"] - drive[("nominal", root, "early", arrival["edge"])]
            late[key] = max(late.get(key, late_figure), late_figure)
            early[key] = min(early.get(key, early_figure), early_figure)

    for port in session["outputs"]:
        arcs = model.get(port)
        if arcs is None:
            raise Failure(f"the model has no pin {port}")
        if any(item["port"] == port for item in session["clock_arrivals"]):
            continue
        load = session["load"][port]
        for launch_edge, arc_type in OUTPUT_TYPES.items():
            relations = model_relations(arcs, (arc_type,)) | {key[2] for key in late if key[0] == port and key[3] == launch_edge}
            for root in sorted(relations):
                for edge in ("rise", "fall"):
                    conditions = {"input_net_transition": slew[(root, launch_edge)], "total_output_net_capacitance": load}
                    name = f"{port} {edge} from {root} {launch_edge}"
                    key = (port, edge, root, launch_edge)
                    comparison.judge("clock_to_output_late", name,
                                     model_value(arcs, root, (arc_type,), f"cell_{edge}", conditions, max), late.get(key))
                    comparison.judge("clock_to_output_early", name,
                                     model_value(arcs, root, (arc_type,), f"cell_{edge}", conditions, min), early.get(key))


# A clock's own output is a combinational arc from the clock's port, rise
# to rise and fall to fall.
def check_clock_outputs(session, model, comparison):
    drive = session["drive"]
    for arrival in session["clock_arrivals"]:
        port = arrival["port"]
        arcs = [arc for arc in model.get(port, []) if arc.kind == "combinational"]
        relations = {arc.related for arc in arcs}
        if len(relations) != 1 or any(arc.sense != "positive_unate" for arc in arcs):
            comparison.failures.append(f"clock output {port}: the model has {len(arcs)} combinational arcs from "
                                       f"{sorted(relations)}, not one positive arc from one clock port")
            continue
        root = relations.pop()
        edge = arrival["edge"]
        first, last = arrival[edge]
        conditions = {"input_net_transition": session["slew"][(root, edge)],
                      "total_output_net_capacitance": session["load"][port]}
        name = f"{port} {edge} from {root} {edge}"
        comparison.judge("clock_to_output_late", name,
                         model_value(arcs, root, ("combinational",), f"cell_{edge}", conditions, max),
                         last - arrival["launch"] - drive[("nominal", root, "late", edge)])
        comparison.judge("clock_to_output_early", name,
                         model_value(arcs, root, ("combinational",), f"cell_{edge}", conditions, min),
                         first - arrival["launch"] - drive[("nominal", root, "early", edge)])


def main():
    parser = argparse.ArgumentParser(description="Compare a block's timing model with the block's own timing on its ports")
    parser.add_argument("--session", required=True, help="figures written by liberty_check.tcl")
    parser.add_argument("--model", required=True, help="the block's Liberty model at the session's corner")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--show", type=int, default=20, help="failures to print")
    args = parser.parse_args()

    comparison = Comparison(args.tolerance)
    try:
        session = read_session(args.session)
        model = read_model(args.model, args.cell)
        check_inputs(session, model, comparison)
        check_outputs(session, model, comparison)
        check_clock_outputs(session, model, comparison)
    except (Failure, OSError, KeyError) as error:
        print(f"liberty_check: ERROR: {error}")
        return 1

    corner = session["corner"]
    for note in comparison.notes:
        print(f"liberty_check: note: {note}")
    for failure in comparison.failures[:args.show]:
        print(f"liberty_check: FAIL: {corner}: {failure}")
    if len(comparison.failures) > args.show:
        print(f"liberty_check: FAIL: {corner}: {len(comparison.failures) - args.show} more")

    kinds = ("setup", "hold", "clock_to_output_late", "clock_to_output_early")
    status = 0
    for kind in kinds:
        failed = sum(failure.startswith(kind + " ") for failure in comparison.failures)
        verdict = "PASS" if comparison.compared[kind] and not failed else "FAIL"
        status |= verdict == "FAIL"
        print(f"liberty_{kind}_diff_ps_{corner} {comparison.worst[kind] * 1000:.1f} {args.tolerance * 1000:.1f} {verdict} "
              f"({comparison.compared[kind]} arcs, {failed} failed)")
    if any(not any(failure.startswith(kind + " ") for kind in kinds) for failure in comparison.failures):
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
