import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{}:;,.=#])")
DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text: {gap.strip()[:60]}")
        position = match.end()
        escaped, name, based, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)
    if text[position:].strip():
        raise NetlistError(f"unparsed text: {text[position:].strip()[:60]}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                 # name to direction
        self.ranges = {}                # name to (msb, lsb) of a bus
        self.order = []
        self.instances = {}             # name to (master, {pin: [bits]})
        self.assigns = []               # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name in self.order if self.ports[name] == direction for bit in self.bits(name)]


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b":
        if set(digits.lower()) & set("xz?"):
            raise NetlistError(f"constant {text} is not binary")
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    size = int(width) if width else len(digits)
    digits = digits.rjust(size, "0")[-size:]
    return [f"1'b{d}" for d in digits]


class Parser:
    def __init__(self, path):
        with open(path) as text:
            self.items = list(tokens(text.read()))
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"{self.path}: expected {value or kind} near token {self.index}, found {token[1]}")
        self.index += 1
        return token[1]

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        self.take("mark", "[")
        msb = int(self.take("number"))
        self.take("mark", ":")
        lsb = int(self.take("number"))
        self.take("mark", "]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if kind == "mark" and value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take("mark") == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        name = self.take("name")
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take("number"))
            if self.peek() == ("mark", ":"):
                self.take()
                low = int(self.take("number"))
                self.take("mark", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("mark", "]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take("name") != "module":
                raise NetlistError(f"{self.path}: text outside a module near token {self.index}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take("name"))
        if self.peek() == ("mark", "#"):
            raise NetlistError(f"{self.path}: parameters in module {module.name}")
        self.take("mark", "(")
        while self.peek() != ("mark", ")"):
            kind, value = self.peek()
            if value in DIRECTIONS:
                raise NetlistError(f"{self.path}: ports declared in the header of {module.name}")
            module.order.append(self.take("name"))
            if self.peek() == ("mark", ","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                return module
            if keyword in DIRECTIONS or keyword in ("wire", "supply0", "supply1", "tri"):
                while self.peek()[1] in ("wire", "signed", "reg"):
                    self.take()
                span = self.range() if self.peek() == ("mark", "[") else None
                while True:
                    name = self.take("name")
                    if keyword in DIRECTIONS:
                        module.ports[name] = keyword
                    if span:
                        module.ranges[name] = span
                    if self.take("mark") == ";":
                        break
            elif keyword == "assign":
                while True:
                    left = self.expression(module)
                    self.take("mark", "=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                    module.assigns.append((left, right))
                    if self.take("mark") == ";":
                        break
            else:
                self.instance(module, keyword)

    def instance(self, module, master):
        if self.peek() == ("mark", "#"):
            raise NetlistError(f"{self.path}: parameters on an instance of {master}")
        name = self.take("name")
        pins = {}
        self.take("mark", "(")
        while self.peek() != ("mark", ")"):
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            pins[pin] = [] if self.peek() == ("mark", ")") else self.expression(module)
            self.take("mark", ")")
            if self.peek() == ("mark", ","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        module.instances[name] = (master, pins)


def read_verilog(paths):
    modules = {}
    for path in paths:
        try:
            found = Parser(path).modules()
        except OSError as error:
            raise NetlistError(str(error))
        for name in found:
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
        modules.update(found)
    for module in modules.values():
        missing = [name for name in module.order if name not in module.ports]
        if missing:
            raise NetlistError(f"module {module.name} has no direction for ports {missing[:3]}")
    return modules


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(str(error))
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        depth, cell, cell_depth, pin, pin_depth = 0, None, 0, None, 0
        for line in text.splitlines():
            group = re.match(r"\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell, cell_depth = name, depth + 1
                    cells[cell] = {"pins": {}, "clocks": [], "functions": {}, "clock_gate": False,
                                   "sequential": False, "latch": False}
                elif kind in ("pin", "bus") and cell and pin is None:
                    pin, pin_depth = name, depth + 1
                    cells[cell]["pins"][pin] = None
                elif kind in ("ff", "latch", "statetable") and cell:
                    cells[cell]["sequential"] = True
                    cells[cell]["latch"] |= kind == "latch"
            elif cell:
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cells[cell]["clock_gate"] = True
                    elif pin and depth == pin_depth and key == "direction":
                        cells[cell]["pins"][pin] = value
                    elif pin and depth == pin_depth and key == "clock" and value == "true":
                        cells[cell]["clocks"].append(pin)
                    elif pin and depth == pin_depth and key == "function":
                        cells[cell]["functions"][pin] = value.replace(" ", "")
            depth += line.count("{") - line.count("}")
            if pin and depth < pin_depth:
                pin = None
            if cell and depth < cell_depth:
                cell = None
    if not cells:
        raise NetlistError(f"no cells in {paths}")
    return cells


def leaf_instances(modules, top, prefix=""):
    if top not in modules:
        raise NetlistError(f"no module {top}")
    for name, (master, pins) in modules[top].instances.items():
        path = prefix + name
        if master in modules:
            yield from leaf_instances(modules, master, path + "/")
        else:
            yield path, master, pins
