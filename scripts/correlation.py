#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys


class CorrelationError(Exception):
    pass


VALUES = ["launch_edge", "launch_source", "launch_network", "capture_edge", "capture_source", "capture_network",
          "crpr", "uncertainty", "io", "drive", "cell", "wire", "margin", "arrival", "required", "slack", "max_slew"]
PATH_FIELDS = ["startpoint", "launch_clock", "capture_clock", "role"] + VALUES + ["stages"]

# Parts of a path, and the sign with which each enters setup slack (hold takes the opposite)
PARTS = [
    ("launch clock", ["launch_edge", "launch_source", "launch_network"], -1),
    ("capture clock", ["capture_edge", "capture_source", "capture_network"], +1),
    ("CRPR", ["crpr"], +1),
    ("port delay or borrow", ["io"], -1),
    ("port drive", ["drive"], -1),
    ("cells", ["cell"], -1),
    ("wires", ["wire"], -1),
    ("check or borrow", ["margin"], +1),
    ("uncertainty", ["uncertainty"], +1),
]


# SESSION OUTPUT
def read_session(path):
    if not os.path.exists(path):
        raise CorrelationError(f"{path}: missing")
    session = {"info": [], "paths": {}, "nopath": {}, "wires": {}}
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.rstrip("\n").split("\t")
            kind = words[0]
            if ended:
                raise CorrelationError(f"{path}:{number}: line after the end line")
            if kind == "session" and len(words) >= 5:
                session["info"].append(words[2:])
            elif kind == "path" and len(words) == 6 + len(PATH_FIELDS):
                row = dict(zip(PATH_FIELDS, words[6:]))
                for key in VALUES:
                    row[key] = float(row[key])
                row["stages"] = int(row["stages"])
                row["origin"] = words[4]
                session["paths"][(words[3], words[5])] = row
            elif kind == "nopath" and len(words) == 6:
                session["nopath"][(words[3], words[5])] = words[4]
            elif kind == "wire" and len(words) == 8:
                session["wires"].setdefault((words[3], words[4]), []).append((words[5], words[6], float(words[7])))
            elif kind == "end" and len(words) == 2:
                ended = True
            else:
                raise CorrelationError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise CorrelationError(f"{path}: cut short (no end line)")
    return session


def merge_sessions(sessions):
    merged = {"info": [], "paths": {}, "nopath": {}, "wires": {}}
    for session in sessions:
        merged["info"] += session["info"]
        for key in ("paths", "nopath", "wires"):
            merged[key].update(session[key])
    return merged


# SIGN-OFF INPUTS
def signoff_corner_dirs(signoff_dir, mode):
    found = {}
    for role in ("slow", "fast"):
        dirs = sorted(glob.glob(os.path.join(signoff_dir, "timing", mode, f"{role}_*")))
        if len(dirs) != 1:
            raise CorrelationError(f"{signoff_dir}: expected one {role} corner of mode {mode}, found {len(dirs)}")
        found[role] = dirs[0]
    return found


def signoff_session_inputs(corner_dir, build):
    """Libraries, layout and SPEF of sign-off's session, as its sta.tcl names them."""
    script = os.path.join(corner_dir, "sta.tcl")
    if not os.path.exists(script):
        raise CorrelationError(f"{script}: missing")
    text = open(script).read()

    def setting(name):
        match = re.search(r'^set ::so::%s (.*)$' % name, text, re.M)
        if not match:
            raise CorrelationError(f"{script}: no ::so::{name}")
        return re.findall(r'"([^"]*)"', match.group(1))

    # The run's clone and sign-off folder may have moved since, so their paths are mapped to the ones given. The
    # sign-off folder lies inside the clone's build folder and may stand under another name in the one given (an
    # ECO'd top's run read as its release's top), so a path inside it is mapped by the sign-off folder first: sign-off
    # writes copies of libraries there.
    moves = [(os.path.dirname(os.path.dirname(os.path.dirname(setting("here")[0]))),
              os.path.dirname(os.path.dirname(os.path.dirname(corner_dir)))),
             (os.path.join(setting("root")[0], "build"), build)]

    def moved(path):
        for old, new in moves:
            if path.startswith(old + "/"):
                path = os.path.join(new, path[len(old) + 1:])
                break
        if not os.path.exists(path):
            raise CorrelationError(f"{script}: {path} is missing")
        return path

    return {"libs": [moved(path) for path in setting("libs")], "odb": moved(setting("odb")[0]),
            "spef": moved(setting("spef")[0]), "sdc": os.path.join(corner_dir, "effective.sdc")}


def signoff_slacks(corner_dir):
    """Sign-off's own slack of every endpoint, from the facts it wrote."""
    facts = os.path.join(corner_dir, "sta.tsv")
    if not os.path.exists(facts):
        raise CorrelationError(f"{facts}: missing")
    slacks = {"max": {}, "min": {}}
    ended = False
    with open(facts) as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if words[0] == "slack":
                if len(words) != 7 or words[1] not in slacks:
                    raise CorrelationError(f"{facts}: unparsed slack line: {line.strip()}")
                side, value, pin = words[1], float(words[4]), words[5]
                slacks[side][pin] = min(value, slacks[side].get(pin, value))
            elif words[0] == "end":
                ended = True
    if not ended:
        raise CorrelationError(f"{facts}: cut short (no end line)")
    if not slacks["max"] or not slacks["min"]:
        raise CorrelationError(f"{facts}: no slack lines")
    return slacks


def worst(slacks, count):
    return [pin for pin, _ in sorted(slacks.items(), key=lambda item: (item[1], item[0]))[:count]]


def cut_resistances(lef):
    """Resistance of each cut layer in the technology LEF, in ohm."""
    found = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(lef).read(), re.M | re.S):
        if re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M):
            match = re.search(r"^\s*RESISTANCE ([0-9.eE+-]+)\s*;", body, re.M)
            if match:
                found += [name, match.group(1)]
    if not found:
        raise CorrelationError(f"{lef}: no cut layer with a resistance")
    return found


# SESSIONS
def run_session(args, name, env, out_dir, timer=None):
    log = os.path.join(out_dir, f"{name}.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "correlation.tcl")
    command = shlex.split(timer) if timer else [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads),
                                                  "-exit"]
    full_env = dict(os.environ)
    full_env.update(env)
    full_env["CORR_OUT"] = os.path.join(out_dir, f"{name}.tsv")
    full_env["CORR_COUNT"] = str(args.count)
    if os.path.exists(full_env["CORR_OUT"]):
        os.remove(full_env["CORR_OUT"])
    with open(log, "w") as output:
        status = subprocess.run(command + [script], env=full_env, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = open(log).read().strip().splitlines()[-3:]
        raise CorrelationError(f"session {name} failed (exit {status}): " + " | ".join(tail))
    return read_session(full_env["CORR_OUT"])


def write_endpoints(path, endpoints):
    with open(path, "w") as text:
        for check, names in endpoints.items():
            for name in names:
                text.write(f"{check}\t{name}\n")


def run(args):
    os.makedirs(args.out, exist_ok=True)
    results = os.path.join(args.build, "flow", args.level, "results", "ihp-sg13g2", args.level, "base")
    signoff_dir = os.path.join(args.build, "signoff", args.level)
    corners = signoff_corner_dirs(signoff_dir, args.mode)
    inputs = {role: signoff_session_inputs(corners[role], args.build) for role in corners}
    typical = glob.glob(os.path.join(os.path.dirname(inputs["slow"]["spef"]), "typ_*.spef"))
    if len(typical) != 1:
        raise CorrelationError(f"expected one typical SPEF beside {inputs['slow']['spef']}")
    mode_clocks = sorted(set(re.findall(r"^create(?:_generated)?_clock -name (\S+)", open(inputs["slow"]["sdc"]).read(),
                                        re.M)))
    if not mode_clocks:
        raise CorrelationError(f"{inputs['slow']['sdc']}: no clocks")
    reference = {"max": signoff_slacks(corners["slow"])["max"], "min": signoff_slacks(corners["fast"])["min"]}
    signoff_worst = {check: worst(reference[check], args.count) for check in ("max", "min")}
    write_endpoints(os.path.join(args.out, "signoff_worst.txt"), signoff_worst)
    asked_file = os.path.join(args.out, "asked.txt")

    # The flow's final timing: both corners in one session, one SPEF for both,
    # read by the flow's own timer where one is given
    flow_env = {
        "CORR_SIDE": "flow", "CORR_LEVEL": args.level, "CORR_CORNERS": "slow fast",
        "CORR_LIBS_slow": " ".join(args.libs_slow), "CORR_LIBS_fast": " ".join(args.libs_fast),
        "CORR_SDC": os.path.join(results, "6_final.sdc"), "CORR_RC": args.rc, "CORR_PROPAGATE": "all",
        "CORR_SPEF": os.path.join(results, "6_final.spef"), "CORR_CLOCKS": " ".join(mode_clocks),
        "CORR_SETUP_CORNER": "slow", "CORR_HOLD_CORNER": "fast",
        "CORR_ENDPOINTS": os.path.join(args.out, "signoff_worst.txt"),
    }
    def_env = {"CORR_LEFS": " ".join(args.lefs), "CORR_DEF": os.path.join(results, "6_final.def")}
    timer_env = {"CORR_ODB": os.path.join(results, "6_final.odb")} if args.flow_timer else def_env
    flow = run_session(args, "flow", dict(flow_env, **timer_env), args.out, args.flow_timer)
    flow_own = {check: [end for (side, end), row in flow["paths"].items() if side == check and row["origin"] == "own"]
                for check in ("max", "min")}
    asked = {check: sorted(set(flow_own[check]) | set(signoff_worst[check])) for check in ("max", "min")}
    write_endpoints(asked_file, asked)

    # The flow's session again, taking on sign-off's inputs one at a time
    steps = [("the flow", flow)]
    if args.flow_timer:
        if not args.rules:
            raise CorrelationError("--flow-timer needs --rules")
        spef = os.path.join(args.out, "flow_cuts.spef")
        extract_env = dict(os.environ, EXTRACT_ODB=timer_env["CORR_ODB"], EXTRACT_RULES=args.rules,
                           EXTRACT_CUTS=" ".join(cut_resistances(args.lefs[0])), EXTRACT_SPEF=spef)
        log = os.path.join(args.out, "flow_cuts.log")
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "correlation_extract.tcl")
        with open(log, "w") as output:
            status = subprocess.run(shlex.split(args.flow_timer) + [script], env=extract_env, stdout=output,
                                    stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(spef):
            raise CorrelationError(f"the flow's extraction with the technology's cuts failed, see {log}")
        env = dict(flow_env, CORR_SPEF=spef, CORR_ENDPOINTS=asked_file, **timer_env)
        steps.append(("the flow's extraction, technology cuts", run_session(args, "step_cuts", env, args.out,
                                                                            args.flow_timer)))
    env = dict(flow_env, CORR_SPEF=typical[0], CORR_ENDPOINTS=asked_file, **timer_env)
    steps.append(("sign-off's nominal SPEF", run_session(args, "step_nominal", env, args.out, args.flow_timer)))
    env = dict(env, CORR_SPEF="", CORR_SPEF_slow=inputs["slow"]["spef"], CORR_SPEF_fast=inputs["fast"]["spef"])
    steps.append(("sign-off's corner SPEFs", run_session(args, "step_corners", env, args.out, args.flow_timer)))
    env = dict(env, CORR_ODB="", **def_env)
    if args.flow_timer:
        steps.append(("sign-off's timer, both corners", run_session(args, "step_timer", env, args.out)))

    # The flow's SDC names the slow library for its port drivers, at every corner.
    drivers = os.path.join(args.out, "flow_drivers.sdc")
    text = open(flow_env["CORR_SDC"]).read()
    with open(drivers, "w") as output:
        output.write(re.sub(r"^(set_driving_cell) -library \S+ ", r"\1 ", text, flags=re.M))
    env = dict(env, CORR_SDC=drivers)
    steps.append(("port drivers from each corner's library", run_session(args, "step_drivers", env, args.out)))
    sessions = []
    for role, check in (("slow", "max"), ("fast", "min")):
        single = dict(env, CORR_CORNERS=role, CORR_SPEF=inputs[role]["spef"], CORR_SETUP_CORNER="", CORR_HOLD_CORNER="")
        single["CORR_SETUP_CORNER" if check == "max" else "CORR_HOLD_CORNER"] = role
        sessions.append(run_session(args, f"step_single_{role}", single, args.out))
    steps.append(("one corner a session", merge_sessions(sessions)))

    # Sign-off's sessions: one corner each, its own libraries, SPEF and effective SDC
    sessions = []
    for role, check in (("slow", "max"), ("fast", "min")):
        env = {
            "CORR_SIDE": "signoff", "CORR_LEVEL": args.level, "CORR_CORNERS": role,
            f"CORR_LIBS_{role}": " ".join(inputs[role]["libs"]), "CORR_ODB": inputs[role]["odb"],
            "CORR_SDC": inputs[role]["sdc"], "CORR_SDC_CAP_UNIT": "fF", "CORR_PROPAGATE": "real",
            "CORR_SIGNOFF_CHECKS": "1", "CORR_SPEF": inputs[role]["spef"],
            "CORR_SETUP_CORNER" if check == "max" else "CORR_HOLD_CORNER": role,
            "CORR_ENDPOINTS": asked_file,
        }
        sessions.append(run_session(args, f"signoff_{role}", env, args.out))
    signoff = merge_sessions(sessions)
    steps.append(("sign-off's SDC and libraries", signoff))
    text = tabulate(args, flow, signoff, reference, signoff_worst, steps)
    with open(os.path.join(args.out, "table.rst"), "w") as output:
        output.write(text)
    print(text)


# JOIN
def check_replica(signoff, reference):
    """The sign-off session must give sign-off's own slacks, or nothing it says can be trusted."""
    worst_gap = 0.0
    for (check, end), row in signoff["paths"].items():
        if end not in reference[check]:
            raise CorrelationError(f"sign-off's facts have no {check} slack at {end}")
        gap = abs(row["slack"] - reference[check][end])
        worst_gap = max(worst_gap, gap)
        if gap > 0.0005:
            raise CorrelationError(f"the sign-off session reads {row['slack']:.5f} ns at {end} ({check}), "
                                   f"sign-off itself {reference[check][end]:.5f} ns")
    return worst_gap


def effects(check, flow_row, signoff_row):
    sign = 1 if check == "max" else -1
    found = {}
    for name, keys, direction in PARTS:
        change = sum(signoff_row[key] - flow_row[key] for key in keys)
        found[name] = sign * direction * change
    total = sum(found.values())
    gap = signoff_row["slack"] - flow_row["slack"]
    if abs(total - gap) > 0.0005 + 0.00002 * (flow_row["stages"] + signoff_row["stages"]) * 2:
        raise CorrelationError(f"parts of the slack change at {flow_row.get('endpoint')} add up to {total:.5f}, "
                               f"the slacks differ by {gap:.5f}")
    return found


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def short(name, width=34):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def tabulate(args, flow, signoff, reference, signoff_worst, steps):
    gap = check_replica(signoff, reference)
    out = [f"{args.level}", "=" * len(args.level), ""]
    out.append(f"The sign-off session gives sign-off's own slack at every endpoint it timed, within {gap * 1000:.2f} ps.")
    out.append("")

    # Sessions
    rows = []
    for side, session in (("flow", flow), ("sign-off", signoff)):
        for info in session["info"]:
            rows.append([side, info[0], info[1], " ".join(info[2:])])
    out += ["Sessions", "--------", "", rst_table(["side", "corner", "item", "value"], rows), ""]

    summary = []
    for check, corner, title in (("max", "slow", "Setup, slow corner"), ("min", "fast", "Hold, fast corner")):
        flow_own = [end for (side, end), row in flow["paths"].items() if side == check and row["origin"] == "own"]
        ends = list(dict.fromkeys(flow_own + signoff_worst[check]))
        header = ["endpoint", "worst of", "flow", "sign-off", "change"] + [name for name, _, _ in PARTS] + \
                 ["slew flow", "slew s/o"]
        rows, totals, counted = [], {name: 0.0 for name, _, _ in PARTS}, 0
        for end in ends:
            marks = ("F" if end in flow_own else "") + ("S" if end in signoff_worst[check] else "")
            flow_row = flow["paths"].get((check, end))
            signoff_row = signoff["paths"].get((check, end))
            if flow_row is None and (check, end) not in flow["nopath"]:
                raise CorrelationError(f"the flow session did not time {end} ({check})")
            if signoff_row is None and (check, end) not in signoff["nopath"]:
                raise CorrelationError(f"the sign-off session did not time {end} ({check})")
            if flow_row is None or signoff_row is None:
                rows.append([short(end), marks,
                             f"{flow_row['slack']:.3f}" if flow_row else "no path",
                             f"{signoff_row['slack']:.3f}" if signoff_row else "no path", "-"] +
                            ["-"] * len(PARTS) + ["-", "-"])
                continue
            flow_row["endpoint"] = end
            found = effects(check, flow_row, signoff_row)
            for name in totals:
                totals[name] += found[name]
            counted += 1
            clocks = "" if (flow_row["launch_clock"], flow_row["capture_clock"]) == \
                (signoff_row["launch_clock"], signoff_row["capture_clock"]) else \
                f" ({flow_row['launch_clock']}>{flow_row['capture_clock']} in the flow)"
            rows.append([short(end) + clocks, marks, f"{flow_row['slack']:.3f}", f"{signoff_row['slack']:.3f}",
                         f"{signoff_row['slack'] - flow_row['slack']:+.3f}"] +
                        [f"{found[name]:+.3f}" for name, _, _ in PARTS] +
                        [f"{flow_row['max_slew']:.3f}", f"{signoff_row['max_slew']:.3f}"])
        if counted:
            mean = {name: totals[name] / counted for name in totals}
            rows.append(["mean of the paired rows", "", "", "", f"{sum(mean.values()):+.3f}"] +
                        [f"{mean[name]:+.3f}" for name, _, _ in PARTS] + ["", ""])
            summary.append((title, mean, counted))
        flow_worst = min((row["slack"] for (side, _), row in flow["paths"].items() if side == check))
        signoff_worst_slack = min(reference[check].values())
        out += [title, "-" * len(title), "",
                f"Worst slack: flow {flow_worst:.3f} ns, sign-off {signoff_worst_slack:.3f} ns. Each part's column is "
                f"its effect on the slack, sign-off minus flow, in ns, so the parts add up to the change. "
                f"F and S mark the flow's and sign-off's own {args.count} worst endpoints.", "",
                rst_table(header, rows), ""]
        out += wire_table(check, flow, signoff, ends)

    out += steps_table(steps, signoff_worst, flow)
    out += ["Mean effect by part", "-------------------", ""]
    rows = [[title, str(counted)] + [f"{mean[name]:+.3f}" for name, _, _ in PARTS] for title, mean, counted in summary]
    out += [rst_table(["check", "paths"] + [name for name, _, _ in PARTS], rows), ""]
    return "\n".join(out)


def steps_table(steps, signoff_worst, flow):
    """Slack as the flow's session takes on sign-off's inputs one at a time."""
    out = ["Steps from the flow to sign-off", "-------------------------------", "",
           "Each step changes one input of the flow's session, and the columns give the change of slack that it "
           "brings, as a mean over the endpoints both sessions timed and at the worst endpoint of the step before. "
           "The last column is the worst slack that the step's session finds on its own, over every endpoint "
           "between the mode's clocks.", ""]
    rows = []
    for check, title in (("max", "setup, slow"), ("min", "hold, fast")):
        flow_own = [end for (side, end), row in flow["paths"].items() if side == check and row["origin"] == "own"]
        ends = list(dict.fromkeys(flow_own + signoff_worst[check]))
        for (_, before), (name, after) in zip(steps, steps[1:]):
            changes = []
            for end in ends:
                old, new = before["paths"].get((check, end)), after["paths"].get((check, end))
                if old is None or new is None:
                    continue
                changes.append((old["slack"], new["slack"] - old["slack"], end))
            if not changes:
                raise CorrelationError(f"no endpoint in common for the step to {name} ({check})")
            mean = sum(change for _, change, _ in changes) / len(changes)
            first = min(changes)
            own = min(row["slack"] for (side, _), row in after["paths"].items() if side == check)
            rows.append([title, name, str(len(changes)), f"{mean:+.3f}",
                         f"{min(change for _, change, _ in changes):+.3f} to {max(change for _, change, _ in changes):+.3f}",
                         f"{first[1]:+.3f}", f"{own:.3f}"])
    out += [rst_table(["check", "step", "paths", "mean", "range", "worst endpoint", "own worst"], rows), ""]
    return out


def wire_table(check, flow, signoff, ends, count=10):
    """The nets whose wire delay differs most along the compared paths."""
    changes = {}
    for end in ends:
        flow_wires = {pin: (net, delay) for pin, net, delay in flow["wires"].get((check, end), [])}
        for pin, net, delay in signoff["wires"].get((check, end), []):
            if pin in flow_wires:
                changes[pin] = (net, flow_wires[pin][1], delay)
    if not changes:
        return []
    ranked = sorted(changes.items(), key=lambda item: -abs(item[1][2] - item[1][1]))[:count]
    rows = [[short(pin), short(net, 24), f"{flow_delay:.4f}", f"{signoff_delay:.4f}",
             f"{signoff_delay - flow_delay:+.4f}"] for pin, (net, flow_delay, signoff_delay) in ranked]
    shared = len(changes)
    total_flow = sum(value[1] for value in changes.values())
    total_signoff = sum(value[2] for value in changes.values())
    return [f"Wire delay into the {shared} load pins that both sides' paths share: {total_flow:.3f} ns in the flow, "
            f"{total_signoff:.3f} ns at sign-off. The largest changes:", "",
            rst_table(["load pin", "net", "flow", "sign-off", "change"], rows), ""]


# PARASITICS
def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of each net."""
    if not os.path.exists(path):
        raise CorrelationError(f"{path}: missing")
    names, nets = {}, {}
    cap_scale = res_scale = None
    units = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
    net, section = None, None
    with open(path) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                number, unit = line.split()[1:3]
                cap_scale = float(number) * units[unit.upper()]
            elif line.startswith("*R_UNIT"):
                number, unit = line.split()[1:3]
                res_scale = float(number) * units[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                net = nets[unescape(name)] = [float(words[2]) * cap_scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net, section = None, None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) != 4:
                    raise CorrelationError(f"{path}: unparsed resistor: {line.strip()}")
                net[1] += float(words[3]) * res_scale
            elif net is None and line.startswith("*") and len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                names[key] = name
    if cap_scale is None or res_scale is None or not nets:
        raise CorrelationError(f"{path}: no units or no nets")
    return nets


def via_layer(name, custom):
    match = re.match(r"(?i)(TopVia\d|Via\d)", name)
    if match:
        return match.group(1)
    if name in custom:
        return custom[name]
    raise CorrelationError(f"via {name} has no known cut layer")


def read_def_wires(path):
    """Each routed net's use, length by metal layer (um) and cuts by via layer."""
    if not os.path.exists(path):
        raise CorrelationError(f"{path}: missing")
    text = open(path).read()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    custom = {name: cut for name, cut in re.findall(r"^\s*- (\S+) .*\+ LAYERS \S+ (\S+) \S+", text, re.M)}
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not body:
        raise CorrelationError(f"{path}: no NETS section")
    nets = {}
    for block in body.group(1).split(";"):
        header = re.match(r"\s*- (\S+)", block)
        if not header:
            continue
        use = re.search(r"\+ USE (\w+)", block)
        lengths, cuts = {}, {}
        for statement in re.findall(r"(?:ROUTED|NEW)\s+(\S+)([^\n]*)", block):
            layer, rest = statement
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            coordinates = []
            for x, y in points:
                last = coordinates[-1] if coordinates else (None, None)
                coordinates.append((float(last[0] if x == "*" else x), float(last[1] if y == "*" else y)))
            for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / unit
            tail = re.sub(r"\([^)]*\)", " ", rest).split()
            skip = False
            for word in tail:
                if skip or word in ("RECT", "MASK", "VIRTUAL", "TAPER") or re.match(r"^-?\d+$", word):
                    skip = False
                    continue
                if word in ("TAPERRULE", "SHAPE", "STYLE"):
                    skip = True
                    continue
                cut = via_layer(word, custom)
                cuts[cut] = cuts.get(cut, 0) + 1
        nets[unescape(header.group(1))] = (use.group(1) if use else "SIGNAL", lengths, cuts)
    return nets


def read_layer_rc(path):
    """The platform's estimate values in ohm/um, fF/um and ohm per cut."""
    values = {"layers": {}, "vias": {}, "wire": {}}
    for line in open(path):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        flags = [word for word in words[1:] if word in ("-signal", "-clock")]
        words = [word for word in words if word not in flags]
        options = dict(zip(words[1::2], words[2::2]))
        res = float(options.get("-resistance", "nan")) * 1000.0
        cap = float(options.get("-capacitance", "nan")) * 1000.0
        if words[0] == "set_wire_rc":
            values["wire"]["clock" if "-clock" in flags else "signal"] = (res, cap)
        elif "-via" in options:
            values["vias"][options["-via"]] = res
        else:
            values["layers"][options["-layer"]] = (res, cap)
    return values


def fit_layers(wires, nets, layers, cuts, use):
    import numpy
    rows_c, rows_r, totals_c, totals_r, length = [], [], [], [], 0.0
    for name, (kind, lengths, counts) in wires.items():
        if (use == "CLOCK") != (kind == "CLOCK") or name not in nets or sum(lengths.values()) < 5.0:
            continue
        rows_c.append([lengths.get(layer, 0.0) for layer in layers])
        rows_r.append([lengths.get(layer, 0.0) for layer in layers] + [counts.get(cut, 0) for cut in cuts])
        totals_c.append(nets[name][0])
        totals_r.append(nets[name][1])
        length += sum(lengths.values())
    if len(rows_c) < 2 * len(layers):
        raise CorrelationError(f"too few {use.lower()} nets to fit ({len(rows_c)})")
    c_fit = numpy.linalg.lstsq(numpy.array(rows_c), numpy.array(totals_c), rcond=None)[0]
    r_fit = numpy.linalg.lstsq(numpy.array(rows_r), numpy.array(totals_r), rcond=None)[0]
    return {"c": dict(zip(layers, c_fit)), "r": dict(zip(layers + cuts, r_fit)), "nets": len(rows_c),
            "per_um": (sum(totals_r) / length, sum(totals_c) / length)}


def parasitics(args):
    wires = read_def_wires(args.def_file)
    platform = read_layer_rc(args.rc)
    extractions = []
    for item in args.spef:
        label, _, path = item.partition("=")
        extractions.append((label, read_spef(path)))
    layers = [layer for layer in platform["layers"] if any(layer in net[1] for net in wires.values())]
    cuts = sorted({cut for net in wires.values() for cut in net[2]})
    out = []

    # Net by net against the first extraction
    base_label, base = extractions[0]
    rows = []
    for label, nets in extractions[1:]:
        for use in ("CLOCK", "SIGNAL"):
            ratios_c, ratios_r = [], []
            for name, (kind, lengths, _) in wires.items():
                if (use == "CLOCK") != (kind == "CLOCK") or sum(lengths.values()) < 20.0:
                    continue
                if name in nets and name in base and base[name][0] > 0 and base[name][1] > 0:
                    ratios_c.append(nets[name][0] / base[name][0])
                    ratios_r.append(nets[name][1] / base[name][1])
            if not ratios_c:
                raise CorrelationError(f"no {use.lower()} net in both {base_label} and {label}")
            ratios_c.sort()
            ratios_r.sort()
            middle = len(ratios_c) // 2
            rows.append([label, use.lower(), str(len(ratios_c)), f"{ratios_c[middle]:.3f}",
                         f"{ratios_c[len(ratios_c) // 10]:.3f} to {ratios_c[len(ratios_c) * 9 // 10]:.3f}",
                         f"{ratios_r[middle]:.3f}",
                         f"{ratios_r[len(ratios_r) // 10]:.3f} to {ratios_r[len(ratios_r) * 9 // 10]:.3f}"])
    out += [f"Net totals against {base_label}, nets over 20 um (median and 10th to 90th percentile):", "",
            rst_table(["extraction", "nets", "count", "C ratio", "C spread", "R ratio", "R spread"], rows), ""]

    # Layer by layer
    fits = {(label, use): fit_layers(wires, nets, layers, cuts, use)
            for label, nets in extractions for use in ("SIGNAL", "CLOCK")}
    header = ["layer", "estimate R", "estimate C"] + \
             [f"{label} {kind}" for label, _ in extractions for kind in ("R", "C")]
    rows = []
    for layer in layers:
        res, cap = platform["layers"][layer]
        rows.append([layer, f"{res:.3f}", f"{cap:.4f}"] +
                    [value for label, _ in extractions
                     for value in (f"{fits[(label, 'SIGNAL')]['r'][layer]:.3f}", f"{fits[(label, 'SIGNAL')]['c'][layer]:.4f}")])
    for cut in cuts:
        rows.append([cut, f"{platform['vias'].get(cut, float('nan')):.1f}", ""] +
                    [value for label, _ in extractions for value in (f"{fits[(label, 'SIGNAL')]['r'][cut]:.1f}", "")])
    out += ["Signal nets, least-squares fit of each net's total R and C to its routed length by layer and its "
            "cuts by via layer (ohm/um, fF/um, ohm per cut):", "", rst_table(header, rows), ""]

    rows = []
    for use in ("signal", "clock"):
        res, cap = platform["wire"][use]
        rows.append([use, f"{res:.3f}", f"{cap:.4f}"] +
                    [value for label, _ in extractions
                     for value in (f"{fits[(label, use.upper())]['per_um'][0]:.3f}",
                                   f"{fits[(label, use.upper())]['per_um'][1]:.4f}")])
    out += ["Whole nets, total R and C over routed length (ohm/um, fF/um), against set_wire_rc:", "",
            rst_table(["nets", "estimate R", "estimate C"] +
                      [f"{label} {kind}" for label, _ in extractions for kind in ("R", "C")], rows), ""]
    text = "\n".join(out)
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    print(text)


# CLOCK ARRIVALS
def view_insertion(view, late_derate):
    """A partition's own vclk insertion as the post-tree hook takes it from its view."""
    text = open(view).read()
    start = text.find('pin("vclk")')
    found = []
    for kind in ("min", "max"):
        match = re.compile(r'timing_type : %s_clock_tree_path;[^"]*values\("([0-9.]+)' % kind).search(text, start)
        if start < 0 or not match:
            raise CorrelationError(f"{view}: no {kind} clock-tree path on vclk")
        found.append(float(match.group(1)))
    return late_derate * sum(found) / 2


def read_arrivals(path):
    found = {"partitions": {}}
    lines = open(path).read().splitlines() if os.path.exists(path) else []
    if not lines or lines[-1] != "end":
        raise CorrelationError(f"{path}: missing or cut short")
    for line in lines[:-1]:
        words = line.split("\t")
        if words[0] == "registers" and len(words) == 3:
            found["count"], found["mean"] = int(words[1]), float(words[2])
        elif words[0] == "partition" and len(words) == 3:
            found["partitions"][words[1]] = float(words[2])
        else:
            raise CorrelationError(f"{path}: unparsed line: {line}")
    if "mean" not in found or not found["partitions"]:
        raise CorrelationError(f"{path}: no registers or no partitions")
    return found


def clocks(args):
    os.makedirs(args.out, exist_ok=True)
    results = os.path.join(args.build, "flow", args.level, "results", "ihp-sg13g2", args.level, "base")
    signoff_spef = glob.glob(os.path.join(args.build, "signoff", args.level, "parasitics", "slow_*.spef"))
    if len(signoff_spef) != 1:
        raise CorrelationError("expected one slow SPEF in sign-off's parasitics")
    columns = [("placement estimate after the tree", "4_1_cts", "placement", "")]
    if args.layer_rc:
        columns.append(("the same with measured layer values", "4_1_cts", "placement", args.layer_rc))
    columns += [("the flow's extraction", "6_final", os.path.join(results, "6_final.spef"), ""),
                ("sign-off's slow extraction", "6_final", signoff_spef[0], "")]
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "correlation_clocks.tcl")
    readings = []
    for index, (label, stage, parasitics, layer_rc) in enumerate(columns):
        out = os.path.join(args.out, f"clocks_{index}.tsv")
        if os.path.exists(out):
            os.remove(out)
        env = dict(os.environ, CLOCKS_LIBS_slow=" ".join(args.libs_slow), CLOCKS_LIBS_fast=" ".join(args.libs_fast),
                   CLOCKS_ODB=os.path.join(results, f"{stage}.odb"),
                   CLOCKS_SDC=os.path.join(results, ("4_cts" if stage == "4_1_cts" else stage) + ".sdc"),
                   CLOCKS_RC=args.rc, CLOCKS_PARASITICS=parasitics, CLOCKS_WIRE_RC=layer_rc, CLOCKS_PARTITIONS="1",
                   CLOCKS_OUT=out)
        log = os.path.join(args.out, f"clocks_{index}.log")
        with open(log, "w") as output:
            status = subprocess.run(shlex.split(args.flow_timer) + [script], env=env, stdout=output,
                                    stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise CorrelationError(f"clock session '{label}' failed (exit {status}), see {log}")
        readings.append(read_arrivals(out))
    inside = view_insertion(args.view, 1.05)

    # The partition's own insertion, from its vclk port, as its view gives it and as its extractions read it
    own = []
    if args.partition_libs_slow:
        quad = os.path.join(args.build, "flow", "epd_quad", "results", "ihp-sg13g2", "epd_quad", "base")
        quad_spef = glob.glob(os.path.join(args.build, "signoff", "epd_quad", "parasitics", "slow_*.spef"))
        if len(quad_spef) != 1:
            raise CorrelationError("expected one slow SPEF in the partition's sign-off parasitics")
        for index, parasitics in enumerate(["placement", os.path.join(quad, "6_final.spef"), quad_spef[0]]):
            out = os.path.join(args.out, f"partition_{index}.tsv")
            if os.path.exists(out):
                os.remove(out)
            env = dict(os.environ, CLOCKS_LIBS_slow=" ".join(args.partition_libs_slow),
                       CLOCKS_LIBS_fast=" ".join(args.partition_libs_fast), CLOCKS_ODB=os.path.join(quad, "6_final.odb"),
                       CLOCKS_SDC=os.path.join(quad, "6_final.sdc"), CLOCKS_RC=args.rc, CLOCKS_PARASITICS=parasitics,
                       CLOCKS_WIRE_RC="", CLOCKS_PARTITIONS="0", CLOCKS_OUT=out)
            log = os.path.join(args.out, f"partition_{index}.log")
            with open(log, "w") as output:
                status = subprocess.run(shlex.split(args.flow_timer) + [script], env=env, stdout=output,
                                        stderr=subprocess.STDOUT).returncode
            lines = open(out).read().split("\n") if status == 0 and os.path.exists(out) else []
            if not lines or not lines[0].startswith("registers\t"):
                raise CorrelationError(f"partition clock session {index} failed, see {log}")
            own.append(float(lines[0].split("\t")[2]))
    header = ["vclk arrival, slow (ns)"] + [label for label, _, _, _ in columns]
    rows = [[f"mean of the top's {readings[0]['count']} registers"] + [f"{r['mean']:.3f}" for r in readings]]
    for name in sorted(readings[0]["partitions"]):
        rows.append([f"{name} clock pin"] + [f"{r['partitions'][name]:.3f}" for r in readings])
    for name in sorted(readings[0]["partitions"]):
        rows.append([f"{name} offset from the top's mean"] +
                    [f"{r['partitions'][name] + inside - r['mean']:+.3f}" for r in readings])
    text = [f"The partition's own insertion is taken from its view as the post-tree hook takes it, "
            f"{inside:.3f} ns, in every column.", "", rst_table(header, rows), ""]
    if own:
        text += [f"The partition alone, mean late arrival at its vclk registers from its vclk port, "
                 f"slow corner: placement estimate {own[0]:.3f} ns, the flow's extraction {own[1]:.3f} ns, sign-off's "
                 f"slow extraction {own[2]:.3f} ns, against {inside:.3f} ns taken from the view.", ""]
    text = "\n".join(text)
    with open(os.path.join(args.out, "clocks.rst"), "w") as output:
        output.write(text)
    print(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths", help="flow against sign-off, path by path")
    paths.add_argument("--level", required=True)
    paths.add_argument("--build", required=True, help="build folder of the run (flow/ and signoff/)")
    paths.add_argument("--out", required=True)
    paths.add_argument("--mode", default="func")
    paths.add_argument("--lefs", nargs="+", required=True)
    paths.add_argument("--libs-slow", nargs="+", required=True)
    paths.add_argument("--libs-fast", nargs="+", required=True)
    paths.add_argument("--rc", required=True, help="the platform's layer and wire RC script")
    paths.add_argument("--flow-timer", help="command line of the flow's own timer, which reads 6_final.odb")
    paths.add_argument("--rules", help="the flow's extraction rules, for an extraction with the technology's cuts")
    paths.add_argument("--openroad", default="openroad")
    paths.add_argument("--threads", type=int, default=4)
    paths.add_argument("--count", type=int, default=20)
    layers = commands.add_parser("parasitics", help="extractions against each other and the estimate's values")
    layers.add_argument("--def", dest="def_file", required=True)
    layers.add_argument("--spef", nargs="+", required=True, help="LABEL=FILE, the first the reference")
    layers.add_argument("--rc", required=True)
    layers.add_argument("--output")
    arrivals = commands.add_parser("clocks", help="the top's vclk arrivals, estimated and extracted")
    arrivals.add_argument("--level", default="esraj_epd")
    arrivals.add_argument("--build", required=True)
    arrivals.add_argument("--out", required=True)
    arrivals.add_argument("--libs-slow", nargs="+", required=True)
    arrivals.add_argument("--libs-fast", nargs="+", required=True)
    arrivals.add_argument("--rc", required=True)
    arrivals.add_argument("--view", required=True, help="the partition's slow timing view")
    arrivals.add_argument("--layer-rc", help="layer values to try in the placement estimate")
    arrivals.add_argument("--flow-timer", required=True)
    arrivals.add_argument("--partition-libs-slow", nargs="+")
    arrivals.add_argument("--partition-libs-fast", nargs="+")
    args = parser.parse_args()
    try:
        {"paths": run, "parasitics": parasitics, "clocks": clocks}[args.command](args)
    except CorrelationError as error:
        print(f"correlation: ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
