"""Flat gate-level netlist reader for the project's checks."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            found.append((kind, value, line))
        line += match.group().count("\n")
        position = match.end()
    return found


class Reader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        return self.items[self.index]

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise NetlistError(f"line {item[2]}: expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def declared(self):
        """Return the nets of one declaration, one entry a bit."""
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
        nets = []
        while True:
            name = self.take()[1]
            nets += [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if self.take()[1] == ";":
                return nets

    def expression(self):
        """Return the nets of one connection, one entry per bit where known."""
        kind, value, line = self.take()
        if value == "{":
            nets = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if kind == "number":
            return [None]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"line {line}: unexpected {value!r} in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take()[1]
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take()[1]
                self.take("]")
                step = 1 if int(high) >= int(low) else -1
                return [f"{value}[{bit}]" for bit in range(int(high), int(low) - step, -step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return [value]


def read_netlist(path):
    """Read a flat netlist: one module of cell instances and assigns.

    Returns the module name, its input nets, the instances as
    (cell, name, {pin: [nets]}) and the assigns as (left nets, right nets). Any construct outside that set raises
    NetlistError, so that a check never passes on a netlist it has not read.
    """
    with open(path) as handle:
        reader = Reader(tokens(handle.read()))
    modules = []
    inputs = set()
    instances = []
    assigns = []

    while reader.index < len(reader.items):
        kind, value, line = reader.take()
        if value != "module":
            raise NetlistError(f"line {line}: expected module, found {value!r}")
        modules.append(reader.take()[1])
        reader.skip_statement()

        while True:
            kind, value, line = reader.take()
            if value == "endmodule":
                break
            if value == "input":
                inputs.update(reader.declared())
            elif value in DECLARATIONS:
                reader.skip_statement()
            elif value == "assign":
                left = reader.expression()
                reader.take("=")
                right = reader.expression()
                reader.take(";")
                assigns.append((left, right))
            elif kind in ("name", "escaped"):
                cell = value
                if reader.peek()[1] == "#":
                    raise NetlistError(f"line {line}: parameters on {cell} in a flat netlist")
                name = reader.take()[1]
                reader.take("(")
                pins = {}
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.take()[1]
                    reader.take("(")
                    pins[pin] = [] if reader.peek()[1] == ")" else reader.expression()
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                instances.append((cell, name, pins))
            else:
                raise NetlistError(f"line {line}: cannot read statement at {value!r}")

    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}")
    return modules[0], inputs, instances, assigns
