#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree


class Failure(Exception):
    pass


# The kit's deck takes a diode as present on every layer once any metal joins
# it, so a gate whose lower wiring is long and whose diode is joined only
# higher up passes. Here the diode flag is cleared and each layer's ratio is
# waived only where the diode is already joined at that step.
DECK_EDITS = [
    ("""diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', area(d) > 0.16 ? 1 : 0)")""",
     """diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', 0)")"""),
    ("""{ var => eval(layer.to_s) },""",
     """{ "d" => diode, var => eval(layer.to_s) },"""),
    (""""put('#{ratio_name}', area(#{var}) / area)\"""",
     """"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""""),
]
SCRIPT_DIR_LINE = "script_dir = File.expand_path(File.dirname(__FILE__))"

# Categories that the deck writes even when they stay empty; a report without
# them comes from a run that stopped early.
REQUIRED_CATEGORIES = ["Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2", "Ant.g",
                       "Ant.h", "Ant.i"]


def derive_deck(deck_dir, path):
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    try:
        with open(kit_deck) as deck:
            text = deck.read()
    except OSError as error:
        raise Failure(f"cannot read the kit's antenna deck: {error}")

    # The copy lives outside the kit, so its include files are found by the
    # kit's folder rather than by the copy's own.
    edits = DECK_EDITS + [(SCRIPT_DIR_LINE, f"script_dir = '{os.path.abspath(deck_dir)}'")]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            raise Failure(f"{kit_deck}: expected one match of {old!r}, found {count}; the kit's deck has changed")
        text = text.replace(old, new)

    with open(path, "w") as deck:
        deck.write(text)


def run_klayout(klayout, deck, gds, top, report, log_path, timeout):
    command = [klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"KLayout did not finish within {timeout} s (log {log_path})")
        except OSError as error:
            raise Failure(f"cannot run {klayout}: {error}")
    seconds = time.monotonic() - start
    # An error while the report is written still ends with exit 0.
    with open(log_path, errors="replace") as log:
        lines = log.read().strip().splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if status != 0 or errors:
        raise Failure(f"KLayout exited with {status} (log {log_path}): " + " | ".join((errors or lines)[-3:]))
    return seconds


def marker_centre(shape):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape.split(":", 1)[1])]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the report {path}: {error}")
    if root.tag != "report-database":
        raise Failure(f"{path} is not a KLayout report database")

    categories = [element.text for element in root.iterfind("categories/category/name")]
    missing = [name for name in REQUIRED_CATEGORIES if name not in categories]
    if missing:
        raise Failure(f"{path} lacks the categories {', '.join(missing)}")

    markers = {}
    for item in root.iterfind("items/item"):
        category = item.findtext("category")
        if category is None:
            raise Failure(f"{path}: a marker without a category")
        category = category.strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        shapes = [value.text for value in item.iterfind("values/value") if value.text and ":" in value.text
                  and not value.text.startswith("[")]
        markers.setdefault(category, []).append((cell, marker_centre(shapes[0]) if shapes else None))
    return markers


def main():
    parser = argparse.ArgumentParser(description="Antenna check that counts a diode only where it is already joined")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--label", required=True, help="name used in the figure")
    parser.add_argument("--work", required=True, help="folder for the derived deck, report and log")
    parser.add_argument("--deck-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                           "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"))
    parser.add_argument("--kit-deck", action="store_true",
                        help="run the kit's deck unchanged, in place, as a reference for the self-test")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    parser.add_argument("--locations", type=int, default=3, help="marker locations printed for each category")
    args = parser.parse_args()

    name = "antenna_kit" if args.kit_deck else "antenna_strict"
    figure = f"{name}_markers_{args.label}"
    try:
        # KLayout takes a relative report path from the layout's folder.
        gds = os.path.abspath(args.gds)
        work = os.path.abspath(args.work)
        if not os.path.isfile(gds):
            raise Failure(f"no GDS at {gds}")
        os.makedirs(work, exist_ok=True)
        report = os.path.join(work, f"{args.label}.lyrdb")
        log = os.path.join(work, f"{args.label}.log")
        if os.path.exists(report):
            os.remove(report)

        if args.kit_deck:
            deck = os.path.join(os.path.abspath(args.deck_dir), "antenna.drc")
            if not os.path.isfile(deck):
                raise Failure(f"no antenna deck at {deck}")
        else:
            deck = os.path.join(work, "antenna_strict.drc")
            derive_deck(args.deck_dir, deck)
        seconds = run_klayout(args.klayout, deck, gds, args.top, report, log, args.timeout)
        markers = read_report(report)
    except Failure as error:
        print(f"{name}: {args.label}: FAIL: {error}")
        print(f"{figure} - 0 FAIL")
        return 1

    print(f"{name}: {args.label}: {args.top} in {gds} checked in {seconds:.0f} s")
    total = 0
    for category in sorted(markers):
        found = markers[category]
        total += len(found)
        places = []
        for cell, centre in found[:args.locations]:
            where = f"({centre[0]:.2f}, {centre[1]:.2f})" if centre else "(no shape)"
            places.append(where if cell == args.top else f"{where} in {cell}")
        print(f"{name}: {args.label}: {category} {len(found)} markers, at {' '.join(places)}")

    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{figure} {total} 0 {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
