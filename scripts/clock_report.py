#!/usr/bin/env python3
import argparse
import statistics
import sys

from netlist import NetlistError, leaf_instances, read_liberty, read_verilog


class ReportError(Exception):
    pass


def read_arrivals(path):
    with open(path) as text:
        lines = [line.split() for line in text if line.strip()]
    if not lines or lines[0][0] != "mode" or len(lines[0]) != 6:
        raise ReportError(f"{path}: no mode and corner line")
    header = dict(zip(lines[0][0::2], lines[0][1::2]))
    if lines[-1][0] != "end" or len(lines[-1]) != 2:
        raise ReportError(f"{path}: cut short (no end line)")
    report = {"mode": header["mode"], "corner": header["corner"], "parasitics": header["parasitics"],
              "sinks": {}, "other": {}, "ports": {}}
    for words in lines[1:-1]:
        kind = words[0]
        if kind == "sink" and len(words) == 6:
            clock, early, late = words[3], float(words[4]), float(words[5])
            report["sinks"].setdefault(words[1], []).append((clock, (early + late) / 2, late))
        elif kind in ("gate", "tied", "unclocked") and len(words) == 3:
            report["other"][words[1]] = kind
        elif kind == "port" and len(words) == 6:
            report["ports"].setdefault(words[1], []).append((words[3], (float(words[4]) + float(words[5])) / 2))
        else:
            raise ReportError(f"{path}: unparsed line: {' '.join(words)}")
    counted = len(report["sinks"])
    if counted != int(lines[-1][1]):
        raise ReportError(f"{path}: {counted} sinks listed, the end line counts {lines[-1][1]}")
    return report


def expected_clock_pins(args):
    cells = read_liberty(args.liberty)
    modules = read_verilog(args.netlist)
    pins = set()
    for path, master, _ in leaf_instances(modules, args.top):
        if master not in cells:
            raise ReportError(f"no Liberty cell for {master} ({path})")
        pins.update(f"{path}/{pin}" for pin in cells[master]["clocks"])
    return pins


class Figures:
    def __init__(self):
        self.failed = False

    def add(self, name, value, limit, absolute=False):
        if value is None:
            print(f"{name} none {limit:.3f} FAIL")
            self.failed = True
            return
        passed = (abs(value) if absolute else value) <= limit
        self.failed |= not passed
        print(f"{name} {value:.3f} {limit:.3f} {'PASS' if passed else 'FAIL'}")


def judge(report, expected, args, figures):
    mode, corner = report["mode"], report["corner"]
    listed = {name.replace("\\", "") for name in list(report["sinks"]) + list(report["other"])}
    missing = sorted(expected - listed)
    if missing:
        raise ReportError(f"{mode} {corner}: {len(missing)} clock pins of the netlist are not in the report, "
                          f"such as {missing[:3]}")
    unclocked = sorted(name for name, kind in report["other"].items() if kind == "unclocked")
    if unclocked:
        raise ReportError(f"{mode} {corner}: {len(unclocked)} sinks receive no clock, such as {unclocked[:3]}")

    by_clock = {}
    for name, arrivals in report["sinks"].items():
        for clock, middle, late in arrivals:
            by_clock.setdefault(clock, []).append((name, middle, late))

    def mean(clock, select=lambda name: True):
        values = [middle for name, middle, _ in by_clock.get(clock, []) if select(name)]
        return statistics.fmean(values) if values else None

    clocks = ["vclk", "aclk", "mclk"] if mode == "func" else ["sclk"]
    for clock in clocks:
        sinks = by_clock.get(clock)
        spread = max(m for _, m, _ in sinks) - min(m for _, m, _ in sinks) if sinks else None
        figures.add(f"clock_skew_{clock}_{corner}", spread, args.skew_limit)

    root = "vclk" if mode == "func" else "sclk"
    if mode == "func":
        sinks = by_clock.get("vclk")
        figures.add(f"clock_insertion_vclk_{corner}", max(late for _, _, late in sinks) if sinks else None,
                    args.insertion_limit)
        offset = None if mean("aclk") is None or mean("vclk") is None else mean("aclk") - mean("vclk")
        figures.add(f"clock_offset_aclk_vclk_{corner}", offset, args.aclk_offset_limit, absolute=True)
        forwarded = [middle for _, middle in report["ports"].get("aclk_out", [])]
        offset = None if len(forwarded) != 1 or mean("aclk") is None else forwarded[0] - mean("aclk")
        figures.add(f"clock_offset_aclk_out_{corner}", offset, args.forwarded_offset_limit, absolute=True)

    own = mean(root, lambda name: not name.startswith(tuple(p + "/" for p in args.partitions)))
    for partition in args.partitions:
        inside = mean(root, lambda name: name.startswith(partition + "/"))
        offset = None if inside is None or own is None else inside - own
        figures.add(f"clock_offset_{partition}_{root}_{corner}", offset, args.partition_offset_limit, absolute=True)


def main():
    parser = argparse.ArgumentParser(description="Clock skew, insertion and offsets from flat clock arrivals")
    parser.add_argument("--arrivals", nargs="+", required=True, help="files written by clock_report.tcl")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of both levels")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--partition-offset-limit", type=float, required=True)
    parser.add_argument("--forwarded-offset-limit", type=float, required=True)
    parser.add_argument("--aclk-offset-limit", type=float, required=True)
    args = parser.parse_args()

    figures = Figures()
    try:
        expected = expected_clock_pins(args)
        seen = set()
        for path in args.arrivals:
            report = read_arrivals(path)
            seen.add((report["mode"], report["corner"]))
            if report["parasitics"] == "none":
                print(f"clock_report: note: {path} has no parasitics, so wires count as ideal")
            judge(report, expected, args, figures)
        wanted = {(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")}
        if seen != wanted:
            raise ReportError(f"reports cover {sorted(seen)}, not every mode at both corners")
    except (ReportError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"clock_report: FAIL: {error}")
        return 1
    print(f"clock_report: {'FAIL' if figures.failed else 'PASS'}")
    return 1 if figures.failed else 0


if __name__ == "__main__":
    sys.exit(main())
