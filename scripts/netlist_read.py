import re
from pathlib import Path

from netlist_sim import CheckError

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    out = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the netlist near: {text[position:position + 60]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        out.append((kind, value))
        position = match.end()
    return out


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "h": 4}[base]
        bits = "".join(digit * step if digit in "xz?" else format(int(digit, 16), f"0{step}b") for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


PLAIN = re.compile(r"[A-Za-z_][\w$]*")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name if PLAIN.fullmatch(name) else "\\" + name]


class Netlist:
    """Modules of structural Verilog netlists: ports, instances with named connections, assigns."""

    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        stream = tokens(path.read_text())
        index = 0
        while index < len(stream):
            kind, value = stream[index]
            if kind == "name" and value == "module":
                index = self.read_module(stream, index + 1, path)
            else:
                index += 1

    def read_module(self, stream, index, path):
        module = Module(stream[index][1])
        module.source = path
        index += 1
        if stream[index][1] == "#":
            index = skip_group(stream, index + 1)
        if stream[index][1] == "(":
            end = skip_group(stream, index)
            module.ports = [value for kind, value in stream[index + 1:end - 1] if kind in ("name", "escaped")]
            index = end
        index += 1
        while True:
            if index >= len(stream):
                raise CheckError(f"module {module.name} in {path} has no endmodule")
            kind, value = stream[index]
            if value == "endmodule" and kind == "name":
                self.modules[module.name] = module
                return index + 1
            statement_end = index
            while stream[statement_end][1] != ";" or stream[statement_end][0] != "symbol":
                statement_end += 1
            statement = stream[index:statement_end]
            self.read_statement(module, statement, path)
            index = statement_end + 1

    def read_statement(self, module, statement, path):
        kind, value = statement[0]
        if kind == "name" and value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            position = 1
            if statement[position][1] in ("wire", "reg", "logic", "signed"):
                position += 1
            declared = None
            if statement[position][1] == "[":
                declared = (int(statement[position + 1][1]), int(statement[position + 3][1]))
                position += 5
            for item_kind, item in statement[position:]:
                if item_kind in ("name", "escaped"):
                    if declared:
                        module.ranges[item] = declared
                    if value in ("input", "output", "inout"):
                        module.directions[item] = value
            return
        if kind == "name" and value == "assign":
            split = next(i for i, token in enumerate(statement) if token[1] == "=")
            left, _ = self.expression(module, statement, 1)
            right, _ = self.expression(module, statement, split + 1)
            module.assigns.append((left, right))
            return
        if kind in ("name", "escaped"):
            cell = value
            position = 1
            if statement[position][1] == "#":
                position = skip_group(statement, position + 1)
            instance = statement[position][1]
            position += 1
            if statement[position][1] == "[":
                raise CheckError(f"instance arrays are not read ({instance} in {path})")
            connections = {}
            position += 1
            while position < len(statement) - 1:
                if statement[position][1] == ".":
                    pin = statement[position + 1][1]
                    if statement[position + 3][1] == ")":
                        connections[pin] = []
                        position += 4
                    else:
                        bits, position = self.expression(module, statement, position + 3)
                        connections[pin] = bits
                        position += 1
                elif statement[position][1] == ",":
                    position += 1
                else:
                    raise CheckError(f"instance {instance} in {module.name} has connections by order")
            module.instances.append((cell, instance, connections))
            return
        raise CheckError(f"cannot read a statement in {module.name} of {path}: "
                         f"{' '.join(value for _, value in statement[:8])}")

    def expression(self, module, stream, position):
        kind, value = stream[position]
        if value == "{" and kind == "symbol":
            bits = []
            position += 1
            while stream[position][1] != "}":
                if stream[position][1] == ",":
                    position += 1
                    continue
                if stream[position][0] == "number" and stream[position + 1][1] == "{":
                    count = int(stream[position][1])
                    inner, position = self.expression(module, stream, position + 1)
                    bits += inner * count
                    continue
                part, position = self.expression(module, stream, position)
                bits += part
            return bits, position + 1
        if kind == "constant":
            return constant_bits(value), position + 1
        if kind == "number":
            return constant_bits(f"32'd{value}"), position + 1
        if position + 1 < len(stream) and stream[position + 1][1] == "[":
            high = int(stream[position + 2][1])
            if stream[position + 3][1] == ":":
                low = int(stream[position + 4][1])
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)], position + 6
            return [f"{value}[{high}]"], position + 4
        return module.bits(value), position + 1

    def instances_of(self, top, cells):
        """Hierarchical paths (lists of instance names) of every instance of the given cells below top."""
        found = []

        def walk(module, path):
            for cell, instance, _ in module.instances:
                if cell in cells:
                    found.append((cell, path + [instance]))
                elif cell in self.modules:
                    walk(self.modules[cell], path + [instance])

        if top not in self.modules:
            raise CheckError(f"module {top} is not in the netlist")
        walk(self.modules[top], [])
        return found


def skip_group(stream, index):
    """Index after the bracketed group that starts at index."""
    depth = 0
    while True:
        value = stream[index][1]
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def reference(path):
    """A hierarchical reference, with escaped names where a name needs one."""
    parts = []
    for name in path:
        parts.append(name if PLAIN.fullmatch(name) else f"\\{name} ")
    return ".".join(parts)
