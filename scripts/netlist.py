# ============================================================================
# netlist.py
# Reader of flat gate-level Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/          # space and comments
  | (\\\S+)                             # escaped identifier
  | ([A-Za-z_][A-Za-z0-9_$]*)           # identifier
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)   # number
  | ([()\[\]{}.,;:=#])                  # punctuation
""", re.S | re.X)

# Vt of a kit cell from its name
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Kit cell families by name, whatever the Vt
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


def plain(name):
    """Name without the escape of Verilog"""
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    """Name as it is written in a hierarchical path"""
    return name + " " if name.startswith("\\") else name


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}

    def family(self):
        return VT_SUFFIX.sub("", self.master)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def port_bits(self, name):
        return expand(name, self.widths.get(name))

    def net(self, bit):
        """Net of a bit after the aliases of assign statements"""
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit


def expand(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


def constant_bits(text):
    size, value = text.lower().split("'")
    base = value[0].lstrip("s")
    digits = value.lstrip("s")[1:].replace("_", "")
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(("x" * per_digit if digit in "x?" else "z" * per_digit if digit == "z"
                        else format(int(digit, 16), "0%db" % per_digit)) for digit in digits)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["1'b" + bit for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError("cannot read the netlist near: %r" % text[position:position + 40])
        position = match.end()
        escaped, name, number, mark = match.groups()
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        elif mark:
            yield ("mark", mark)
    if position != len(text):
        raise NetlistError("cannot read the netlist near: %r" % text[position:position + 40])


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("%s: unexpected end" % self.path)
        item = self.items[self.index]
        self.index += 1
        if expected is not None and item[1] != expected:
            raise NetlistError("%s: expected %r, found %r" % (self.path, expected, item[1]))
        return item[1]

    def range_(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word != "module":
                raise NetlistError("%s: expected a module, found %r" % (self.path, word))
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word != ",":
                    module.port_order.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = self.range_()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
                module.widths[name] = bounds
            elif bounds is not None:
                module.widths[name] = bounds
            if self.take() == ";":
                return

    def expression(self, module):
        """Bits of a connection, most significant first"""
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return expand(name, (high, low))
        return expand(name, module.widths.get(name))

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError("%s: assign of %d bits to %d" % (self.path, len(right), len(left)))
        for target, source in zip(left, right):
            module.aliases[target] = source

    def instance(self, module, master):
        if self.peek()[1] == "#":
            raise NetlistError("%s: parameters on instance of %s are not read" % (self.path, master))
        instance = Instance(self.take(), master)
        self.take("(")
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read(path):
    """Modules of a netlist file by name"""
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


def read_lef_pins(paths):
    """Direction of each pin of each macro, with bus bits by base name"""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {}
                elif words[0] == "PIN" and name:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and name and pin:
                    masters[name][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = pin = None
    return masters


class Connectivity:
    """Pins and ports on each net of one module"""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.pins = {}
        self.ports = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    if is_constant(bit):
                        continue
                    position = len(bits) - 1 - index if len(bits) > 1 else None
                    self.pins.setdefault(module.net(bit), []).append((instance, pin, position))
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                self.ports.setdefault(module.net(bit), []).append((bit, direction))

    def direction(self, instance, pin):
        pins = self.directions.get(instance.master)
        if pins is None:
            raise NetlistError("no pin directions for %s (instance %s)" % (instance.master, instance.name))
        if pin not in pins:
            raise NetlistError("%s has no pin %s (instance %s)" % (instance.master, pin, instance.name))
        return pins[pin]

    def drivers(self, net):
        found = [entry for entry in self.pins.get(net, []) if self.direction(entry[0], entry[1]) != "input"]
        found += [(None, bit, None) for bit, direction in self.ports.get(net, []) if direction != "output"]
        return found

    def loads(self, net):
        found = [entry for entry in self.pins.get(net, []) if self.direction(entry[0], entry[1]) != "output"]
        found += [(None, bit, None) for bit, direction in self.ports.get(net, []) if direction != "input"]
        return found


def single_top(modules, path):
    """The one module of a flat netlist"""
    if len(modules) != 1:
        raise NetlistError("%s holds %d modules, a flat netlist holds one" % (path, len(modules)))
    return next(iter(modules.values()))


def describe(entry):
    instance, pin, bit = entry
    if instance is None:
        return "port %s" % pin
    return "%s/%s%s (%s)" % (instance.name, pin, "" if bit is None else "[%d]" % bit, instance.master)
