#!/usr/bin/env python3
"""Netlist edits of a functional ECO, as an OpenROAD Tcl script for eco/eco1.tcl."""
import argparse
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|\S", re.S)
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "COUT", "SUM"}
BUFFER = re.compile(r"sg13g2_buf_\d+$")
SEQUENTIAL = re.compile(r"sg13g2_s?df|sg13g2_dl")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")
DRIVE = re.compile(r"_\d+$")
TIE = {"1": ("sg13g2_tiehi", "L_HI"), "0": ("sg13g2_tielo", "L_LO")}
TIE_FANOUT = 8
SCAN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
        "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}


def cell_functions(liberty):
    """Output functions of the kit's combinational cells, as Python expressions over their pins."""
    functions = {}
    cell = None
    pin = None
    for line in Path(liberty).read_text().splitlines():
        if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)", line):
            cell = match.group(1)
        elif match := re.match(r"\s*pin\s*\(\s*\"?(\w+)", line):
            pin = match.group(1)
        elif match := re.match(r'\s*function\s*:\s*"(.*)"', line):
            text = match.group(1)
            if re.search(r"\bIQN?\b", text):
                continue
            text = re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = text
    return functions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = {}
        self.assigns = []


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("(*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xX" else f"{int(d, 16):04b}" for d in digits)
    else:
        bits = f"{int(digits, 8 if base == 'o' else 10):b}"
    bits = bits.rjust(int(size), bits[0] if bits[0] in "xX" else "0")[-int(size):]
    return [f"1'b{bit.lower()}" for bit in bits]


def parse(path):
    modules = {}
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position]

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                if stream[position + 1] == "{" and re.fullmatch(r"\d+", peek()):
                    count = int(take())
                    take()
                    inner = expression(module)
                    take()
                    bits += inner * count
                else:
                    bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if peek() == "[":
            take()
            high = int(take())
            if take() == ":":
                low = int(take())
                take()
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            return [f"{token}[{high}]"]
        if token in module.width:
            high, low = module.width[token]
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)]
        return [token]

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if take() == "(":
            while (token := take()) != ")":
                if token != ",":
                    module.ports.append(token)
        take()
        while (token := take()) != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                declared = []
                width = None
                while (item := take()) != ";":
                    if item == "[":
                        high = int(take())
                        take()
                        low = int(take())
                        take()
                        width = (high, low)
                    elif item != ",":
                        declared.append(item)
                for name in declared:
                    if width:
                        module.width[name] = width
                    if token != "wire":
                        module.direction[name] = token
            elif token == "assign":
                left = expression(module)
                take()
                right = expression(module)
                take()
                module.assigns.append((left, right))
            else:
                cell_type, name = token, take()
                take()
                pins = {}
                while (item := take()) != ")":
                    if item == ".":
                        pin = take()
                        take()
                        pins[pin] = expression(module) if peek() != ")" else []
                        take()
                take()
                module.cells[name] = (cell_type, pins)
    return modules


def port_bits(module, port):
    if port in module.width:
        high, low = module.width[port]
        step = -1 if high >= low else 1
        return [f"{port}[{i}]" for i in range(high, low + step, step)]
    return [port]


class View:
    """Drivers and readers of every net bit of one module of a hierarchical netlist."""

    def __init__(self, modules, name):
        self.modules = modules
        self.module = modules[name]
        self.alias = {}
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.driver = {}
        self.readers = {}
        for cell, (cell_type, pins) in self.module.cells.items():
            sub = modules.get(cell_type)
            for pin, bits in pins.items():
                if sub:
                    outputs = sub.direction.get(pin) == "output"
                    names = port_bits(sub, pin)
                    bits = list(zip(names, bits))
                else:
                    outputs = pin in OUTPUT_PINS
                    bits = [(pin, bit) for bit in bits]
                for pin_bit, bit in bits:
                    bit = self.resolve(bit)
                    if outputs:
                        self.driver[bit] = (cell, pin_bit)
                    else:
                        self.readers.setdefault(bit, []).append((cell, pin_bit))

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def source(self, bit):
        """What drives a bit: ('const', v), ('port', bit), ('cell', name, pin) or ('sub', name, port bit)."""
        bit = self.resolve(bit)
        if bit.startswith("1'b"):
            return ("const", bit[3:])
        if bit in self.driver:
            cell, pin = self.driver[bit]
            if self.module.cells[cell][0] in self.modules:
                return ("sub", cell, pin)
            return ("cell", cell, pin)
        base = bit.split("[")[0]
        if self.module.direction.get(base) == "input":
            return ("port", bit)
        return ("const", "x")

    def signature(self, bit, memo, flipped=()):
        """The cone of a bit as text, through gates and buffers, down to registers, ports and blocks.
        Inverter pairs cancel, and a register in flipped reads as its own inverse."""
        found = self.source(bit)
        if found[0] == "cell":
            cell_type, pins = self.module.cells[found[1]]
            if SEQUENTIAL.match(cell_type):
                text = f"reg:{register_name(found[1])}.{found[2]}"
                return f"not({text})" if register_name(found[1]) in flipped else text
            if found[1] in memo:
                return memo[found[1]]
            inputs = [f"{pin}={self.signature(bits[0], memo, flipped)}" for pin, bits in sorted(pins.items())
                      if pin not in OUTPUT_PINS and bits]
            kind = DRIVE.sub("", cell_type)
            if BUFFER.match(cell_type):
                text = inputs[0].split("=", 1)[1]
            elif kind == "sg13g2_inv":
                inner = inputs[0].split("=", 1)[1]
                text = inner[4:-1] if inner.startswith("not(") else f"not({inner})"
            else:
                text = f"{kind}.{found[2]}({','.join(inputs)})"
            memo[found[1]] = text
            return text
        if found[0] == "sub":
            return f"sub:{found[1]}.{found[2]}"
        return f"{found[0]}:{found[1]}"


class Cone:
    """Evaluates cones bit-parallel, with Python integers as vectors of input patterns."""

    def __init__(self, view, functions, flipped=(), renamed=None):
        self.view = view
        self.functions = functions
        self.flipped = flipped
        self.renamed = renamed or {}

    def register(self, cell):
        name = register_name(cell)
        return self.renamed.get(name, name)

    def support(self, bit, found=None, seen=None):
        found = set() if found is None else found
        seen = set() if seen is None else seen
        source = self.view.source(bit)
        if source[0] == "cell":
            cell_type, pins = self.view.module.cells[source[1]]
            if SEQUENTIAL.match(cell_type):
                found.add(f"reg:{self.register(source[1])}.{source[2]}")
            elif source[1] not in seen:
                seen.add(source[1])
                for pin, bits in pins.items():
                    if pin not in OUTPUT_PINS and bits:
                        self.support(bits[0], found, seen)
        elif source[0] in ("port", "sub"):
            found.add(":".join(source[:1] + (".".join(source[1:]),)))
        elif source == ("const", "x"):
            # a net that a macro drives, whose pins the netlist does not describe
            found.add(f"net:{self.view.resolve(bit)}")
        return found

    def value(self, bit, inputs, mask, memo):
        source = self.view.source(bit)
        if source[0] == "const":
            if source[1] == "x":
                return inputs[f"net:{self.view.resolve(bit)}"]
            return mask if source[1] == "1" else 0
        if source[0] in ("port", "sub"):
            return inputs[":".join(source[:1] + (".".join(source[1:]),))]
        cell_type, pins = self.view.module.cells[source[1]]
        if SEQUENTIAL.match(cell_type):
            value = inputs[f"reg:{self.register(source[1])}.{source[2]}"]
            return value ^ mask if self.register(source[1]) in self.flipped else value
        key = (source[1], source[2])
        if key not in memo:
            if cell_type not in self.functions or source[2] not in self.functions[cell_type]:
                raise KeyError(f"no function for {cell_type} pin {source[2]}")
            p = {pin: self.value(bits[0], inputs, mask, memo) for pin, bits in pins.items()
                 if pin not in OUTPUT_PINS and bits}
            memo[key] = eval(self.functions[cell_type][source[2]], {}, {"p": p}) & mask
        return memo[key]


def same_function(old, old_bit, new, new_bit, rounds=4):
    """Whether two cones agree: on every input pattern up to 16 inputs, else on 2^18 random ones."""
    names = sorted(old.support(old_bit) | new.support(new_bit))
    if len(names) <= 16:
        width = 1 << len(names)
        mask = (1 << width) - 1
        inputs = {}
        for k, name in enumerate(names):
            pattern = 0
            for index in range(width):
                if index >> k & 1:
                    pattern |= 1 << index
            inputs[name] = pattern
        trials = [inputs]
    else:
        width = 1 << 16
        mask = (1 << width) - 1
        generator = random.Random(len(names))
        trials = [{name: generator.getrandbits(width) for name in names} for _ in range(rounds)]
    for inputs in trials:
        if old.value(old_bit, inputs, mask, {}) != new.value(new_bit, inputs, mask, {}):
            return False
    return True


def register_name(cell):
    return cell.split("$")[0]


def inverted(cell_type, cell):
    """A register with an asynchronous set, mapped onto a flop with only a reset, stores its inverse."""
    suffix = cell.split("$", 1)[1] if "$" in cell else ""
    sets = re.fullmatch(r"_DFFE?_[PN][PN]1[PN]?_", suffix) is not None
    return sets and re.match(r"sg13g2_s?dfrbp", cell_type) is not None


def tcl_name(name):
    """A name as the database holds it, where every bracket is escaped."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


class Database:
    """Pin to net map of the routed database, from its flat netlist (hierarchy joined by '/')."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        self.net_pins = {}
        body = re.search(r"^module \S+\s*\(.*?\);(.*)^endmodule", text, re.S | re.M).group(1)
        for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
            cell_type, name, connections = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s)]+)?\s*\)", connections):
                net = net.lstrip("\\")
                pins[pin] = net
                if net:
                    self.net_pins.setdefault(net, []).append((name, pin))
            self.cells[name] = (cell_type, pins)
        self.registers = {}
        for name in self.cells:
            if SEQUENTIAL.match(self.cells[name][0]):
                self.registers[register_name(name)] = name


def inline_new_blocks(new, frozen, module_name):
    """Cells of a block that the patch adds inside a changed module, as cells of that module named
    INSTANCE.CELL. The database has no module of the new block, and a name of two hierarchy levels
    under a module that it lacks is not found from a parasitics file."""
    module = new[module_name]
    old_cells = frozen[module_name].cells
    for instance, (block_type, pins) in list(module.cells.items()):
        if block_type not in new or instance in old_cells:
            continue
        block = new[block_type]
        if any(cell_type in new for cell_type, _ in block.cells.values()):
            sys.exit(f"{module_name}: new block {instance} holds blocks of its own, which is not handled")
        outer = {}
        for pin, bits in pins.items():
            outer.update(zip(port_bits(block, pin), bits))

        def rename(bit, instance=instance, block=block, outer=outer):
            if bit.startswith("1'b"):
                return bit
            if block.direction.get(bit.split("[")[0]):
                return outer.get(bit, "1'bx")
            return f"{instance}.{bit}"

        del module.cells[instance]
        for cell, (cell_type, cell_pins) in block.cells.items():
            module.cells[f"{instance}.{cell}"] = (cell_type, {pin: [rename(bit) for bit in bits]
                                                              for pin, bits in cell_pins.items()})
        for left, right in block.assigns:
            module.assigns.append(([rename(bit) for bit in left], [rename(bit) for bit in right]))


def main():
    parser = argparse.ArgumentParser(description="netlist edits of a functional ECO")
    parser.add_argument("--patch", required=True, help="the RTL patch; its files name the modules that change")
    parser.add_argument("--frozen-synth", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--database", required=True, help="flat netlist of the routed database")
    parser.add_argument("--liberty", required=True, help="the kit's cell library, for the cells' functions")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="edits to write")
    parser.add_argument("--report", required=True, help="list of the changed registers and outputs")
    args = parser.parse_args()

    changed_files = re.findall(r"^\+\+\+ b/\S*?(\w+)\.sv", Path(args.patch).read_text(), re.M)
    if not changed_files:
        sys.exit(f"no changed RTL files in {args.patch}")
    frozen = parse(args.frozen_synth)
    new = parse(args.synth)
    database = Database(args.database)
    functions = cell_functions(args.liberty)
    top = [name for name, module in new.items() if not name.startswith("\\") and "$" not in name]
    if len(top) != 1:
        sys.exit(f"expected one top module in {args.synth}, found {top}")

    # instance paths of the changed modules, as the database names them
    paths = {top[0]: ""}
    parents = {}
    pending = [(top[0], "")]
    while pending:
        module_name, path = pending.pop()
        for cell, (cell_type, pins) in new[module_name].cells.items():
            if cell_type in new:
                paths[cell_type] = f"{path}/{cell}" if path else cell
                parents[cell_type] = (module_name, cell)
                pending.append((cell_type, paths[cell_type]))
    instances = {}
    for name, path in paths.items():
        match = re.fullmatch(r"(\w+)\$.+", name)
        if match and match.group(1) in changed_files:
            instances[name] = path
    # the top itself, whose changes are the connections between its blocks
    if top[0] in changed_files:
        instances[top[0]] = ""
    if not instances:
        sys.exit(f"no instance of {changed_files} in {args.synth}")

    lines = []
    report = []
    candidates = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}{counter[0]}"

    for module_name, path in sorted(instances.items()):
        if module_name not in frozen:
            sys.exit(f"{module_name} is not in the frozen synthesis")
        inline_new_blocks(new, frozen, module_name)
        old_view = View(frozen, module_name)
        new_view = View(new, module_name)
        new_module = new[module_name]
        ties = {}

        def at(name, path=path):
            return f"{path}/{name}" if path else name

        # endpoints: register inputs and the module's outputs
        def endpoints(view):
            found = {}
            for cell, (cell_type, pins) in view.module.cells.items():
                if SEQUENTIAL.match(cell_type):
                    for pin, bits in pins.items():
                        if pin not in OUTPUT_PINS and bits:
                            found[(register_name(cell), pin)] = bits[0]
            for port, direction in view.module.direction.items():
                if direction == "output":
                    for bit in port_bits(view.module, port):
                        found[("port", bit)] = bit
            for cell, (cell_type, pins) in view.module.cells.items():
                sub = view.modules.get(cell_type)
                if sub:
                    for pin, bits in pins.items():
                        if sub.direction.get(pin) == "input":
                            for name, bit in zip(port_bits(sub, pin), bits):
                                found[("sub", f"{cell}:{name}")] = bit
            return found

        old_ends = endpoints(old_view)
        old_types = {register_name(c): (t, c) for c, (t, p) in old_view.module.cells.items() if SEQUENTIAL.match(t)}
        new_types = {register_name(c): (t, c) for c, (t, p) in new_view.module.cells.items() if SEQUENTIAL.match(t)}
        added = sorted(set(new_types) - set(old_types))
        removed = sorted(set(old_types) - set(new_types))

        def origin(view, bit):
            source = view.source(bit)
            while source[0] == "cell" and BUFFER.match(view.module.cells[source[1]][0]):
                source = view.source(view.module.cells[source[1]][1]["A"][0])
            return source

        def register_behind(view, bit):
            source = origin(view, bit)
            if source[0] == "cell" and SEQUENTIAL.match(view.module.cells[source[1]][0]):
                return register_name(source[1]), source[2]
            return None

        # outputs of the block that a removed register drove
        removed_outputs = {}
        for port, direction in old_view.module.direction.items():
            if direction != "output":
                continue
            for bit in port_bits(old_view.module, port):
                found = register_behind(old_view, bit)
                if found and found[0] in removed:
                    removed_outputs.setdefault(found, []).append(bit)

        # synthesis of the patch can name a merged register after another of its copies: a removed register
        # whose outputs all come from one new register is that register, and keeps its place and clock
        renamed = {}
        renames = []
        for (register, pin), bits in sorted(removed_outputs.items()):
            found = {register_behind(new_view, bit) for bit in bits}
            if pin == "Q" and len(found) == 1 and None not in found:
                new_name, new_pin = found.pop()
                if new_name in added and new_pin == "Q" and new_name not in renamed:
                    renamed[new_name] = register
        for new_name, register in renamed.items():
            new_cell = new_types[new_name][1]
            new_types[register] = new_types.pop(new_name)
            cell = database.registers.get(at(register))
            if not cell:
                sys.exit(f"register {at(register)} is not in the database")
            renames.append(f"eco::rename {tcl_name(cell)} {tcl_name(at(new_cell))}")
            report.append(f"register {at(register)} takes its name in the patch's synthesis, {at(new_name)}")
        added = [register for register in added if register not in renamed]
        removed = [register for register in removed if register not in renamed.values()]
        removed_outputs = {key: bits for key, bits in removed_outputs.items() if key[0] in removed}
        new_ends = {}
        for key, bit in endpoints(new_view).items():
            if key[0] not in ("port", "sub"):
                key = (renamed.get(key[0], key[0]), key[1])
            new_ends[key] = bit

        flipped = set()
        for register, (cell_type, cell) in new_types.items():
            if register in old_types:
                old_type, old_cell = old_types[register]
                if inverted(old_type, old_cell) != inverted(cell_type, cell):
                    flipped.add(register)

        # a cone that computes the same function from the same registers and ports keeps its gates
        old_cone = Cone(old_view, functions, flipped)
        new_cone = Cone(new_view, functions, renamed=renamed)
        changed = []
        for key, bit in sorted(new_ends.items()):
            old_bit = old_ends.get(key)
            if old_bit is None or not same_function(old_cone, old_bit, new_cone, bit):
                changed.append((key, bit))

        # the net at a pin of the frozen netlist that reads a bit, so that clocks and resets join
        # their buffered branch
        def reader_net(bit, view=old_view, base=path):
            nets = []
            readers = []
            pending = list(view.readers.get(view.resolve(bit), []))
            while pending:
                cell, pin = pending.pop()
                block_type, block_pins = view.module.cells[cell]
                # synthesis buffers, which the flow removes
                if BUFFER.match(block_type):
                    pending.extend(view.readers.get(view.resolve(block_pins["X"][0]), []))
                    continue
                if CLOCK_GATE.match(block_type):
                    continue
                if block_type not in frozen:
                    readers.append((cell, pin))
                    continue
                # inside a block; a clock gate's input is a branch of the tree, not a leaf, so a
                # clock that only a gate reads is found from the parent's leaves instead
                block_view = View(frozen, block_type)
                for inner, inner_pin in block_view.readers.get(pin, []):
                    inner_type = block_view.module.cells[inner][0]
                    if inner_type not in frozen and not CLOCK_GATE.match(inner_type):
                        readers.append((f"{cell}/{inner}", inner_pin))
            for cell, pin in readers:
                name = f"{base}/{cell}" if base else cell
                net = database.cells.get(name, (None, {}))[1].get(pin)
                if net and net not in nets:
                    nets.append(net)
            if not nets:
                return None
            if len(nets) == 1:
                return nets[0]
            key = tuple(sorted(nets))
            if key not in candidates:
                candidates[key] = f"@{len(candidates) + 1}"
                lines.append(f"eco::candidates {candidates[key]} {{{' '.join(tcl_name(n) for n in key)}}}")
            return candidates[key]

        # an input that the patch adds: the register in the parent or in a sibling block that drives it
        def outer_net(bit):
            if module_name not in parents:
                return None
            parent, instance = parents[module_name]
            port = bit.split("[")[0]
            outer_bits = new[parent].cells[instance][1].get(port)
            if not outer_bits:
                return None
            outer_bit = outer_bits[port_bits(new_module, port).index(bit)]
            if parent in frozen:
                net = reader_net(outer_bit, View(frozen, parent), paths[parent])
                if net:
                    return net
            parent_view = View(new, parent)
            found = parent_view.source(outer_bit)
            parent_path = paths[parent]
            block_type = parent
            if found[0] == "sub":
                block_type = new[parent].cells[found[1]][0]
                parent_path = f"{parent_path}/{found[1]}" if parent_path else found[1]
                found = View(new, block_type).source(found[2])
            if found[0] != "cell" or not SEQUENTIAL.match(new[block_type].cells[found[1]][0]):
                return None
            register = register_name(found[1])
            name = f"{parent_path}/{register}" if parent_path else register
            cell = database.registers.get(name)
            if cell:
                return database.cells[cell][1].get(found[2])
            # a register that the patch adds there, named as that block's edits name it
            old_block = frozen.get(block_type)
            if old_block and register not in {register_name(c) for c, (t, p) in old_block.cells.items()
                                              if SEQUENTIAL.match(t)}:
                prefixed = f"{args.prefix}{register}.{found[2]}"
                return f"{parent_path}/{prefixed}" if parent_path else prefixed
            return None

        # a bit at the edge of a cone, as a net of the database
        def database_net(source):
            kind = source[0]
            if kind == "cell":
                register = register_name(source[1])
                register = renamed.get(register, register)
                if register in added or register in flipped:
                    return at(f"{args.prefix}{register}.{source[2]}")
                cell = database.registers.get(at(register))
                if not cell:
                    sys.exit(f"register {at(register)} is not in the database")
                return database.cells[cell][1][source[2]]
            if kind == "sub":
                # the net that a cell of the frozen netlist reads from the same block output
                old_cell = old_view.module.cells.get(source[1])
                if old_cell and frozen[old_cell[0]].direction.get(source[2].split("[")[0]):
                    sub = frozen[old_cell[0]]
                    port = source[2].split("[")[0]
                    index = port_bits(sub, port).index(source[2])
                    net = reader_net(old_view.resolve(old_cell[1][port][index]))
                    if net:
                        return net
                sub_type = new_module.cells[source[1]][0]
                sub_view = View(new, sub_type)
                inner = sub_view.source(source[2])
                if inner[0] != "cell":
                    sys.exit(f"{at(source[1])}.{source[2]} is not driven by a register")
                register = register_name(inner[1])
                cell = database.registers.get(f"{at(source[1])}/{register}")
                if cell:
                    return database.cells[cell][1][inner[2]]
                # a register that the patch adds in that block drives a net named as the block's edits name it
                old_sub = frozen.get(sub_type)
                if old_sub and register not in {register_name(c) for c, (t, p) in old_sub.cells.items()
                                                if SEQUENTIAL.match(t)}:
                    return f"{at(source[1])}/{args.prefix}{register}.{inner[2]}"
                sys.exit(f"register {at(source[1])}/{register} is not in the database")
            if kind == "port":
                net = reader_net(source[1])
                if net:
                    return net
                net = outer_net(source[1])
                if net:
                    return net
                sys.exit(f"{path}: no cell of the database reads port bit {source[1]}")
            sys.exit(f"{path}: unexpected source {source}")

        copied = {}

        def copy(bit):
            """The database net that carries a bit of the new module, copying gates as needed."""
            source = new_view.source(bit)
            if source[0] == "cell" and new_module.cells[source[1]][0] in ("sg13g2_tiehi", "sg13g2_tielo"):
                source = ("const", "1" if source[2] == "L_HI" else "0")
            if source[0] == "const":
                if source[1] not in TIE:
                    sys.exit(f"{path}: undriven bit {bit} in a changed cone")
                # a tie cell drives at most eight pins, Liberty's fanout limit, so that each one is
                # placed beside its loads
                net, uses = ties.get(source[1], (None, TIE_FANOUT))
                if uses >= TIE_FANOUT:
                    master, pin = TIE[source[1]]
                    tie = at(fresh('tie'))
                    net, uses = f"{tie}_net", 0
                    lines.append(f"eco::cell {tcl_name(tie)} {master} {{{pin} {tcl_name(net)}}}")
                ties[source[1]] = (net, uses + 1)
                return net
            if source[0] == "cell":
                cell_type, pins = new_module.cells[source[1]]
                if not SEQUENTIAL.match(cell_type):
                    if BUFFER.match(cell_type):
                        return copy(pins["A"][0])
                    if source[1] in copied:
                        return copied[source[1]]
                    name = at(f"{args.prefix}{source[1].strip('_')}")
                    net = f"{name}_{source[2]}"
                    copied[source[1]] = net
                    connections = [f"{source[2]} {tcl_name(net)}"]
                    for pin, bits in sorted(pins.items()):
                        if pin not in OUTPUT_PINS and bits:
                            connections.append(f"{pin} {tcl_name(copy(bits[0]))}")
                    lines.append(f"eco::cell {tcl_name(name)} {cell_type} {{{' '.join(connections)}}}")
                    return net
            return database_net(source)

        for register in removed:
            cell = database.registers.get(at(register))
            if not cell:
                sys.exit(f"register {at(register)} is not in the database")
            lines.append(f"eco::drop {tcl_name(cell)}")
            report.append(f"removed register {at(register)}: {cell}")
            for (owner, pin), bits in removed_outputs.items():
                if owner != register:
                    continue
                old_net = database.cells[cell][1].get(pin)
                if not old_net:
                    sys.exit(f"{cell} has no net on {pin}")
                sources = {str(register_behind(new_view, bit) or origin(new_view, bit)) for bit in bits}
                if len(sources) != 1:
                    sys.exit(f"{at(register)}.{pin} drove outputs {bits} that now differ")
                source = origin(new_view, bits[0])
                tie = source[0] == "cell" and new_view.module.cells[source[1]][0].startswith("sg13g2_tie")
                if tie:
                    master = new_view.module.cells[source[1]][0]
                    lines.append(f"eco::cell {tcl_name(at(fresh('tie')))} {master} {{{source[2]} {tcl_name(old_net)}}}")
                elif source[0] == "const":
                    if source[1] not in TIE:
                        sys.exit(f"{path}: output {bits[0]} is undriven")
                    master, tie_pin = TIE[source[1]]
                    lines.append(f"eco::cell {tcl_name(at(fresh('tie')))} {master} {{{tie_pin} {tcl_name(old_net)}}}")
                else:
                    net = copy(bits[0])
                    lines.append(f"eco::cell {tcl_name(at(fresh('buf')))} sg13g2_buf_1 "
                                 f"{{A {tcl_name(net)} X {tcl_name(old_net)}}}")
                report.append(f"{at(register)}.{pin}: outputs {bits} keep their net, now driven by their new cone")

        # new registers first, so that cones can read them
        for register in added:
            cell_type, cell = new_types[register]
            name = at(cell)
            outputs = [pin for pin in new_module.cells[cell][1] if pin in OUTPUT_PINS]
            connections = [f"{pin} {tcl_name(at(f'{args.prefix}{register}.{pin}'))}" for pin in outputs]
            if cell_type not in SCAN:
                sys.exit(f"no scan flop for {cell_type} of {path}/{register}")
            lines.append(f"eco::cell {tcl_name(name)} {SCAN[cell_type]} {{{' '.join(connections)}}}")
            lines.append(f"eco::scan {tcl_name(name)}")
            report.append(f"added register {path}/{register} ({SCAN[cell_type]})")

        # a register that now stores the other polarity drives a new net, and an inverter gives its
        # old net the old polarity; scan inputs on the old net move to the new one, so that the chain
        # shifts without an inversion
        for register in sorted(flipped):
            cell = database.registers.get(at(register))
            if not cell:
                sys.exit(f"register {at(register)} is not in the database")
            net = at(f"{args.prefix}{register}.Q")
            inverter = at(fresh('inv'))
            lines.append(f"eco::flip {tcl_name(cell)} {tcl_name(net)} {tcl_name(inverter)}")
            report.append(f"register {path}/{register} stores the other polarity: {cell}")

        for (owner, pin), bit in changed:
            if owner == "port":
                if any(pin in bits for bits in removed_outputs.values()):
                    continue
                # an output that the patch adds: its parent, which the patch also changes, reads it
                if not old_view.module.direction.get(pin.split("[")[0]):
                    report.append(f"{at(pin)}: new output, read by the block's parent")
                    continue
                # an output whose gate only the block's parent reads: the gate leaves the net, and the new
                # cone drives it through a buffer
                source = origin(old_view, pin)
                if source[0] != "cell" or SEQUENTIAL.match(old_view.module.cells[source[1]][0]):
                    sys.exit(f"{path}: the cone of output {pin} changed, which is not handled")
                driver = at(source[1])
                if driver not in database.cells:
                    sys.exit(f"{driver} is not in the database")
                old_net = database.cells[driver][1].get(source[2])
                inside = [(c, p) for c, p in database.net_pins.get(old_net, [])
                          if c.startswith(at("")) and c != driver and p not in OUTPUT_PINS]
                if inside:
                    sys.exit(f"{path}: output {pin} changed, and its net {old_net} is also read inside the block")
                net = copy(bit)
                lines.append(f"eco::detach {tcl_name(driver)} {source[2]}")
                lines.append(f"eco::cell {tcl_name(at(fresh('buf')))} sg13g2_buf_1 "
                             f"{{A {tcl_name(net)} X {tcl_name(old_net)}}}")
                report.append(f"{at(pin)}: output keeps its net {old_net}, now driven by its new cone")
                continue
            if owner == "sub":
                # a block input that now carries another signal: every pin inside the block that reads it
                # moves to the new net
                cell, port = pin.split(":")
                if cell not in old_view.module.cells:
                    sys.exit(f"{at(cell)} is not in the frozen synthesis")
                sub_view = View(frozen, old_view.module.cells[cell][0])
                if not sub_view.module.direction.get(port.split("[")[0]):
                    # an input that the patch adds to the block: the block's own edits read it
                    report.append(f"{at(cell)}.{port}: new input, read by the block's edits")
                    continue
                readers = [(c, p) for c, p in sub_view.readers.get(port, [])
                           if sub_view.module.cells[c][0] not in frozen]
                if not readers:
                    sys.exit(f"{at(cell)}: no reader of {port} inside the block")
                net = copy(bit)
                for inner, inner_pin in readers:
                    name = f"{at(cell)}/{inner}"
                    if name not in database.cells:
                        sys.exit(f"{name} is not in the database")
                    lines.append(f"eco::connect {tcl_name(name)} {inner_pin} {tcl_name(net)}")
                report.append(f"{at(cell)}.{port}: new source, {len(readers)} pins moved")
                continue
            net = copy(bit)
            if owner in added:
                cell = at(new_types[owner][1])
            else:
                cell = database.registers.get(at(owner))
                if not cell:
                    sys.exit(f"register {at(owner)} is not in the database")
            lines.append(f"eco::connect {tcl_name(cell)} {pin} {tcl_name(net)}")
            report.append(f"{at(owner)}.{pin}: new cone")

        # renamed last, since the edits above find the registers by their old names
        lines.extend(renames)

    counts = {"cells": sum(line.startswith("eco::cell") for line in lines),
              "connections": sum(line.startswith("eco::connect") for line in lines)}
    Path(args.tcl).write_text("# written by scripts/eco_cones.py\n" + "\n".join(lines) + "\n")
    Path(args.report).write_text("\n".join(report) + f"\n{counts['cells']} new cells, "
                                 f"{counts['connections']} register pins reconnected\n")
    print(f"{counts['cells']} new cells, {counts['connections']} register pins reconnected, "
          f"{len(instances)} module instances")


if __name__ == "__main__":
    main()
