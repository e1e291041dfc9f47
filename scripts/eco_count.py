#!/usr/bin/env python3
"""The frozen check's count of rerouted nets against the nets that a metal-only change wrote.

The ECO stage writes the change's nets and the nets that it moved aside. Sign-off's nets_rerouted must equal
their number, so that no net changed that the stage did not write and none that it wrote is unchanged.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="sign-off's report.json of a run with the frozen check")
    parser.add_argument("--nets", required=True, help="the nets that the stage wrote")
    parser.add_argument("--moved", required=True, help="the nets among them that moved aside")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("nets_rerouted")
    if not isinstance(figure, int):
        sys.exit(f"eco_count: ERROR: {args.report} holds no figure nets_rerouted")
    with open(args.nets) as handle:
        written = handle.read().split()
    with open(args.moved) as handle:
        moved = handle.read().split()
    if not written or len(set(written)) != len(written) or not set(moved) <= set(written):
        sys.exit(f"eco_count: ERROR: {args.nets} and {args.moved} are no list of written nets and its moved part")
    change = len(written) - len(moved)
    line = f"{change} nets of the change and {len(moved)} moved aside, {len(written)} in all; nets_rerouted {figure}"
    if figure != len(written):
        sys.exit(f"eco_count: FAIL: {line}")
    print(f"eco_count: PASS: {line}")


if __name__ == "__main__":
    main()
