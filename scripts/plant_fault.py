#!/usr/bin/env python3
import argparse
import os
import re
import sys


class Failure(Exception):
    pass


def replace_text(text, find, replace):
    count = text.count(find)
    if count != 1:
        raise Failure(f"{find!r} is found {count} times, not once")
    return text.replace(find, replace), f"{find!r} replaced by {replace!r}"


def pin_span(text, instance, pin):
    # An escaped instance name ends at white space, a plain one may run straight into its pin list.
    header = re.compile(rf"^[ \t]*[\w$]+[ \t]+\\?{re.escape(instance)}\s*\(", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        raise Failure(f"instance {instance} is found {len(found)} times, not once")
    start = found[0].end()
    end = text.find(";", start)
    if end < 0:
        raise Failure(f"instance {instance} has no end")

    connection = re.compile(rf"\.{re.escape(pin)}\s*\(\s*(.*?)\s*\)", re.S)
    pins = list(connection.finditer(text, start, end))
    if len(pins) != 1:
        raise Failure(f"pin {pin} of {instance} is found {len(pins)} times, not once")
    return pins[0]


def reconnect_pin(text, instance, pin, net):
    found = pin_span(text, instance, pin)
    old = found.group(1)
    if old.strip() == net.strip():
        raise Failure(f"pin {pin} of {instance} is on {net} already")
    if net.startswith("\\"):
        net += " "
    return text[:found.start(1)] + net + text[found.end(1):], f"{instance}/{pin} moved from {old} to {net}"


# Every value of one table of one timing group of one Liberty pin, moved by a delay
def shift_table(text, pin, timing_type, table, delay):
    start = text.find(f'pin("{pin}")')
    if start < 0 or text.find(f'pin("{pin}")', start + 1) >= 0:
        raise Failure(f"pin {pin} is not found once")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    group = text.find(f"timing_type : {timing_type};", start, end)
    if group < 0:
        raise Failure(f"pin {pin} has no {timing_type} arc")
    opening = text.find(f"{table}(", group, end)
    values = text.find("values(", opening, end)
    closing = text.find(");", values, end)
    if opening < 0 or values < 0 or closing < 0:
        raise Failure(f"the {timing_type} arc of {pin} has no {table} values")
    moved = re.sub(r"-?\d+(\.\d*)?(e-?\d+)?", lambda number: f"{float(number.group(0)) + delay:.5f}",
                   text[values + len("values("):closing])
    return (text[:values + len("values(")] + moved + text[closing:],
            f"{table} of the {timing_type} arc of {pin} moved by {delay} ns")


# One shape of one layer of one cell removed
def remove_shape(source, copy, cell_name, layer):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        raise Failure(f"no cell {cell_name}")
    number, datatype = (int(value) for value in layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None or cell.shapes(index).is_empty():
        raise Failure(f"cell {cell_name} has no shape on {layer}")
    shape = next(iter(cell.shapes(index).each()))
    cell.shapes(index).erase(shape)
    os.makedirs(os.path.dirname(os.path.abspath(copy)), exist_ok=True)
    layout.write(copy)
    return f"one shape on {layer} removed from {cell_name}"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a source with one planted fault")
    commands = parser.add_subparsers(dest="command", required=True)
    text_command = commands.add_parser("text", help="replace a piece of text found exactly once")
    text_command.add_argument("--find", required=True)
    text_command.add_argument("--replace", required=True)
    pin_command = commands.add_parser("pin", help="move one pin of one netlist instance to another net")
    pin_command.add_argument("--instance", required=True, help="instance name without the escape")
    pin_command.add_argument("--pin", required=True)
    target = pin_command.add_mutually_exclusive_group(required=True)
    target.add_argument("--net")
    target.add_argument("--net-of", help="INSTANCE/PIN whose net the pin joins")
    table_command = commands.add_parser("table", help="move every value of one Liberty table")
    table_command.add_argument("--pin", required=True)
    table_command.add_argument("--timing-type", required=True)
    table_command.add_argument("--table", required=True)
    table_command.add_argument("--delay", type=float, required=True, help="ns")
    shape_command = commands.add_parser("shape", help="remove one shape of one layer of one GDS cell")
    shape_command.add_argument("--cell", required=True)
    shape_command.add_argument("--layer", required=True, help="LAYER/DATATYPE")
    for command in (text_command, pin_command, table_command, shape_command):
        command.add_argument("source")
        command.add_argument("copy")
    args = parser.parse_args()

    try:
        if os.path.abspath(args.source) == os.path.abspath(args.copy):
            raise Failure("the copy would overwrite its source")
        if args.command == "shape":
            print(f"plant_fault: {args.copy}: {remove_shape(args.source, args.copy, args.cell, args.layer)}")
            return 0
        with open(args.source) as source:
            text = source.read()
        if args.command == "text":
            planted, change = replace_text(text, args.find, args.replace)
        elif args.command == "table":
            planted, change = shift_table(text, args.pin, args.timing_type, args.table, args.delay)
        else:
            net = args.net
            if args.net_of:
                other, _, other_pin = args.net_of.rpartition("/")
                net = pin_span(text, other, other_pin).group(1)
            planted, change = reconnect_pin(text, args.instance, args.pin, net)
        if planted == text:
            raise Failure("the copy is unchanged")
        os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)
        with open(args.copy, "w") as copy:
            copy.write(planted)
    except (Failure, OSError) as error:
        print(f"plant_fault: FAIL: {args.source}: {error}")
        return 1

    print(f"plant_fault: {args.copy}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
