"""Write a copy of OpenRCX extraction rules with every capacitance scaled."""

import argparse
import sys


def scale(lines, factor):
    scaled = []
    count = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields and fields[0][0] in "0123456789.-":
            if len(fields) != 4:
                sys.exit(f"scale_rc_rules: line {number}: expected distance, coupling, fringe and resistance")
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}\n"
            count += 1
        scaled.append(line)
    if count == 0:
        sys.exit("scale_rc_rules: no table rows found")
    return scaled, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("rules")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.rules) as source:
        lines = source.readlines()
    if not lines or not lines[0].startswith("Extraction Rules"):
        sys.exit(f"scale_rc_rules: {args.rules} is not an extraction rules file")
    scaled, count = scale(lines, args.factor)
    with open(args.output, "w") as target:
        target.writelines(scaled)
    print(f"scale_rc_rules: {count} rows, capacitance times {args.factor}")


if __name__ == "__main__":
    main()
