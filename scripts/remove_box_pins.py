#!/usr/bin/env python3
"""Copy of a Verilog file with the named pins taken off a module: from its definition and from every instance."""
import argparse
import re
import sys


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"no closing parenthesis after offset {start}")


def remove_connections(text, module, pins):
    count = 0
    out = []
    position = 0
    for match in re.finditer(r"^\s*" + re.escape(module) + r"\s+(\\\S+|\w+)\s*\(", text, re.M):
        if match.start() < position:
            continue
        start = match.end() - 1
        end = closing(text, start)
        body = text[start + 1:end - 1]
        parts = []
        index = 0
        while index < len(body):
            found = re.compile(r"\.(\w+)\s*\(").search(body, index)
            if not found:
                break
            stop = closing(body, found.end() - 1)
            parts.append((found.group(1), body[found.start():stop]))
            index = stop
        kept = [part for name, part in parts if name not in pins]
        count += len(parts) - len(kept)
        out.append(text[position:start + 1])
        out.append("\n    " + ",\n    ".join(kept) + "\n  ")
        position = end - 1
    out.append(text[position:])
    return "".join(out), count


def remove_ports(text, module, pins):
    header = re.search(r"^(\s*module\s+" + re.escape(module) + r"\s*\()(.*?)(\);)", text, re.M | re.S)
    if not header:
        return text, 0
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {module} has no endmodule")
    ports = [port.strip() for port in header.group(2).split(",")]
    kept = [port for port in ports if port not in pins]
    body = text[header.end():end]
    count = 0
    for pin in pins:
        declaration = re.compile(r"^[ \t]*(input|output|inout)\s+(\[[^\]]+\]\s*)?" + re.escape(pin) + r"\s*;\n", re.M)
        body, found = declaration.subn("", body)
        count += found
    return text[:header.start(2)] + ", ".join(kept) + text[header.end(2):header.end()] + body + text[end:], count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--pin", action="append", required=True)
    args = parser.parse_args()

    try:
        with open(args.source) as text:
            verilog = text.read()
        verilog, ports = remove_ports(verilog, args.module, args.pin)
        verilog, connections = remove_connections(verilog, args.module, args.pin)
    except (OSError, ValueError) as error:
        sys.exit(f"remove_box_pins: {args.source}: {error}")
    if ports == 0 and connections == 0:
        sys.exit(f"remove_box_pins: {args.source} has no pin {', '.join(args.pin)} of {args.module}")
    with open(args.output, "w") as out:
        out.write(verilog)
    print(f"remove_box_pins: {args.source}: {ports} port declarations and {connections} connections removed")


if __name__ == "__main__":
    main()
