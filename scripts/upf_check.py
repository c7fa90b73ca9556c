#!/usr/bin/env python3
"""Power intent of scrubwren and its channel partition against the final netlists with supplies.

usage: upf_check.py [--upf DIR] [--channel DIR] [--scrubwren DIR] [--netlist LEVEL=FILE] [--work DIR]
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_read import CheckError, Netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
NAME = "UPF_CHECK"
TOP = "scrubwren"
PARTITION = "channel"
LEVELS = [PARTITION, TOP]
SESSION_TIMEOUT_S = 1800


# UPF text
def upf_words(text, line_number):
    """Words of one command as Tcl splits them; bus indices may stand unbraced, other substitutions may not."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 0
            start = position
            while position < len(text):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth:
                raise CheckError(f"line {line_number}: unbalanced braces")
            words.append(("list", text[start + 1:position]))
            position += 1
            continue
        if text[position] == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise CheckError(f"line {line_number}: unbalanced quotes")
            words.append(("word", text[position + 1:end]))
            position = end + 1
            continue
        start = position
        while position < len(text) and not text[position].isspace():
            position += 1
        word = text[start:position]
        if "$" in word or re.search(r"\[(?!\d+\])", word):
            raise CheckError(f"line {line_number}: substitution in {word!r} is not read by this check")
        words.append(("word", word))
    return words


def split_list(text):
    return [value for _, value in upf_words(text, 0)]


def upf_commands(path):
    """(line, command, words) of a UPF file; continued lines join their first line."""
    commands = []
    pending = ""
    first = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not pending:
            first = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = pending + line
        pending = ""
        if text.count("{") != text.count("}"):
            pending = text + "\n"
            continue
        words = upf_words(text, first)
        commands.append((first, words[0][1], words[1:]))
    if pending:
        raise CheckError(f"{path} ends inside a command that starts on line {first}")
    return commands


# option grammar: option name to kind, where "value" takes a word, "list" a list, "flag" nothing and
# "repeat" a list that may come more than once
GRAMMAR = {
    "upf_version": ({}, 1),
    "create_power_domain": ({"-elements": "list", "-include_scope": "flag"}, 1),
    "create_supply_port": ({"-direction": "value", "-domain": "value"}, 1),
    "create_supply_net": ({"-domain": "value", "-reuse": "flag"}, 1),
    "connect_supply_net": ({"-ports": "list", "-pins": "list"}, 1),
    "set_domain_supply_net": ({"-primary_power_net": "value", "-primary_ground_net": "value"}, 1),
    "add_port_state": ({"-state": "repeat"}, 1),
    "create_pst": ({"-supplies": "list"}, 1),
    "add_pst_state": ({"-pst": "value", "-state": "list"}, 1),
    "set_isolation": ({"-domain": "value", "-elements": "list", "-applies_to": "value", "-clamp_value": "value",
                       "-isolation_power_net": "value", "-isolation_ground_net": "value",
                       "-isolation_signal": "value", "-isolation_sense": "value", "-location": "value"}, 1),
    "set_isolation_control": ({"-domain": "value", "-isolation_signal": "value", "-isolation_sense": "value",
                               "-location": "value"}, 1),
    "use_interface_cell": ({"-strategy": "list", "-domain": "value", "-lib_cells": "list"}, 1),
    "map_isolation_cell": ({"-domain": "value", "-lib_cells": "list"}, 1),
}


def parse_options(line, command, words):
    if command not in GRAMMAR:
        raise CheckError(f"line {line}: {command} is not read by this check")
    grammar, positional_count = GRAMMAR[command]
    positional = []
    options = {}
    index = 0
    while index < len(words):
        kind, word = words[index]
        if kind == "word" and word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
            if word not in grammar:
                raise CheckError(f"line {line}: {command} {word} is not read by this check")
            how = grammar[word]
            if how == "flag":
                options[word] = True
                index += 1
                continue
            if index + 1 >= len(words):
                raise CheckError(f"line {line}: {command} {word} has no value")
            value = words[index + 1][1]
            if how == "value":
                if word in options:
                    raise CheckError(f"line {line}: {command} {word} given twice")
                options[word] = value
            elif how == "list":
                if word in options:
                    raise CheckError(f"line {line}: {command} {word} given twice")
                options[word] = split_list(value)
            else:
                options.setdefault(word, []).append(split_list(value))
            index += 2
            continue
        positional.append(word)
        index += 1
    if len(positional) != positional_count:
        raise CheckError(f"line {line}: {command} takes {positional_count} name, found {positional}")
    return positional[0], options


# Liberty functions
def liberty_cells(path):
    """Cell name to {pin: (direction, function)} of a Liberty file."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', stripped)
            if match and cell is None:
                cell = match.group(1)
                cells[cell] = {}
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', stripped)
            if match and cell is not None and pin is None:
                pin = match.group(1)
                cells[cell][pin] = [None, None]
                pin_depth = depth
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', stripped)
                if match:
                    cells[cell][pin][0] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"\s*;', stripped)
                if match:
                    cells[cell][pin][1] = match.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return {name: {pin: tuple(values) for pin, values in pins.items()} for name, pins in cells.items()}


def evaluate(function, values):
    """Value of a Liberty function for input values, by precedence ! ' then * & space then ^ then + |."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            if tokens[position] != ")":
                raise CheckError(f"cannot read the function {function!r}")
            position += 1
        elif token in ("0", "1"):
            value = token == "1"
        elif token in values:
            value = bool(values[token])
        else:
            raise CheckError(f"the function {function!r} names {token}, which has no value")
        while position < len(tokens) and tokens[position] == "'":
            value = not value
            position += 1
        return value

    def product():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] not in ("+", "|", "^", ")"):
            if tokens[position] in ("*", "&"):
                position += 1
            value = primary() and value
        return value

    def exclusive():
        nonlocal position
        value = product()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value = value != product()
        return value

    def either():
        nonlocal position
        value = exclusive()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value = exclusive() or value
        return value

    result = either()
    if position != len(tokens):
        raise CheckError(f"cannot read the function {function!r}")
    return result


# netlist
def plain(name):
    return name[1:] if name.startswith("\\") else name


class Design:
    """A level's flat netlist with supplies: ports, instances and the pins on every net."""

    def __init__(self, path, top, modules, cells):
        netlist = Netlist([path])
        if top not in netlist.modules:
            raise CheckError(f"{path} has no module {top}")
        module = netlist.modules[top]
        self.path = path
        self.ports = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.ports[plain(bit)] = module.directions.get(port)
        self.instances = {}
        self.pins = {}
        # assigns join their two sides into one net
        self.alias = {}
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(plain(left_bit), plain(right_bit))
        for cell, instance, connections in module.instances:
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    names = [pin]
                elif cell in modules:
                    names = [plain(bit) for bit in modules[cell].bits(pin)]
                    if len(names) != len(bits):
                        raise CheckError(f"{instance} pin {pin} has {len(bits)} bits, {cell} has {len(names)}")
                else:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for name, bit in zip(names, bits):
                    if not bit.startswith("1'b"):
                        pins[name] = self.net(plain(bit))
            self.instances[instance] = (cell, pins)
            for pin, net in pins.items():
                self.pins.setdefault(net, []).append((instance, pin))
        self.modules = modules
        self.cells = cells

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            self.alias[right] = left

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def has_net(self, name):
        return self.net(name) in self.pins or name in self.ports

    def direction(self, instance, pin):
        cell, _ = self.instances[instance]
        if cell in self.cells and pin in self.cells[cell]:
            return self.cells[cell][pin][0]
        if cell in self.modules:
            module = self.modules[cell]
            for port in module.ports:
                if pin in [plain(bit) for bit in module.bits(port)]:
                    return module.directions.get(port)
        return None

    def under(self, prefix):
        return [name for name in self.instances if name.startswith(prefix + "/")]


class Level:
    """One level's UPF, read command by command and judged against its netlist."""

    def __init__(self, upf, design):
        self.upf = upf
        self.design = design
        self.failures = []
        self.notes = []
        self.domains = {}
        self.supply_ports = {}
        self.supply_nets = {}
        self.port_states = {}
        self.psts = {}
        self.pst_states = {}
        self.strategies = {}
        self.handled = {}

    def fail(self, line, text):
        self.failures.append(f"{self.upf.name} line {line}: {text}")

    def instance_pin(self, name):
        """Instance and pin of a name that is neither port nor net, when it is an instance pin."""
        if "/" not in name:
            return None
        instance, pin = name.rsplit("/", 1)
        if instance in self.design.instances and pin in self.design.instances[instance][1]:
            return instance, pin
        return None

    def missing_object(self, name):
        text = f"{name} is no port, net or instance pin of {self.design.path.name}"
        if "/" in name:
            hierarchy = name.rsplit("/", 1)[0]
            count = len(self.design.under(hierarchy))
            if hierarchy not in self.design.instances and count:
                text += f" ({hierarchy} is a hierarchy that the flat netlist dissolved into {count} instances)"
        return text

    # commands
    def upf_version(self, line, version, options):
        if version not in ("2.0", "2.1", "3.0", "3.1"):
            self.fail(line, f"UPF version {version} is not read by this check")

    def create_power_domain(self, line, domain, options):
        if domain in self.domains:
            self.fail(line, f"domain {domain} created twice")
        elements = options.get("-elements", [])
        scope = options.get("-include_scope", False)
        if scope and any(other["scope"] for other in self.domains.values()):
            self.fail(line, f"{domain} includes the scope, which another domain already does")
        for element in elements:
            if element not in self.design.instances:
                self.fail(line, f"element {element} of {domain} is no instance of {self.design.path.name}")
            for other, facts in self.domains.items():
                if element in facts["elements"]:
                    self.fail(line, f"element {element} is in {other} already")
        self.domains[domain] = {"elements": elements, "scope": scope, "power": None, "ground": None, "line": line}

    def create_supply_port(self, line, port, options):
        direction = options.get("-direction", "in")
        if direction not in ("in", "out", "inout"):
            self.fail(line, f"direction {direction} of {port} is not read by this check")
        if "-domain" in options and options["-domain"] not in self.domains:
            self.fail(line, f"domain {options['-domain']} of {port} is not created")
        if port not in self.design.ports:
            self.fail(line, f"supply port {port} is no port of {self.design.path.name}")
        elif direction == "in" and self.design.ports[port] not in ("input", "inout"):
            self.fail(line, f"supply port {port} is an {self.design.ports[port]} of the netlist")
        self.supply_ports[port] = direction

    def create_supply_net(self, line, net, options):
        domain = options.get("-domain")
        if domain is not None and domain not in self.domains:
            self.fail(line, f"domain {domain} of {net} is not created")
        if options.get("-reuse"):
            if net not in self.supply_nets:
                self.fail(line, f"{net} is reused before it is created")
        elif net in self.supply_nets:
            self.fail(line, f"supply net {net} created twice without -reuse")
        if not self.design.has_net(net):
            self.fail(line, f"supply net {net} is no net of {self.design.path.name}")
        self.supply_nets.setdefault(net, set()).add(domain)

    def connect_supply_net(self, line, net, options):
        if net not in self.supply_nets:
            self.fail(line, f"{net} is not a created supply net")
        for name in options.get("-ports", []) + options.get("-pins", []):
            if name in self.design.ports:
                if self.design.net(name) != self.design.net(net):
                    self.fail(line, f"port {name} is on net {self.design.net(name)}, not {net}")
                continue
            found = self.instance_pin(name)
            if found is None:
                self.fail(line, self.missing_object(name))
                continue
            instance, pin = found
            connected = self.design.instances[instance][1][pin]
            if connected != self.design.net(net):
                self.fail(line, f"{name} is on net {connected}, not {net}")

    def set_domain_supply_net(self, line, domain, options):
        if domain not in self.domains:
            self.fail(line, f"domain {domain} is not created")
            return
        for option, role in (("-primary_power_net", "power"), ("-primary_ground_net", "ground")):
            net = options.get(option)
            if net is None:
                self.fail(line, f"{domain} has no {option}")
            elif net not in self.supply_nets:
                self.fail(line, f"{option} {net} is not a created supply net")
            elif domain not in self.supply_nets[net] and None not in self.supply_nets[net]:
                self.fail(line, f"{option} {net} is not created in {domain}")
            self.domains[domain][role] = net

    def add_port_state(self, line, port, options):
        if port not in self.supply_ports:
            self.fail(line, f"{port} is not a created supply port")
        states = self.port_states.setdefault(port, {})
        for state in options.get("-state", []):
            if len(state) != 2:
                self.fail(line, f"state {state} of {port} is not a name and a value")
                continue
            name, value = state
            if name in states:
                self.fail(line, f"state {name} of {port} defined twice")
            if value != "off" and not re.fullmatch(r"-?\d+(\.\d+)?", value):
                self.fail(line, f"state {name} of {port} has the value {value}, neither a voltage nor off")
            states[name] = value

    def create_pst(self, line, pst, options):
        supplies = options.get("-supplies", [])
        if not supplies:
            self.fail(line, f"{pst} names no supplies")
        for supply in supplies:
            if supply not in self.supply_ports and supply not in self.supply_nets:
                self.fail(line, f"supply {supply} of {pst} is not created")
        self.psts[pst] = supplies

    def add_pst_state(self, line, state, options):
        pst = options.get("-pst")
        if pst not in self.psts:
            self.fail(line, f"table {pst} of {state} is not created")
            return
        values = options.get("-state", [])
        supplies = self.psts[pst]
        if len(values) != len(supplies):
            self.fail(line, f"{state} gives {len(values)} states for the {len(supplies)} supplies of {pst}")
        for supply, value in zip(supplies, values):
            if value not in self.port_states.get(supply, {}):
                self.fail(line, f"{state}: {supply} has no state {value}")
        if state in self.pst_states:
            self.fail(line, f"state {state} defined twice")
        self.pst_states[state] = (pst, values)

    def set_isolation(self, line, strategy, options):
        domain = options.get("-domain")
        if domain not in self.domains:
            self.fail(line, f"domain {domain} of {strategy} is not created")
            return
        if strategy in self.strategies:
            self.fail(line, f"strategy {strategy} defined twice")
        facts = {"line": line, "domain": domain, "cells": None,
                 "elements": options.get("-elements", self.domains[domain]["elements"]),
                 "applies_to": options.get("-applies_to", "both"), "clamp": options.get("-clamp_value", "0"),
                 "power": options.get("-isolation_power_net"), "ground": options.get("-isolation_ground_net"),
                 "signal": options.get("-isolation_signal"), "sense": options.get("-isolation_sense", "high"),
                 "location": options.get("-location", "self")}
        for element in facts["elements"]:
            if element not in self.domains[domain]["elements"]:
                self.fail(line, f"element {element} of {strategy} is not in {domain}")
        for role in ("power", "ground"):
            if facts[role] is None:
                self.fail(line, f"{strategy} has no isolation {role} net")
            elif facts[role] not in self.supply_nets:
                self.fail(line, f"isolation {role} net {facts[role]} is not a created supply net")
        self.strategies[strategy] = facts

    def set_isolation_control(self, line, strategy, options):
        if strategy not in self.strategies:
            self.fail(line, f"strategy {strategy} is not defined")
            return
        facts = self.strategies[strategy]
        if options.get("-domain") != facts["domain"]:
            self.fail(line, f"{strategy} is a strategy of {facts['domain']}, not {options.get('-domain')}")
        for option, key in (("-isolation_signal", "signal"), ("-isolation_sense", "sense"), ("-location", "location")):
            if option in options:
                facts[key] = options[option]

    def map_cells(self, line, strategies, domain, cells):
        for strategy in strategies:
            if strategy not in self.strategies:
                self.fail(line, f"strategy {strategy} is not defined")
                continue
            if self.strategies[strategy]["domain"] != domain:
                self.fail(line, f"{strategy} is a strategy of {self.strategies[strategy]['domain']}, not {domain}")
            self.strategies[strategy]["cells"] = (self.strategies[strategy]["cells"] or []) + cells
        for cell in cells:
            if cell not in self.design.cells:
                self.fail(line, f"library cell {cell} is not in the Liberty")

    def use_interface_cell(self, line, name, options):
        self.map_cells(line, options.get("-strategy", []), options.get("-domain"), options.get("-lib_cells", []))

    def map_isolation_cell(self, line, strategy, options):
        self.map_cells(line, [strategy], options.get("-domain"), options.get("-lib_cells", []))

    # whole-file judgements
    def domain_of(self):
        """Instance to domain: elements go to their domain, every other instance to the scope's."""
        scope = [name for name, facts in self.domains.items() if facts["scope"]]
        owner = {}
        for name, facts in self.domains.items():
            for element in facts["elements"]:
                if element in self.design.instances:
                    owner[element] = name
        for instance in self.design.instances:
            if instance not in owner:
                owner[instance] = scope[0] if scope else None
        return owner

    def check_supplies(self):
        supply_nets = {self.design.net(net) for net in self.supply_nets}
        owner = self.domain_of()
        wrong = {}
        for instance, domain in owner.items():
            if domain is None:
                wrong.setdefault(("no domain", None), []).append(instance)
                continue
            facts = self.domains[domain]
            _, pins = self.design.instances[instance]
            used = {net for net in pins.values() if net in supply_nets}
            expected = {facts["power"], facts["ground"]}
            if used != expected:
                wrong.setdefault((domain, tuple(sorted(used))), []).append(instance)
        for (domain, used), instances in sorted(wrong.items(), key=lambda item: str(item[0])):
            if domain == "no domain":
                text = f"{len(instances)} instances are in no domain, such as {instances[:3]}"
            else:
                facts = self.domains[domain]
                text = (f"{len(instances)} instances of {domain} are on {list(used) or 'no supply'}, not "
                        f"{facts['power']} and {facts['ground']}, such as {instances[:3]}")
            self.failures.append(f"{self.upf.name}: {text}")
        counts = {}
        for instance, domain in owner.items():
            counts[domain] = counts.get(domain, 0) + 1
        for domain, facts in self.domains.items():
            self.notes.append(f"{domain}: {counts.get(domain, 0)} instances on {facts['power']} and {facts['ground']}")

    def buffer_tree(self, root):
        """Nets reached from root through buffers, and the buffers."""
        nets = {root}
        buffers = []
        frontier = [root]
        while frontier:
            net = frontier.pop()
            for instance, pin in self.design.pins.get(net, []):
                cell, pins = self.design.instances[instance]
                functions = self.design.cells.get(cell, {})
                inputs = [name for name, (direction, _) in functions.items() if direction == "input"]
                outputs = [name for name, (direction, function) in functions.items() if direction == "output"]
                if inputs == [pin] and len(outputs) == 1 and functions[outputs[0]][1] in (pin, f"({pin})"):
                    target = pins.get(outputs[0])
                    if target is not None and target not in nets:
                        nets.add(target)
                        buffers.append(instance)
                        frontier.append(target)
        return nets, buffers

    def root_of(self, net):
        """The net that drives net through buffers."""
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = [(instance, pin) for instance, pin in self.design.pins.get(net, [])
                       if self.design.direction(instance, pin) == "output"]
            if len(drivers) != 1:
                return net
            instance, pin = drivers[0]
            cell, pins = self.design.instances[instance]
            functions = self.design.cells.get(cell, {})
            inputs = [name for name, (direction, _) in functions.items() if direction == "input"]
            if len(inputs) != 1 or functions[pin][1] not in (inputs[0], f"({inputs[0]})"):
                return net
            net = pins[inputs[0]]
        return net

    def check_isolation(self, strategy, facts):
        line = facts["line"]
        if facts["applies_to"] != "outputs":
            self.fail(line, f"{strategy} applies to {facts['applies_to']}, and only outputs are read by this check")
            return
        if facts["location"] != "parent":
            self.fail(line, f"{strategy} is located at {facts['location']}, and only parent is read by this check")
            return
        if facts["clamp"] not in ("0", "1") or facts["sense"] not in ("low", "high"):
            self.fail(line, f"{strategy} clamps to {facts['clamp']} on a {facts['sense']} signal, "
                            f"which this check does not read")
            return
        clamp = facts["clamp"] == "1"
        active = facts["sense"] == "high"
        supplies = {self.design.net(facts["power"] or ""), self.design.net(facts["ground"] or "")}

        signal = facts["signal"]
        root = None
        if signal is None:
            self.fail(line, f"{strategy} has no isolation signal")
        elif signal in self.design.ports or self.design.net(signal) in self.design.pins:
            root = self.design.net(signal)
        elif self.instance_pin(signal):
            instance, pin = self.instance_pin(signal)
            root = self.design.instances[instance][1][pin]
        else:
            self.fail(line, f"isolation signal of {strategy}: {self.missing_object(signal)}")
        tree, buffers = self.buffer_tree(root) if root else (None, [])

        outputs = 0
        clamps = []
        controls = set()
        diodes = 0
        problems = []
        for element in facts["elements"]:
            if element not in self.design.instances:
                continue
            cell, pins = self.design.instances[element]
            if cell not in self.design.modules:
                self.fail(line, f"the outputs of {element} ({cell}) are not known, as its netlist is not read")
                continue
            for pin, net in pins.items():
                if self.design.direction(element, pin) != "output":
                    continue
                outputs += 1
                if net in self.design.ports:
                    problems.append(f"{element}/{pin} reaches port {net} without a clamp")
                for instance, load_pin in self.design.pins.get(net, []):
                    if instance == element:
                        continue
                    # an antenna diode has no output, so it passes no value on
                    functions = self.design.cells.get(self.design.instances[instance][0], {})
                    if functions and not any(direction == "output" for direction, _ in functions.values()):
                        diodes += 1
                        continue
                    problem = self.clamp_problem(instance, load_pin, facts, clamp, active, supplies, tree)
                    if problem:
                        problems.append(f"{element}/{pin} drives {instance}/{load_pin}, {problem}")
                    else:
                        clamps.append(instance)
                        control = [other for other in self.design.instances[instance][1]
                                   if other != load_pin and self.design.direction(instance, other) == "input"]
                        controls.add(self.root_of(self.design.instances[instance][1][control[0]]))
        for text in problems[:5]:
            self.fail(line, text)
        if len(problems) > 5:
            self.fail(line, f"{len(problems) - 5} more outputs of {strategy} as above")
        if root is None and controls:
            self.notes.append(f"{strategy}: the clamps take their control from {', '.join(sorted(controls))}")
        for buffer in buffers:
            used = {net for net in self.design.instances[buffer][1].values() if net in supplies or
                    net in {self.design.net(name) for name in self.supply_nets}}
            if used != supplies:
                self.fail(line, f"control buffer {buffer} of {strategy} is on {sorted(used)}, not {sorted(supplies)}")
        if outputs == 0:
            self.fail(line, f"{strategy} finds no output of {facts['elements']}")
        cells = sorted({self.design.instances[instance][0] for instance in clamps})
        if root is None:
            control = "a control the UPF does not name"
        else:
            control = f"{root} through {len(buffers)} buffers"
        self.notes.append(f"{strategy}: {outputs} outputs of {' '.join(facts['elements'])}, {len(clamps)} clamps "
                          f"({' '.join(cells)}) on {facts['power']} and {facts['ground']} and {control}, "
                          f"{diodes} antenna diodes passed over")

    def clamp_problem(self, instance, data_pin, facts, clamp, active, supplies, tree):
        cell, pins = self.design.instances[instance]
        if facts["cells"] is not None and cell not in facts["cells"]:
            return f"a {cell}, not one of the mapped cells {facts['cells']}"
        functions = self.design.cells.get(cell)
        if functions is None:
            return f"a {cell}, which the Liberty does not hold"
        inputs = [name for name, (direction, _) in functions.items() if direction == "input"]
        outputs = [name for name, (direction, _) in functions.items() if direction == "output"]
        if len(inputs) != 2 or len(outputs) != 1 or data_pin not in inputs:
            return f"a {cell}, which is not a two-input clamp on that pin"
        control = [name for name in inputs if name != data_pin][0]
        function = functions[outputs[0]][1]
        for data in (False, True):
            if evaluate(function, {data_pin: data, control: active}) != clamp:
                return f"whose output is not {int(clamp)} while isolated"
            if evaluate(function, {data_pin: data, control: not active}) != data:
                return f"whose output does not follow the data while not isolated"
        if tree is not None and pins.get(control) not in tree:
            return f"whose {control} is on {pins.get(control)}, outside the isolation signal's tree"
        used = {net for net in pins.values() if net in supplies or net in {self.design.net(name) for name in self.supply_nets}}
        if used != supplies:
            return f"which is on {sorted(used)}, not the isolation supplies {sorted(supplies)}"
        return None

    def check(self):
        try:
            commands = upf_commands(self.upf)
        except CheckError as error:
            self.failures.append(f"{self.upf.name}: {error}")
            return
        for line, command, words in commands:
            try:
                name, options = parse_options(line, command, words)
            except CheckError as error:
                self.failures.append(f"{self.upf.name} {error}")
                continue
            getattr(self, command)(line, name, options)
            self.handled[command] = self.handled.get(command, 0) + 1
        for domain, facts in self.domains.items():
            if facts["power"] is None:
                self.fail(facts["line"], f"{domain} has no primary supplies")
        if all(facts["power"] for facts in self.domains.values()):
            self.check_supplies()
        for strategy, facts in self.strategies.items():
            self.check_isolation(strategy, facts)


def write_netlist(level, database, work):
    """The netlist with supplies of a level, written from its final database."""
    target = work / f"{level}.pg.v"
    log = work / f"{level}.log"
    environment = dict(os.environ)
    environment.update({"HANDOFF_STEP": "supplies", "HANDOFF_LEVEL": level, "HANDOFF_FOLDER": str(work),
                        "HANDOFF_DB": str(database)})
    command = [shutil.which("openroad") or "openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               str(ROOT / "scripts/handoff_views.tcl")]
    try:
        done = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=SESSION_TIMEOUT_S)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out writing {target}")
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0 or "HANDOFF done" not in done.stdout or not target.is_file():
        raise CheckError(f"openroad could not write {target}, log {log}")
    return target


def check():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    build = ROOT / "build"
    parser.add_argument("--upf", default=str(ROOT / "upf"), help="folder of LEVEL.upf")
    parser.add_argument("--channel", default=str(build / PARTITION), help="the partition's run, with results/6_final.odb")
    parser.add_argument("--scrubwren", default=str(build / TOP), help="the top's run, with results/6_final.odb")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a netlist with supplies to use in place of one written from the level's database")
    parser.add_argument("--liberty", help="standard-cell Liberty for cell functions; default: the flow's typical one")
    parser.add_argument("--work", default=str(build / "upf_check"))
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    liberty = Path(args.liberty or os.path.join(flow_home, "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    if not liberty.is_file():
        raise CheckError(f"Liberty {liberty} is missing")
    given = {}
    for item in args.netlist:
        level, _, path = item.partition("=")
        if level not in LEVELS or not Path(path).is_file():
            raise CheckError(f"--netlist {item}: expected LEVEL=FILE with LEVEL one of {LEVELS} and an existing file")
        given[level] = Path(os.path.abspath(path))
    upf = {level: Path(args.upf) / f"{level}.upf" for level in LEVELS}
    for level, path in upf.items():
        if not path.is_file():
            raise CheckError(f"power intent {path} is missing")
    databases = {PARTITION: Path(args.channel) / "results/6_final.odb", TOP: Path(args.scrubwren) / "results/6_final.odb"}
    work = Path(os.path.abspath(args.work))
    work.mkdir(parents=True, exist_ok=True)

    netlists = dict(given)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        runs = {}
        for level in LEVELS:
            if level in given:
                continue
            if not databases[level].is_file():
                raise CheckError(f"{level} database {databases[level]} is missing")
            runs[level] = pool.submit(write_netlist, level, databases[level], work)
        for level, run in runs.items():
            netlists[level] = run.result()

    cells = liberty_cells(liberty)
    partition = Netlist([netlists[PARTITION]]).modules
    if PARTITION not in partition:
        raise CheckError(f"{netlists[PARTITION]} has no module {PARTITION}")
    modules = {PARTITION: partition[PARTITION]}

    lines = []
    failures = []
    for level in LEVELS:
        design = Design(netlists[level], level, modules, cells)
        judged = Level(upf[level], design)
        judged.check()
        lines.append(f"{level}: {upf[level]} against {netlists[level]}")
        lines.append("  commands read: " + ", ".join(f"{command} {count}" for command, count in judged.handled.items()))
        lines += [f"  {note}" for note in judged.notes]
        lines += [f"  FAIL {text}" for text in judged.failures]
        failures += judged.failures
        lines.append("")
    verdict = f"{NAME} {'FAIL' if failures else 'PASS'}"
    lines.append(verdict)
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:-1]))
    for text in failures:
        print(f"{NAME} FAIL: {text}")
    print(f"{verdict}, report {work / 'report.txt'}")
    if failures:
        sys.exit(1)


def main():
    try:
        check()
    except CheckError as error:
        print(f"{NAME} FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"{NAME} FAIL: {type(error).__name__} in the script: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
