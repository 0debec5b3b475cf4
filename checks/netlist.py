# Structural Verilog netlists

import re

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        """Bit names of a whole net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "skip":
            found.append((kind, match.group()))
    if position != len(text):
        raise NetlistError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
    return found


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    width, _, value = text.partition("'")
    base = value[0].lower() if value[0].lower() in "bodh" else value[1].lower()
    digits = value[value.lower().index(base) + 1:].lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit != "z" else "z") * per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(per_digit)
    width = int(width) if width else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return ["'" + bit for bit in bits]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' (token {self.index})")
        self.index += 1
        return value

    def identifier(self):
        kind, value = self.items[self.index]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found '{value}' (token {self.index})")
        self.index += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            if self.items[self.index][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if self.items[self.index][0] == "number":
            value = self.take()
            return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg"):
            self.take()
        bounds = self.range()
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if bits:
                connections[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                return

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    kind = self.take()
                    if self.peek() in ("wire", "reg"):
                        self.take()
                    bounds = self.range()
                    name = self.identifier()
                    module.directions[name] = kind
                    if bounds is not None:
                        module.ranges[name] = bounds
                else:
                    name = self.identifier()
                module.ports.append(name)
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = (["'0"] * len(left) + right)[-len(left):]
                    module.assigns.append((left, right))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            else:
                self.instance(module, self.identifier())


def parse(paths):
    """Modules of one or more netlist files, by name."""
    modules = {}
    for path in paths:
        parser = Parser(open(path).read())
        while parser.peek() is not None:
            if parser.peek() == "`":
                raise NetlistError(f"{path}: compiler directives are not read")
            if parser.peek() != "module":
                raise NetlistError(f"{path}: expected 'module', found '{parser.peek()}'")
            module = parser.module()
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


class Design:
    """A netlist flattened to leaf cells, with each net named by one of its flat names."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.top = modules[top]
        self.parent = {}
        self.cells = []
        self.walk(modules, self.top, "", {})
        self.cells = [(name, cell, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
                      for name, cell, pins in self.cells]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep a constant or the shorter name as the net's name
            if second.startswith("'") or (not first.startswith("'") and len(second) < len(first)):
                first, second = second, first
            self.parent[second] = first

    def walk(self, modules, module, prefix, binding):
        def flat(bit):
            if bit.startswith("'"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.union(flat(first), flat(second))
        for cell, name, connections in module.instances:
            pins = {pin: [flat(bit) for bit in bits] for pin, bits in connections.items()}
            if cell in modules:
                child = modules[cell]
                child_binding = {}
                for pin, bits in pins.items():
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{prefix}{name}: pin {pin} has {len(port_bits)} bits, "
                                           f"{len(bits)} connected")
                    child_binding.update(zip(port_bits, bits))
                self.walk(modules, child, f"{prefix}{name}/", child_binding)
            else:
                self.cells.append((prefix + name, cell, pins))

    def port_net(self, bit):
        return self.find(bit)
