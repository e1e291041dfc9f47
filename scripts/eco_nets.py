#!/usr/bin/env python3
"""Nets that a metal-only change reroutes, from its edits and the start's DEF, by cluster.

Every net that the edits create, that gains or loses a pin, and every tie net that they cut back or empty counts.
With --routed, the list that the change's route wrote must be exactly this one.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
CLUSTER = re.compile(r"^spare_([a-z]+_\d+)_")


def fail(message):
    sys.exit(f"eco_nets: ERROR: {message}")


def read_nets(path):
    """Pins of every net of the DEF's NETS section, and the net of every pin."""
    nets, pin_net = {}, {}
    section, name, text = False, None, []

    def close():
        if name is not None:
            head = " ".join(text).split(" + ")[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
            nets[name] = pins
            for pin in pins:
                pin_net[pin] = name

    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                close()
                break
            if not section:
                continue
            match = ENTRY.match(line)
            if match:
                close()
                name, text = match.group(1).replace("\\", ""), []
            text.append(line.strip())
    if not nets:
        fail(f"{path} has no NETS section")
    return nets, pin_net


def read_ceilings(path):
    """Ceiling of each way of a ways file."""
    ceilings, way = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if words and words[0] == "way":
                way = words[1]
            elif words and words[0] == "ceiling":
                if way is None or way in ceilings:
                    fail(f"{path}:{number}: a ceiling outside a way, or a second one")
                ceilings[way] = int(words[1])
    if not ceilings:
        fail(f"{path} gives no ceiling")
    return ceilings


def spec_ceilings(path):
    """Ceiling of each way in the specification's list-table whose last column is the ceiling."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows, row, in_table = [], None, False
    for line in lines:
        if line.startswith(".. list-table::"):
            in_table, rows, row = True, [], None
            continue
        if not in_table:
            continue
        if line.startswith("   * - "):
            row = [line[7:].strip()]
            rows.append(row)
        elif line.startswith("     - ") and row is not None:
            row.append(line[7:].strip())
        elif line.strip() and not line.startswith("   "):
            if rows and rows[0][-1] == "ceiling":
                break
            in_table = False
    if not rows or rows[0][-1] != "ceiling":
        fail(f"{path} has no table of ways whose last column is the ceiling")
    try:
        return {row[0]: int(row[-1].replace(",", "")) for row in rows[1:]}
    except ValueError:
        fail(f"{path}: a ceiling in the table of ways is no number")


def cluster_of(names):
    found = sorted({CLUSTER.match(name).group(1) for name in names if CLUSTER.match(name)})
    return " ".join(found) if found else "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--start", required=True, help="the start's DEF")
    parser.add_argument("--routed", help="list of touched nets written by the change's route")
    parser.add_argument("--moved-aside", help="nets of the start that the route was let move aside, listed apart")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except list and nets_rerouted goal "
                                         "must be the plan's")
    parser.add_argument("--ways", help="ways file whose ceilings, with the change's nets, bound the goal's maximum")
    parser.add_argument("--spec", help="specification whose table of ways must give the ways file's ceilings")
    args = parser.parse_args()

    nets, pin_net = read_nets(args.start)
    pins = {name: list(members) for name, members in nets.items()}
    created, gained, lost = {}, set(), set()
    with open(args.edits) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words or words[0] == "register":
                continue
            if words[0] != "pin" or len(words) != 4:
                fail(f"{args.edits}:{number}: not understood")
            _, inst, pin, target = words
            if target not in pins:
                if "/" not in target:
                    fail(f"{args.edits}:{number}: no net {target} in the start")
                driver = tuple(target.split("/"))
                if driver in pin_net:
                    target = pin_net[driver]
                else:
                    name = f"{driver[0]}_{driver[1].lower()}"
                    if name not in created:
                        created[name] = driver
                        pins[name] = [driver]
                        pin_net[driver] = name
                    target = name
            old = pin_net.get((inst, pin))
            if old is None:
                fail(f"{args.edits}:{number}: {inst}/{pin} is on no net of the start")
            pins[old].remove((inst, pin))
            pins[target].append((inst, pin))
            pin_net[(inst, pin)] = target
            lost.add(old)
            gained.add(target)

    rows = []
    for name in sorted(set(created) | gained | lost):
        if name in created:
            kind = "created"
        elif name.startswith("spare_") and re.search(r"_(low|high)_\d+$", name):
            kind = "tie, emptied" if len(pins[name]) <= 1 else ("tie, cut back" if name in lost else "tie, gains")
            if name in lost and name in gained:
                kind = "tie, cut back and gains"
        else:
            kind = "connected"
        rows.append((cluster_of([name] + [inst for inst, _ in pins[name]]), kind, name))
    rows.sort()
    for cluster, kind, name in rows:
        print(f"NET {cluster:24s} {kind:24s} {name}")
    counts = {}
    for _, kind, _ in rows:
        counts[kind] = counts.get(kind, 0) + 1
    print("NETS " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) + f", total {len(rows)}")

    if args.config:
        import tomllib
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        expected = sorted(name for _, kind, name in rows if kind in ("created", "tie, emptied"))
        listed = sorted(config.get("frozen", {}).get("except", []))
        if listed != expected:
            fail(f"{args.config} lists under [frozen] except {len(listed)} nets, the plan makes or empties "
                 f"{len(expected)}: not listed {sorted(set(expected) - set(listed))[:5]}, "
                 f"not the plan's {sorted(set(listed) - set(expected))[:5]}")
        ceiling = 0
        if args.ways:
            ceilings = read_ceilings(args.ways)
            if args.spec:
                stated = spec_ceilings(args.spec)
                if stated != ceilings:
                    fail(f"{args.spec} gives the ceilings {stated}, {args.ways} {ceilings}")
            ceiling = max(ceilings.values())
        goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
        if len(goals) != 1 or goals[0].get("min") != len(rows) or goals[0].get("max") != len(rows) + ceiling:
            fail(f"{args.config} must bound nets_rerouted to at least {len(rows)} and at most {len(rows) + ceiling}")
        print(f"eco_nets: {args.config} lists the plan's {len(expected)} nets under except and bounds "
              f"nets_rerouted to {len(rows)} to {len(rows) + ceiling}")

    if args.routed:
        with open(args.routed) as handle:
            routed = set(handle.read().split())
        planned = {name for _, _, name in rows}
        aside = set()
        if args.moved_aside:
            with open(args.moved_aside) as handle:
                aside = set(handle.read().split())
        for name in sorted(aside & routed):
            print(f"NET {'moved aside':24s} {'moved aside':24s} {name}")
        if aside:
            print(f"NETS moved aside {len(aside & routed)}, planned {len(planned)}, routed {len(routed)}")
        extra, missing = sorted(routed - planned - aside), sorted(planned - routed)
        if extra or missing:
            fail(f"the route touched {len(routed)} nets against the plan's {len(planned)}: "
                 f"not planned {extra[:10]}, not touched {missing[:10]}")
        print(f"eco_nets: the route's {len(routed)} touched nets are the plan's")


if __name__ == "__main__":
    main()
