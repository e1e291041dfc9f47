#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import sys

ALLOWED_SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
NO_AREA = re.compile(r"^sg13g2_(fill|decap)")

# PARTITION TARGETS
PARTITION_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
PARTITION_PLACED_MAX = 0.65
TAP_MEMORY_CHANNEL = 80.0
PIN_KEEPOUT = 5.0
EDGE_KEEPOUT = 2.0
PARTITION_LANE_PORTS = ("in_valid", "in_code", "in_level", "in_tset", "out_valid", "out_code", "out_level")
PARTITION_NORTH = ("tap_", "hist_", "lane_en", "meas_")
PARTITION_WEST = ("rst_n", "srst_n", "test_mode", "scan_en", "scan_in")
PARTITION_EAST = ("scan_out",)
LANE_BITS = {"in_valid": 1, "in_level": 1, "out_valid": 1, "out_level": 1,
             "in_code": 10, "out_code": 10, "in_tset": 7}

# TOP TARGETS
TOP_ASPECT = 1.6
PARTITION_CHANNEL_MAX = 25.0
CHANNEL_BITS = {"pat_valid": 1, "pat_level": 1, "edge_valid": 1, "edge_level": 1,
                "pat_code": 10, "edge_code": 10, "pat_tset": 7}
TOP_SOUTH_MIDDLE = ("cap_", "vclk", "mclk")
TOP_NORTH = ("s_axi_", "rst_vclk_n", "rst_aclk_n", "rst_mclk_n", "aclk_out")
TOP_SIDES = ("sclk", "scan_", "test_mode")


class Failure(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        macro, pin, in_port, layer = None, None, False, None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": None, "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    masters[macro]["class"] = words[1]
                elif key == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = []
                elif key == "PORT":
                    in_port = True
                elif key == "LAYER" and in_port:
                    layer = words[1]
                elif key == "RECT" and in_port and pin:
                    masters[macro]["pins"][pin].append((layer, tuple(float(w) for w in words[1:5])))
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin, in_port = None, False
                elif key == "END" and in_port and len(words) == 1:
                    in_port = False
                elif key == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "net_layers": set(), "scan_nets": {}}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise Failure(f"DIEAREA is not a rectangle: {stripped}")
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                elif words[0] == "SPECIALNETS":
                    section = "SKIP"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in (section, "SPECIALNETS"):
                section = None
                continue
            if section == "SKIP":
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    for key in ("dbu", "die"):
        if key not in design:
            raise Failure(f"{path} has no {key.upper()}")
    if not design["rows"]:
        raise Failure(f"{path} has no rows")
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, float(x), float(y), orient)
        elif re.match(r"- (\S+) (\S+)", statement) and "UNPLACED" in statement:
            name, master = statement.split()[1:3]
            design["components"][name] = (master, "UNPLACED", 0.0, 0.0, "N")
        elif not statement.startswith("COMPONENTS"):
            raise Failure(f"unparsed component: {statement[:120]}")
    elif section == "PINS":
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            return
        match = re.match(r"- (\S+) \+ NET (\S+).*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                         r".*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise Failure(f"unparsed or unplaced pin: {statement[:120]}")
        name, _, layer = match.group(1, 2, 3)
        x, y = float(match.group(9)), float(match.group(10))
        design["pins"][name.replace("\\", "")] = (layer, x, y)
    elif section == "BLOCKAGES":
        match = re.match(r"- PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            design["blockages"].append(tuple(float(v) for v in match.groups()))
        elif not statement.startswith("- LAYER"):
            raise Failure(f"unparsed blockage: {statement[:120]}")
    elif section == "NETS":
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\S+)", statement):
            design["net_layers"].add(layer)
        net = statement.split()[1]
        for instance, pin in re.findall(r"\( (\S+) (SCD|Q|Q_N) \)", statement):
            design["scan_nets"].setdefault(instance, {})[pin] = net


def read_make_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def bit_index(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def side_of(pin, die, reach=2.0):
    """Edge of the die that a pin (layer, x, y in um) lies on, within reach um."""
    _, x, y = pin
    left, bottom, right, top = die
    if y <= bottom + reach:
        return "south"
    if y >= top - reach:
        return "north"
    if x <= left + reach:
        return "west"
    if x >= right - reach:
        return "east"
    return "inside"


class Checker:
    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.dbu = design["dbu"]
        self.die = [v / self.dbu for v in design["die"]]
        design["pins"] = {name: (layer, x / self.dbu, y / self.dbu) for name, (layer, x, y) in design["pins"].items()}
        self.failures = []
        self.passed = 0
        self.require_chains = False
        self.min_routing_layer = "Metal1"

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)

    def um(self, value):
        return value / self.dbu

    def core(self):
        boxes = []
        for row in self.design["rows"]:
            site, x, y = row[2], float(row[3]), float(row[4])
            count_x, step_x = int(row[7]), float(row[11])
            height = self.masters.get("CoreSite", {}).get("size", (0.48, 3.78))[1]
            boxes.append((self.um(x), self.um(y), self.um(x + count_x * step_x), self.um(y) + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def footprint(self, name):
        master, _, x, y, orient = self.design["components"][name]
        width, height = self.masters[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (self.um(x), self.um(y), self.um(x) + width, self.um(y) + height)

    def pin_edge(self, name):
        """Edge of a macro's placed bounding box that holds its signal pins."""
        master, _, _, _, orient = self.design["components"][name]
        width, height = self.masters[master]["size"]
        xs, ys = [], []
        for pin, shapes in self.masters[master]["pins"].items():
            for layer, (x1, y1, x2, y2) in shapes:
                if layer in ("Metal2", "Metal3"):
                    xs.append((x1 + x2) / 2)
                    ys.append((y1 + y2) / 2)
        if not xs:
            raise Failure(f"{master} has no signal pins in its LEF")
        mean_y = sum(ys) / len(ys)
        mean_x = sum(xs) / len(xs)
        unrotated = ("south" if mean_y < height / 4 else "north" if mean_y > 3 * height / 4 else
                     "west" if mean_x < width / 4 else "east")
        turns = {"N": {}, "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
                 "W": {"south": "east", "east": "north", "north": "west", "west": "south"},
                 "E": {"south": "west", "west": "north", "north": "east", "east": "south"},
                 "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
                 "FW": {"south": "east", "east": "south", "north": "west", "west": "north"},
                 "FE": {"south": "west", "west": "south", "north": "east", "east": "north"}}
        return turns[orient].get(unrotated, unrotated)

    # COMMON CHECKS
    def check_cells(self, level_utilization_max):
        left, bottom, right, top = self.core()
        core_area = (right - left) * (top - bottom)
        cell_area, macro_area, flops, scan_flops, unplaced = 0.0, 0.0, 0, 0, []
        for name, (master, status, _, _, _) in self.design["components"].items():
            if master not in self.masters:
                raise Failure(f"no LEF for {master} ({name})")
            if status == "UNPLACED":
                unplaced.append(name)
            if NO_AREA.match(master):
                continue
            width, height = self.masters[master]["size"]
            if self.masters[master]["class"] == "BLOCK":
                macro_area += width * height
            else:
                cell_area += width * height
            if FLOP.match(master):
                flops += 1
                scan_flops += bool(SCAN_FLOP.match(master))
        utilization = (cell_area + macro_area) / core_area
        print(f"check_floorplan: core {right - left:.1f} x {top - bottom:.1f} um, cells {cell_area:.0f} um2, "
              f"macros {macro_area:.0f} um2, utilization {100 * utilization:.1f}%, "
              f"flops {flops} ({scan_flops} scan)")
        self.expect(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")
        self.expect(utilization <= level_utilization_max,
                    f"placed utilization {100 * utilization:.1f}% above {100 * level_utilization_max:.0f}%")
        self.expect(flops > 0, "no flops found")
        self.expect(scan_flops == flops, f"{flops - scan_flops} flops are not scan flops")
        looped = [name for name, pins in self.design["scan_nets"].items()
                  if "SCD" in pins and pins["SCD"] in (pins.get("Q"), pins.get("Q_N"))]
        print(f"check_floorplan: {len(looped)} of {scan_flops} scan flops still have their scan input looped "
              f"to their own output (chains not stitched)")
        if self.require_chains:
            self.expect(not looped, f"{len(looped)} scan flops are on no chain, such as {looped[:3]}")
        return utilization

    def check_layers(self):
        for setting, expected in (("MIN_ROUTING_LAYER", self.min_routing_layer), ("MAX_ROUTING_LAYER", "Metal5")):
            self.expect(self.settings.get(setting) == expected,
                        f"{setting} is {self.settings.get(setting)}, expected {expected}")
        for name, (layer, _, _) in self.design["pins"].items():
            self.expect(layer in ALLOWED_SIGNAL_LAYERS, f"pin {name} on {layer}, above Metal5")
        above = self.design["net_layers"] - ALLOWED_SIGNAL_LAYERS
        self.expect(not above, f"signal wires on {sorted(above)}")

    def check_keepouts(self, macro, pin_side):
        box = self.footprint(macro)
        need = {side: EDGE_KEEPOUT for side in ("west", "south", "east", "north")}
        need[pin_side] = PIN_KEEPOUT
        wanted = (box[0] - need["west"], box[1] - need["south"], box[2] + need["east"], box[3] + need["north"])
        covered = any(self.um(b[0]) <= wanted[0] + 0.01 and self.um(b[1]) <= wanted[1] + 0.01 and
                      self.um(b[2]) >= wanted[2] - 0.01 and self.um(b[3]) >= wanted[3] - 0.01
                      for b in self.design["blockages"])
        self.expect(covered, f"{macro} has no placement blockage covering its keep-out {wanted}")
        intruders = []
        for name, (master, _, _, _, _) in self.design["components"].items():
            if self.masters[master]["class"] == "BLOCK" or NO_AREA.match(master):
                continue
            cell = self.footprint(name)
            if cell[0] < wanted[2] - 0.01 and cell[2] > wanted[0] + 0.01 and \
                    cell[1] < wanted[3] - 0.01 and cell[3] > wanted[1] + 0.01:
                intruders.append(name)
        self.expect(not intruders, f"{len(intruders)} cells inside the keep-out of {macro}, such as {intruders[:3]}")

    def ports_of(self, bases):
        return {name: pin for name, pin in self.design["pins"].items()
                if any(name.startswith(base) for base in bases)}

    def check_sides(self, bases, sides, label):
        ports = self.ports_of(bases)
        self.expect(ports, f"no {label} ports found")
        wrong = [name for name, pin in ports.items() if side_of(pin, self.die) not in sides]
        self.expect(not wrong, f"{label} ports off the {'/'.join(sides)} edge: {sorted(wrong)[:6]}")

    def check_lane_order(self, bits_per_group, groups, label):
        """Each group's pins on the south edge, and group g wholly west of group g + 1."""
        spans = []
        for group in range(groups):
            xs = []
            for base, width in bits_per_group.items():
                for bit in range(group * width, (group + 1) * width):
                    name = f"{base}[{bit}]"
                    if name not in self.design["pins"]:
                        raise Failure(f"port {name} missing from the DEF")
                    pin = self.design["pins"][name]
                    self.expect(side_of(pin, self.die) == "south", f"{name} is not on the south edge")
                    xs.append(pin[1])
            spans.append((min(xs), max(xs)))
        for group in range(groups - 1):
            self.expect(spans[group][1] < spans[group + 1][0],
                        f"{label} {group} pins ({spans[group][0]:.1f}..{spans[group][1]:.1f} um) are not all "
                        f"west of {label} {group + 1} ({spans[group + 1][0]:.1f}..{spans[group + 1][1]:.1f} um)")
        return spans

    # PARTITION
    def check_partition(self, start_utilization):
        self.expect(abs(start_utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
                    f"floorplan utilization {100 * start_utilization:.1f}%, target {100 * PARTITION_UTILIZATION:.0f}%")
        placed = self.check_cells(PARTITION_PLACED_MAX)
        self.expect(placed >= start_utilization - UTILIZATION_TOLERANCE,
                    f"placed utilization {100 * placed:.1f}% below the floorplan's {100 * start_utilization:.1f}%")
        self.check_layers()

        memories = sorted(name for name, comp in self.design["components"].items()
                          if self.masters[comp[0]]["class"] == "BLOCK")
        expected = [f"u_mem{lane}\\/u_macro" for lane in range(4)]
        self.expect(memories == expected, f"tap memories {memories}, expected {expected}")
        if memories != expected:
            return
        left, bottom, right, top = self.core()
        boxes = [self.footprint(name) for name in memories]
        edges = [self.pin_edge(name) for name in memories]
        for name, box, edge, want in zip(memories, boxes, edges, ("east", "west", "east", "west")):
            self.expect(box[3] - box[1] > box[2] - box[0], f"{name} does not stand on end")
            self.expect(edge == want, f"{name} pins face {edge}, expected {want}")
            self.expect(box[1] > (bottom + top) / 2, f"{name} is not in the north part of the core")
            self.expect(left - 0.01 <= box[0] and box[2] <= right + 0.01 and box[3] <= top + 0.01,
                        f"{name} lies outside the core")
            self.check_keepouts(name, edge)
        for first, second in ((0, 1), (2, 3)):
            channel = boxes[second][0] - boxes[first][2]
            self.expect(abs(channel - TAP_MEMORY_CHANNEL) <= 1.0,
                        f"channel between {memories[first]} and {memories[second]} is {channel:.2f} um")
        self.expect(boxes[1][2] <= boxes[2][0], "the two memory pairs overlap")

        spans = self.check_lane_order(LANE_BITS, 4, "lane")
        width = self.die[2] - self.die[0]
        for lane, (low, high) in enumerate(spans):
            self.expect(self.die[0] + lane * width / 4 <= low and
                        high <= self.die[0] + (lane + 1) * width / 4,
                        f"lane {lane} pins ({low:.1f}..{high:.1f} um) leave the lane's quarter of the edge")
        self.check_sides(("vclk",), ("south",), "clock")
        self.check_sides(PARTITION_NORTH, ("north",), "tap port, history and enable")
        self.check_sides(PARTITION_WEST, ("west",), "reset and test")
        self.check_sides(PARTITION_EAST, ("east",), "scan output")
        every = set(self.design["pins"])
        listed = set(self.ports_of(PARTITION_LANE_PORTS + PARTITION_NORTH + PARTITION_WEST + PARTITION_EAST +
                                   ("vclk",)))
        self.expect(every == listed, f"ports without a side rule: {sorted(every - listed)}")

    # TOP
    def check_top(self):
        self.check_cells(1.0)
        self.check_layers()
        width, height = self.die[2] - self.die[0], self.die[3] - self.die[1]
        self.expect(abs(width / height - TOP_ASPECT) <= 0.02, f"outline {width:.0f} x {height:.0f} um is not 1.6:1")

        partitions = [f"u_quad{index}" for index in range(4)]
        missing = [name for name in partitions if name not in self.design["components"]]
        self.expect(not missing, f"partitions missing: {missing}")
        if not missing:
            boxes = [self.footprint(name) for name in partitions]
            for index in range(3):
                channel = boxes[index + 1][0] - boxes[index][2]
                self.expect(0 <= channel <= PARTITION_CHANNEL_MAX + 0.01,
                            f"channel between u_quad{index} and u_quad{index + 1} is {channel:.1f} um")
                self.expect(abs(boxes[index + 1][1] - boxes[index][1]) < 0.01, "partitions are not in one row")
            for name in partitions:
                self.expect(self.design["components"][name][4] == "N", f"{name} is not in orientation N")
            record = [name for name, comp in self.design["components"].items()
                      if comp[0].startswith("RM_IHPSG13_1P_256x64")]
            self.expect(len(record) == 1, f"{len(record)} record memories")
            if record:
                box = self.footprint(record[0])
                self.expect(box[1] >= max(b[3] for b in boxes), "record memory is not in the north band")
                self.check_keepouts(record[0], self.pin_edge(record[0]))

        spans = self.check_lane_order(CHANNEL_BITS, 16, "channel")
        for name, pin in self.ports_of(TOP_SOUTH_MIDDLE).items():
            x = pin[1]
            self.expect(side_of(pin, self.die) == "south" and spans[7][1] < x < spans[8][0],
                        f"{name} is not on the south edge between channels 7 and 8")
        self.check_sides(TOP_NORTH, ("north",), "AXI, reset and forwarded clock")
        self.check_sides(TOP_SIDES, ("west", "east"), "scan clock and test")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="make includes of the flow")
    parser.add_argument("--floorplan", help="the generated floorplan include (partition)")
    parser.add_argument("--chains", action="store_true", help="every scan flop must be on a stitched chain")
    parser.add_argument("--min-routing-layer", default="Metal1", help="lowest signal layer that the settings give")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_make_settings(args.settings)
        checker = Checker(design, masters, settings)
        checker.require_chains = args.chains
        checker.min_routing_layer = args.min_routing_layer
        if args.level == "partition":
            if not args.floorplan:
                raise Failure("--floorplan is needed for a partition")
            with open(args.floorplan) as text:
                match = re.search(r"utilization ([\d.]+)%", text.read())
            if not match:
                raise Failure(f"{args.floorplan} states no utilization")
            checker.check_partition(float(match.group(1)) / 100)
        else:
            checker.check_top()
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL: {error}")
        return 1

    for failure in checker.failures:
        print(f"check_floorplan: FAIL: {failure}")
    verdict = "FAIL" if checker.failures else "PASS"
    print(f"check_floorplan: {verdict} ({checker.passed} passed, {len(checker.failures)} failed)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
