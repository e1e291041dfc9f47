#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from liberty_check import Failure, read_cell
from netlist import NetlistError, read_verilog


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []                # (layer, x1, y1, x2, y2)


def read_lef(path, macro_name):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    found = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                found = words[1] == macro_name
                continue
            if not found:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], Pin(words[1]))
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin.name:
                pin = None
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin.direction = words[1]
            elif words[0] == "USE" and pin is not None:
                pin.use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    rect = tuple(float(value) for value in words[-4:])
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed rectangle: {line.strip()}")
                if section == "pin":
                    pin.shapes.append((layer,) + rect)
                elif section == "obs":
                    obstructions.setdefault(layer, []).append(rect)
                else:
                    raise Failure(f"{path}:{number}: a rectangle outside a pin or obstruction")
            elif words[:2] == ["END", macro_name]:
                break
    if size is None:
        raise Failure(f"{path}: no macro {macro_name} with a size")
    return size, pins, obstructions


def edges(shape, size, tolerance=0.005):
    _, x1, y1, x2, y2 = shape
    width, height = size
    return [name for name, touches in (("west", x1 <= tolerance), ("east", x2 >= width - tolerance),
                                       ("south", y1 <= tolerance), ("north", y2 >= height - tolerance)) if touches]


def main():
    parser = argparse.ArgumentParser(description="Check that a level's views agree on its pins and describe its LEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--supplies", nargs=2, metavar=("POWER", "GROUND"), required=True)
    parser.add_argument("--summary", required=True, help="paragraphs for the views' README")
    args = parser.parse_args()

    try:
        size, pins, obstructions = read_lef(args.lef, args.top)
        power, ground = args.supplies
        for name, use in ((power, "POWER"), (ground, "GROUND")):
            pin = pins.get(name)
            if pin is None or pin.use != use:
                raise Failure(f"no {use.lower()} pin {name} in {args.lef}")
            if not any(shape[0] == args.supply_layer for shape in pin.shapes):
                raise Failure(f"{name} has no shape on {args.supply_layer}")

        signals = {name: pin for name, pin in pins.items() if pin.use not in ("POWER", "GROUND")}
        by_edge = Counter()
        for pin in signals.values():
            touching = {(shape[0], edge) for shape in pin.shapes for edge in edges(shape, size)}
            if not touching:
                raise Failure(f"pin {pin.name} has no shape on the block's edge")
            if len(touching) > 1:
                raise Failure(f"pin {pin.name} lies on {sorted(touching)}")
            by_edge[touching.pop()] += 1

        modules = read_verilog([args.netlist])
        if args.top not in modules:
            raise Failure(f"{args.netlist} has no module {args.top}")
        module = modules[args.top]
        ports = {bit: direction for direction in ("input", "output", "inout") for bit in module.port_bits(direction)}
        lef_ports = {name: pin.direction.lower() for name, pin in signals.items()}
        if lef_ports != ports:
            raise Failure(f"the LEF and the netlist differ on {sorted(set(lef_ports.items()) ^ set(ports.items()))[:6]}")
        for path in args.liberty:
            _, liberty_pins = read_cell(path, args.top)
            model_ports = {name: pin.attribute("direction") for name, pin in liberty_pins.items()}
            if model_ports != ports:
                raise Failure(f"{path} and the netlist differ on "
                              f"{sorted(set(model_ports.items()) ^ set(ports.items()))[:6]}")
    except (Failure, NetlistError, OSError) as error:
        print(f"handoff_views: FAIL: {error}")
        return 1

    width, height = size
    lines = [
        f"`{args.top}` is {width:.2f} um wide and {height:.2f} um high. Its LEF, its Liberty models and its netlist "
        f"have the same {len(ports)} signal ports with the same directions.",
        "",
        "| edge | layer | pins |",
        "|---|---|---|",
    ]
    lines += [f"| {edge} | {layer} | {count} |" for (layer, edge), count in sorted(by_edge.items(), key=lambda item: (item[0][1], item[0][0]))]
    straps = [sum(shape[0] == args.supply_layer for shape in pins[name].shapes) for name in args.supplies]
    whole = [layer for layer, rects in obstructions.items() if (0.0, 0.0, width, height) in rects]
    partial = [f"{layer} ({len(rects)} rectangles)" for layer, rects in obstructions.items() if layer not in whole]
    lines += [
        "",
        f"The supply pins are {power} and {ground}, with {straps[0]} and {straps[1]} straps across the block on "
        f"{args.supply_layer}.",
        "",
        (f"Obstructions cover the whole block on {', '.join(whole)}" if whole else "Obstructions cover")
        + (f", and parts of {', '.join(partial)}" if partial and whole else f" {', '.join(partial)}" if partial else "")
        + ".",
    ]
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print(f"handoff_views: {args.top}: {len(ports)} signal ports agree in the LEF, {len(args.liberty)} Liberty models "
          f"and the netlist, each on one edge, and {power} and {ground} are on {args.supply_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
