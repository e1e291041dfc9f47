#!/usr/bin/env python3
"""Fails a placed level on unmatched constraints, unconstrained endpoints, illegal macros or unconnected supplies."""
import argparse
import glob
import os
import re
import sys

STAGE_LOGS = ("1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
              "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp")
UNMATCHED = re.compile(r"WARNING STA-\d+\].*(not found|does nothing|matches nothing)")
FLOW_ERROR = re.compile(r"\[ERROR |^Error:")
SECTIONS = ("CHECK constraints", "CHECK placement", "CHECK macros", "CHECK supplies", "CHECK done")


def constraint_faults(lines, forwarded):
    # A forwarded clock port is reported both without an output delay and as an unconstrained endpoint, because
    # its timing is the generated clock on it. Each such warning is accepted only when every port it lists is one.
    faults = []
    groups = []
    for line in lines:
        if not line.strip():
            continue
        if line.startswith("Warning:"):
            groups.append([line.strip(), []])
        elif groups and line.startswith("  "):
            groups[-1][1].append(line.strip())
        else:
            faults.append(f"constraints: {line.strip()}")
    for warning, names in groups:
        kind = re.match(r"Warning: There (?:is|are) \d+ (output ports? missing set_output_delay|unconstrained endpoints?)\.",
                        warning)
        if kind and names and set(names) <= forwarded:
            print(f"check_flow_logs: note: {', '.join(names)} carries a forwarded clock: {warning}")
            continue
        faults.append(f"constraints: {warning} {' '.join(names)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log-dir", required=True, help="the flow's log folder of the level")
    parser.add_argument("--check-log", required=True, help="output of flow/check_flow.tcl")
    parser.add_argument("--macros", type=int, required=True, help="macros the level must hold")
    parser.add_argument("--forwarded", nargs="*", default=[],
                        help="output ports that carry a forwarded clock and so have no output delay")
    args = parser.parse_args()
    failures = []

    for stage in STAGE_LOGS:
        path = os.path.join(args.log_dir, stage + ".log")
        if not os.path.exists(path):
            failures.append(f"missing flow log {path}")
            continue
        with open(path) as log:
            for line in log:
                if UNMATCHED.search(line):
                    failures.append(f"{stage}: constraint matches nothing: {line.strip()}")
                elif FLOW_ERROR.search(line):
                    failures.append(f"{stage}: {line.strip()}")
    extra = sorted(set(os.path.basename(p)[:-4] for p in glob.glob(os.path.join(args.log_dir, "*.log"))) -
                   set(STAGE_LOGS))
    for name in extra:
        print(f"check_flow_logs: note: log {name} is not read")

    with open(args.check_log) as log:
        lines = [line.rstrip("\n") for line in log]
    positions = {}
    for section in SECTIONS:
        if section not in lines:
            failures.append(f"{args.check_log} lacks the section '{section}'")
        else:
            positions[section] = lines.index(section)
    if len(positions) == len(SECTIONS):
        constraints = lines[positions["CHECK constraints"] + 1:positions["CHECK placement"]]
        failures += constraint_faults(constraints, set(args.forwarded))
        placement = lines[positions["CHECK placement"] + 1:positions["CHECK macros"]]
        for line in placement:
            if "violation" in line.lower() or "ERROR" in line:
                failures.append(f"placement: {line.strip()}")
        macros = lines[positions["CHECK macros"] + 1:positions["CHECK supplies"]]
        found = sum(line.startswith("macro ") for line in macros)
        if found != args.macros:
            failures.append(f"{found} macros placed, expected {args.macros}")
        failures += [f"macros: {line}" for line in macros if line.startswith("ILLEGAL MACRO")]
        supplies = lines[positions["CHECK supplies"] + 1:positions["CHECK done"]]
        failures += [f"supplies: {line}" for line in supplies if line.startswith("UNCONNECTED")]
        for net in ("VDD", "VSS"):
            if not any(f"All shapes on net {net} are connected" in line for line in supplies):
                failures.append(f"supplies: no proof that net {net} is connected")

    for failure in failures:
        print(f"check_flow_logs: FAIL: {failure}")
    print(f"check_flow_logs: {'FAIL' if failures else 'PASS'} ({len(failures)} faults)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
