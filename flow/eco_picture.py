"""Picture of an ECO: new cells and nets, and the start's nets that the router moved, over the start's outline."""
import argparse
import re
import struct
import zlib

BACKGROUND = (250, 250, 250)
CORE = (226, 226, 226)
CELLS = (190, 190, 190)
MACRO = (205, 220, 240)
MACRO_EDGE = (120, 140, 170)
REROUTED = (40, 90, 220)
NEW_NET = (240, 130, 0)
NEW_CELL = (200, 0, 0)


class Canvas:
    def __init__(self, width, height, box):
        self.width, self.height = width, height
        self.x0, self.y0, self.x1, self.y1 = box
        self.scale = min(width / (self.x1 - self.x0), height / (self.y1 - self.y0))
        self.pixels = [bytearray(BACKGROUND * width) for _ in range(height)]

    def point(self, x, y):
        return (int((x - self.x0) * self.scale), self.height - 1 - int((y - self.y0) * self.scale))

    def rectangle(self, x0, y0, x1, y1, colour, minimum=0):
        (a, b), (c, d) = self.point(x0, y0), self.point(x1, y1)
        left, right = sorted((a, c))
        top, bottom = sorted((b, d))
        right, bottom = max(right, left + minimum), max(bottom, top + minimum)
        for row in range(max(top, 0), min(bottom + 1, self.height)):
            line = self.pixels[row]
            for column in range(max(left, 0), min(right + 1, self.width)):
                line[3 * column:3 * column + 3] = bytes(colour)

    def outline(self, x0, y0, x1, y1, colour):
        self.rectangle(x0, y0, x1, y0, colour)
        self.rectangle(x0, y1, x1, y1, colour)
        self.rectangle(x0, y0, x0, y1, colour)
        self.rectangle(x1, y0, x1, y1, colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(line) for line in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def read_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path):
    units, die, components, nets = 1000, None, {}, {}
    section, name, text = None, None, []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            if section == "nets" and name:
                nets[name] = "".join(text)
            section, name = None, None
        elif section == "components" and line.startswith("    - "):
            fields = line.split()
            if "(" in fields:
                at = fields.index("(")
                components[fields[1]] = (fields[2], int(fields[at + 1]), int(fields[at + 2]), fields[at + 4])
        elif section == "nets":
            if line.startswith("    - "):
                if name:
                    nets[name] = "".join(text)
                name, text = line.split()[1], [line]
            else:
                text.append(line)
    return units, die, components, nets


def segments(text):
    start = text.find("+ ROUTED")
    if start < 0:
        return []
    found = []
    for piece in re.split(r"\bNEW\b|\+ ROUTED", text[start:]):
        points, last = [], None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
            if x == "*" and last:
                x = last[0]
            if y == "*" and last:
                y = last[1]
            try:
                last = (int(x), int(y))
            except ValueError:
                continue
            points.append(last)
        found += list(zip(points, points[1:]))
    return found


def wiring(text):
    start = text.find("+ ROUTED")
    return text[start:] if start >= 0 else ""


def draw(canvas, units, die, components, sizes, new_cells, new_nets, rerouted, nets):
    canvas.rectangle(die[0] / units, die[1] / units, die[2] / units, die[3] / units, CORE)
    for name, (master, x, y, orient) in components.items():
        if master not in sizes or master.startswith("sg13g2_fill") or name in new_cells:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        colour = MACRO if width * height > 1000 else CELLS
        canvas.rectangle(x / units, y / units, x / units + width, y / units + height, colour)
        if colour == MACRO:
            canvas.outline(x / units, y / units, x / units + width, y / units + height, MACRO_EDGE)
    for names, colour in ((rerouted, REROUTED), (new_nets, NEW_NET)):
        for name in names:
            for (a, b), (c, d) in segments(nets[name]):
                canvas.rectangle(a / units, b / units, c / units, d / units, colour, 1)
    for name in new_cells:
        master, x, y, _ = components[name]
        width, height = sizes.get(master, (2, 4))
        canvas.rectangle(x / units, y / units, x / units + width, y / units + height, NEW_CELL, 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--zoom-output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    _, _, start_components, start_nets = read_def(args.start)
    units, die, components, nets = read_def(args.final)
    new_cells = [name for name, (master, *_) in components.items()
                 if name not in start_components and not master.startswith("sg13g2_fill")]
    new_nets = [name for name in nets if name not in start_nets]
    rerouted = [name for name in nets if name in start_nets and wiring(nets[name]) != wiring(start_nets[name])]
    # A metal-only change adds no cell; its close view spans the cells that drive its new nets.
    focus = new_cells or [name.rsplit("_", 1)[0] for name in new_nets if name.rsplit("_", 1)[0] in components]
    if not focus:
        raise SystemExit("eco_picture: the final layout has no new cell and no new net from a cell")

    box = (die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    height = int(args.width * (box[3] - box[1]) / (box[2] - box[0]))
    canvas = Canvas(args.width, height, box)
    draw(canvas, units, die, components, sizes, new_cells, new_nets, rerouted, nets)
    canvas.write(args.output)

    xs = [components[name][1] / units for name in focus]
    ys = [components[name][2] / units for name in focus]
    margin = 60
    zoom = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    zoom_height = int(args.width * (zoom[3] - zoom[1]) / (zoom[2] - zoom[0]))
    canvas = Canvas(args.width, min(zoom_height, 2 * args.width), zoom)
    draw(canvas, units, die, components, sizes, new_cells, new_nets, rerouted, nets)
    canvas.write(args.zoom_output)
    print(f"eco_picture: {len(new_cells)} new cells, {len(new_nets)} new nets, {len(rerouted)} nets of the start "
          f"rerouted; the close view spans {zoom[0]:.0f} to {zoom[2]:.0f} um by {zoom[1]:.0f} to {zoom[3]:.0f} um")


if __name__ == "__main__":
    main()
