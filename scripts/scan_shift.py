#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

import netlist_sim as sim
from netlist_read import Netlist, PLAIN

NAME = "SCAN_SHIFT"
CHAINS = {"scrubwren": 21, "channel": 4}
# cells a chain may pass through, and whether they invert; the AND is the isolation clamp
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate4sd\d|inv|and2)_\d+")
INVERTING = {"inv"}
SEARCH_DEPTH = 12


class Graph:
    """Flat view of the netlists: nets joined across hierarchy and assigns, and the cell pins on each."""

    def __init__(self, netlist, top, directions):
        self.parent = {}
        self.pins = []
        self.cells = {}
        self.owners = {}
        self.directions = directions
        self.modules = netlist.modules
        self.flatten(self.modules[top], "")
        self.loads = defaultdict(list)
        self.drivers = {}
        for instance, pin, bit, direction in self.pins:
            net = self.find(bit)
            if direction == "output":
                self.drivers[(instance, pin)] = net
            else:
                self.loads[net].append((instance, pin))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent.get(key, key)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    @staticmethod
    def name(prefix, bit):
        return bit if bit.startswith("1'b") else prefix + bit

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            right = ["1'b0"] * (len(left) - len(right)) + right
            for a, b in zip(reversed(left), reversed(right)):
                self.join(self.name(prefix, a), self.name(prefix, b))
        for cell, instance, connections in module.instances:
            path = prefix + instance + "/"
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in connections.items():
                    ports = child.bits(pin)
                    if len(ports) != len(bits):
                        raise sim.CheckError(f"{path}{pin} has {len(bits)} bits for a port of {len(ports)}")
                    for port, bit in zip(ports, bits):
                        self.join(self.name(prefix, bit), path + port)
                self.flatten(child, path)
            else:
                self.cells[path] = cell
                self.owners[path] = (module, instance)
                pins = self.directions.get(cell)
                if pins is None:
                    raise sim.CheckError(f"no model of cell {cell} ({path[:-1]})")
                for pin, bits in connections.items():
                    for index, bit in enumerate(bits):
                        key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        self.pins.append((path, key, self.name(prefix, bit), pins.get(pin, "input")))

    def is_scan_flop(self, instance):
        pins = self.directions[self.cells[instance]]
        return "SCD" in pins and "SCE" in pins

    def step(self, net, target):
        """Scan flops (or the chain's output) that net reaches through buffers, inverters and clamps."""
        found = []
        queue = [(net, 0, 0)]
        seen = {net}
        while queue:
            current, parity, depth = queue.pop(0)
            if current == target:
                found.append((None, parity))
            for instance, pin in self.loads[current]:
                cell = self.cells[instance]
                if pin == "SCD" and self.is_scan_flop(instance):
                    found.append((instance, parity))
                    continue
                kind = PASS_THROUGH.fullmatch(cell)
                if kind is None or depth >= SEARCH_DEPTH:
                    continue
                for output in ("X", "Y"):
                    following = self.drivers.get((instance, output))
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, parity ^ (kind.group(1) in INVERTING), depth + 1))
        return found

    def trace(self, index):
        start = self.find(f"scan_in[{index}]")
        target = self.find(f"scan_out[{index}]")
        net = start
        parity = 0
        flops = []
        visited = set()
        while True:
            found = self.step(net, target)
            if len(found) > 1:
                names = ", ".join(instance[:-1] if instance else f"scan_out[{index}]" for instance, _ in found)
                raise sim.CheckError(f"chain {index} forks after {len(flops)} flops into {names}")
            if not found:
                if not flops:
                    raise sim.CheckError(f"scan_in[{index}] reaches no scan flop: no scan chain {index} in the netlist")
                raise sim.CheckError(f"chain {index} ends after {len(flops)} flops at {flops[-1][:-1]} "
                                     f"without reaching scan_out[{index}]")
            instance, inverted = found[0]
            parity ^= inverted
            if instance is None:
                if not flops:
                    raise sim.CheckError(f"scan_in[{index}] goes to scan_out[{index}] through no scan flop")
                return flops, parity
            if instance in visited:
                raise sim.CheckError(f"chain {index} loops at {instance[:-1]}")
            visited.add(instance)
            flops.append(instance)
            net = self.drivers.get((instance, "Q"))
            if net is None:
                raise sim.CheckError(f"scan flop {instance[:-1]} of chain {index} has no Q connection")


def cell_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                for name in names.split(","):
                    pins[name.strip()] = direction
            directions[module] = pins
    return directions


def flow_lengths(level):
    """Chain lengths from the flow's own report of each level, where it exists."""
    lengths = {}
    for name in ("channel", "scrubwren") if level == "scrubwren" else ("channel",):
        report = sim.reports(name) / "scan_chains.txt"
        if not report.is_file():
            continue
        chains = {}
        for line in report.read_text().splitlines():
            match = re.match(r"chain (\d+) clock \S+ flops (\d+) ", line)
            if not match:
                raise sim.CheckError(f"cannot read line {line!r} of {report}")
            chains[int(match.group(1))] = int(match.group(2))
        lengths[name] = (report, chains)
    return lengths


def written(name):
    """Pattern of a name as a netlist writes it, escaped where it has to be."""
    return re.escape(name) + r"\b" if PLAIN.fullmatch(name) else re.escape("\\" + name) + r"\s"


def planted_cut(graph, work, flop):
    """A copy of the netlist with the scan input of one flop tied low; in a partition this cuts the
    same chain of every instance of the partition."""
    module, name = graph.owners[flop]
    text = module.source.read_text()
    start = re.search(r"\bmodule\s+" + written(module.name), text)
    match = start and re.compile(r"\w+\s+" + written(name) + r"\s*\((.*?)\);", re.S).search(text, start.end())
    if not match or ".SCD(" not in match.group(1):
        raise sim.CheckError(f"cannot find flop {name} in {module.source} to plant the fault")
    body = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", match.group(1), count=1)
    copy = work / f"cut_{module.source.name}"
    copy.write_text(text[:match.start(1)] + body + text[match.end(1):])
    return module.source, copy


def check():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the scan-inserted netlist")
    parser.add_argument("--level", choices=sorted(CHAINS), default="scrubwren")
    parser.add_argument("--stage", choices=sorted(sim.STAGES), default="final")
    parser.add_argument("--top-netlist", help="netlist of scrubwren, with the partition as an instance")
    parser.add_argument("--channel-netlist", help="netlist of the channel partition")
    parser.add_argument("--q-delay", type=float, default=0.1, help="flop output delay in ns for the kit models")
    parser.add_argument("--fault", choices=["cut"], help="tie the scan input of one flop low, which must fail")
    sim.add_run_options(parser)
    args = parser.parse_args()
    sim.use_run_options(args)

    channel = sim.netlist("channel", args.stage, args.channel_netlist)
    netlists = [channel]
    if args.level == "scrubwren":
        netlists.insert(0, sim.netlist("scrubwren", args.stage, args.top_netlist))
    given = args.top_netlist if args.level == "scrubwren" else None
    work = sim.folder(sim.run_name(f"scan_{args.level}", args.stage, given or args.channel_netlist))
    print(f"netlists: {' and '.join(map(str, netlists))}")

    # chains traced from scan_in to scan_out
    cells = sim.cell_models(work, args.q_delay)
    srams = sim.sram_models()
    design = Netlist(netlists)
    if args.level not in design.modules:
        raise sim.CheckError(f"module {args.level} is not in the netlists")
    graph = Graph(design, args.level, cell_directions(cells + srams))
    lengths = []
    inverted = []
    chains = []
    for index in range(CHAINS[args.level]):
        flops, parity = graph.trace(index)
        chains.append(flops)
        lengths.append(len(flops))
        inverted.append(parity)
        print(f"chain {index}: {len(flops)} scan flops{', inverted' if parity else ''}")

    # the flow's own counts, where it wrote them for the netlists under test
    for name, (report, counts) in flow_lengths(args.level).items():
        if any(path.resolve().parent == sim.results(name).resolve() for path in netlists):
            for index, length in enumerate(lengths):
                if name == "channel" and args.level == "scrubwren":
                    if index >= 16:
                        continue
                    expected = counts.get(index % 4)
                elif name == "scrubwren" and index < 16:
                    continue
                else:
                    expected = counts.get(index)
                if expected is None:
                    raise sim.CheckError(f"{report} has no chain for chain {index}")
                if expected != length:
                    raise sim.CheckError(f"chain {index} has {length} scan flops in the netlist, {expected} in {report}")
            print(f"lengths agree with {report}")

    if args.fault == "cut":
        longest = max(range(len(chains)), key=lambda index: lengths[index])
        victim = chains[longest][lengths[longest] // 2]
        source, copy = planted_cut(graph, work, victim)
        netlists = [copy if path == source else path for path in netlists]
        print(f"fault: scan input of {victim[:-1]} on chain {longest} tied low in {copy}")

    lines = [f"localparam int CHAINS = {len(lengths)};", "", "task automatic load_chains();"]
    for index, (length, parity) in enumerate(zip(lengths, inverted)):
        lines.append(f"  chain_length[{index}] = {length};")
        lines.append(f"  chain_inverted[{index}] = 1'b{parity};")
    lines.append("endtask")
    (work / "chains.svh").write_text("\n".join(lines) + "\n")

    bench = sim.require(sim.BENCHES / "scan_shift_tb.sv", "bench")
    defines = ["PARTITION"] if args.level == "channel" else []
    sim.compile_bench(work, cells + srams + netlists + [bench], "scan_shift_tb", defines, [sim.BENCHES, work])
    sim.run_bench(work, NAME)


if __name__ == "__main__":
    sim.main(NAME, check)
