#!/usr/bin/env python3
"""Hand-off views of scrubwren and its channel partition, each view read back once by an installed tool.

usage: handoff.py [--out DIR] [--channel DIR] [--scrubwren DIR] [--signoff DIR] [--top-signoff DIR] [--jobs N] ...
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "HANDOFF"
TOP = "scrubwren"
PARTITION = "channel"
BLOCK = "block"
INSTANCES = [f"u_channel{index}" for index in range(4)]
MODES = {PARTITION: ["func", "shift"], TOP: ["func", "chanoff", "shift"]}
# standard-cell corner, which names the sign-off SPEF too, and the SRAM corner of the same process and voltage
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
           "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
# the kit's SRAM layouts hold these cells empty
EMPTY_CELLS = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                         r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
# extraction leaves a few drivers without parasitics at most; more means the netlist and SPEF disagree
UNANNOTATED_LIMIT = 10
SESSION_TIMEOUT_S = 3600
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class CheckError(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(os.path.abspath(path))


def verilog_instances(path):
    """Instance name to cell, for every module of a netlist that write_verilog wrote."""
    found = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                found[match.group(2).lstrip("\\")] = match.group(1)
    return found


def spef_head(path):
    """Design name and port names of a SPEF file."""
    design = None
    ports = []
    section = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                break
            elif section == "ports" and line:
                ports.append(line.split()[0].replace("\\", ""))
    return design, ports


def macro_cells(path):
    return sorted({cell for cell in verilog_instances(path).values() if cell.startswith("RM_IHPSG13_")})


class Session:
    """One openroad or sta run of a project script, its records and its warnings by phase."""

    def __init__(self, tool, script, environment, log, quiet):
        self.log = log
        command = [tool, "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts" / script)]
        merged = dict(os.environ)
        merged.update(environment)
        try:
            done = subprocess.run(command, env=merged, capture_output=True, text=True, timeout=SESSION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            log.write_text(f"timed out after {SESSION_TIMEOUT_S} s\n")
            raise CheckError(f"{tool} {script} timed out after {SESSION_TIMEOUT_S} s, log {log}")
        text = done.stdout + done.stderr
        log.write_text(text)
        self.records = []
        self.warnings = {}
        self.errors = []
        phase = "start"
        for line in text.splitlines():
            if line.startswith("HANDOFF "):
                fields = line.split()[1:]
                if fields[0] == "phase":
                    phase = fields[1]
                elif fields[0] == "error":
                    self.errors.append(" ".join(fields[1:]))
                self.records.append(fields)
            elif re.match(r"(\[WARNING [\w-]+\]|Warning( \d+)?:)", line):
                self.warnings.setdefault(phase, []).append(line)
            elif re.match(r"(\[ERROR [\w-]+\]|Error( \d+)?:)", line):
                self.errors.append(line)
        if self.errors:
            raise CheckError(f"{tool} {script}: {self.errors[0]}, log {log}")
        if done.returncode != 0:
            raise CheckError(f"{tool} {script} exited with {done.returncode}, log {log}")
        if not self.records or self.records[-1] != ["done"]:
            raise CheckError(f"{tool} {script} stopped before its end, log {log}")
        warnings = [line for lines in self.warnings.values() for line in lines]
        if quiet and warnings:
            raise CheckError(f"{tool} {script}: {len(warnings)} warnings, the first: {warnings[0]}, log {log}")

    def values(self, kind):
        return [record[1:] for record in self.records if record[0] == kind]


class Handoff:
    def __init__(self, args):
        self.args = args
        self.out = Path(os.path.abspath(args.out))
        self.logs = self.out / "logs"
        self.rows = []
        self.failures = []
        self.lock = threading.Lock()
        self.facts = {}
        self.openroad = shutil.which("openroad")
        self.sta = shutil.which("sta")
        if not self.openroad or not self.sta:
            raise CheckError("openroad and sta must both be on PATH")
        try:
            import klayout.db
        except ImportError as error:
            raise CheckError(f"the KLayout Python module is missing: {error}")
        self.layout_db = klayout.db

        # inputs
        self.results = {PARTITION: Path(args.channel) / "results", TOP: Path(args.scrubwren) / "results"}
        signoff = {PARTITION: Path(args.signoff) / PARTITION, TOP: Path(args.top_signoff or Path(args.signoff) / TOP)}
        self.inputs = {}
        for level, folder in self.results.items():
            self.inputs[level] = {
                "odb": require(folder / "6_final.odb", f"{level} database"),
                "gds": require(folder / "6_final.gds", f"{level} layout"),
                "v": require(folder / "6_final.v", f"{level} netlist"),
                "sdc": require(folder / "6_final.sdc", f"{level} flow constraints"),
                "upf": require(Path(args.upf) / f"{level}.upf", f"{level} power intent"),
                "spef": {corner: require(signoff[level] / "parasitics" / f"{names[0]}.spef",
                                         f"{level} sign-off parasitics")
                         for corner, names in CORNERS.items()},
                "constraints": {mode: require(Path(args.constraints) / level / f"{mode}.sdc", f"{level} constraints")
                                for mode in MODES[level]},
            }
        self.views_lef = require(Path(args.channel_views) / f"{PARTITION}.lef", "partition abstract of the top's run")
        platform = Path(args.platform)
        self.tech_lef = require(platform / "lef/sg13g2_tech.lef", "technology LEF")
        self.stdcell_lef = require(platform / "lef/sg13g2_stdcell.lef", "standard-cell LEF")
        self.macros = {level: macro_cells(self.inputs[level]["v"]) for level in (PARTITION, TOP)}
        self.macros[BLOCK] = sorted(set(self.macros[PARTITION]) | set(self.macros[TOP]))
        self.macro_lefs = {cell: require(Path(args.sram) / "lef" / f"{cell}.lef", "SRAM LEF")
                           for cell in self.macros[BLOCK]}
        self.liberty = {}
        for corner, (stdcell_corner, sram_corner) in CORNERS.items():
            self.liberty[corner] = {"stdcell": require(platform / "lib" / f"sg13g2_stdcell_{stdcell_corner}.lib",
                                                       "standard-cell Liberty")}
            for cell in self.macros[BLOCK]:
                self.liberty[corner][cell] = require(Path(args.sram) / "lib" / f"{cell}_{sram_corner}.lib",
                                                     "SRAM Liberty")

    # helpers
    def folder(self, level):
        return self.out / level

    def libraries(self, level, corner):
        """Liberty files that time a level's netlist; the top takes the partition's hand-off model."""
        files = [self.liberty[corner]["stdcell"]] + [self.liberty[corner][cell] for cell in self.macros[level]]
        if level == TOP:
            files.append(self.folder(PARTITION) / f"{PARTITION}_{corner}.lib")
        return files

    def spef_list(self, level, corner):
        """SPEF files and the instance each one annotates, as a Tcl list."""
        if level == BLOCK:
            items = [f"{self.folder(BLOCK) / f'{TOP}_{corner}.spef'} -"]
            items += [f"{self.folder(BLOCK) / f'{PARTITION}_{corner}.spef'} {instance}" for instance in INSTANCES]
            return " ".join(items)
        return f"{self.folder(level) / f'{level}_{corner}.spef'} -"

    def cell_name(self, level):
        return TOP if level == BLOCK else level

    def add_row(self, level, view, files, tool, result, detail):
        with self.lock:
            self.rows.append((level, view, files, tool, result, detail))

    def run(self, tool, script, environment, log_name):
        """A session; one that writes views must give no warning, and the readbacks judge their own."""
        quiet = script != "handoff_read.tcl"
        return Session(tool, script, {key: str(value) for key, value in environment.items()}, self.logs / log_name,
                       quiet)

    # writing
    def write_layout(self, level):
        session = self.run(self.openroad, "handoff_views.tcl", {
            "HANDOFF_STEP": "layout", "HANDOFF_LEVEL": level, "HANDOFF_FOLDER": self.folder(level),
            "HANDOFF_WORK": self.logs, "HANDOFF_DB": self.inputs[level]["odb"]}, f"{level}_layout.log")
        self.facts[(level, "physical")] = {name: int(count) for name, count in session.values("physical")}

    def write_model(self, level, corner):
        self.run(self.openroad, "handoff_views.tcl", {
            "HANDOFF_STEP": "model", "HANDOFF_LEVEL": level, "HANDOFF_CORNER": corner,
            "HANDOFF_FOLDER": self.folder(level), "HANDOFF_WORK": self.logs,
            "HANDOFF_DB": self.inputs[level]["odb"], "HANDOFF_SDC": self.inputs[level]["sdc"],
            "HANDOFF_SPEF": self.folder(level) / f"{level}_{corner}.spef",
            "HANDOFF_LIBERTY": " ".join(str(path) for path in self.libraries(level, corner))},
            f"{level}_model_{corner}.log")

    def write_sdc(self, level, mode):
        source_level = TOP if level == BLOCK else level
        environment = {
            "HANDOFF_CORNERS": " ".join(CORNERS), "HANDOFF_TOP": self.cell_name(level),
            "HANDOFF_NETLISTS": self.logs / f"{level}.cells.v",
            "HANDOFF_CONSTRAINTS": self.inputs[source_level]["constraints"][mode],
            "HANDOFF_TARGET": self.folder(level) / f"{self.cell_name(level)}_{mode}.sdc"}
        for corner in CORNERS:
            environment[f"HANDOFF_LIBERTY_{corner}"] = " ".join(str(path) for path in self.libraries(level, corner))
            environment[f"HANDOFF_SPEF_{corner}"] = self.spef_list(level, corner)
        self.run(self.sta, "handoff_sdc.tcl", environment, f"{level}_sdc_{mode}.log")

    def copy_inputs(self):
        for level in (PARTITION, TOP):
            for corner, path in self.inputs[level]["spef"].items():
                shutil.copyfile(path, self.folder(level) / f"{level}_{corner}.spef")
                shutil.copyfile(path, self.folder(BLOCK) / f"{level}_{corner}.spef")
            shutil.copyfile(self.inputs[level]["upf"], self.folder(level) / f"{level}.upf")
            shutil.copyfile(self.inputs[level]["upf"], self.folder(BLOCK) / f"{level}.upf")

    def write_block_netlists(self):
        # the partition's module beside the top's
        for source, target_path in ((lambda level: self.folder(level) / f"{level}.v", self.folder(BLOCK) / f"{TOP}.v"),
                                    (lambda level: self.folder(level) / f"{level}.pg.v", self.folder(BLOCK) / f"{TOP}.pg.v"),
                                    (lambda level: self.logs / f"{level}.cells.v", self.logs / f"{BLOCK}.cells.v")):
            with open(target_path, "w") as target:
                for level in (TOP, PARTITION):
                    target.write(source(level).read_text())

    def write_block_models(self):
        shutil.copyfile(self.folder(TOP) / f"{TOP}.lef", self.folder(BLOCK) / f"{TOP}.lef")
        for corner in CORNERS:
            shutil.copyfile(self.folder(TOP) / f"{TOP}_{corner}.lib", self.folder(BLOCK) / f"{TOP}_{corner}.lib")

    def region(self, layout, cell, info, flat):
        layer = layout.find_layer(info)
        if layer is None:
            return self.layout_db.Region()
        shapes = cell.begin_shapes_rec(layer) if flat else cell.shapes(layer)
        return self.layout_db.Region(shapes).merged()

    @staticmethod
    def placement(inst):
        return inst.cell.name, str(inst.cplx_trans), str(inst.a), str(inst.b), inst.na, inst.nb

    @staticmethod
    def shape_counts(layout, cell):
        return {str(layout.get_info(layer)): cell.shapes(layer).size() for layer in layout.layer_indexes()
                if cell.shapes(layer).size()}

    def partition_differences(self, partition, top):
        """Cells below the partition whose geometry in the top's layout differs from the partition's own,
        and the number of cells whose content the top's layout only repeats."""
        differing = []
        repeated = 0
        below = partition.cell(PARTITION)
        layers = {str(layout.get_info(layer)): layout.get_info(layer)
                  for layout in (partition, top) for layer in layout.layer_indexes()}
        for index in [below.cell_index()] + list(below.called_cells()):
            cell = partition.cell(index)
            other = top.cell(cell.name)
            if other is None:
                differing.append(cell.name)
                continue
            placements = sorted(self.placement(inst) for inst in cell.each_inst())
            other_placements = sorted(self.placement(inst) for inst in other.each_inst())
            if self.shape_counts(partition, cell) == self.shape_counts(top, other) and placements == other_placements:
                continue
            # the same geometry can come twice, from a cell of the same name in two source layouts
            flat = placements != other_placements
            if all((self.region(partition, cell, info, flat) ^ self.region(top, other, info, flat)).is_empty()
                   for info in layers.values()):
                repeated += 1
            else:
                differing.append(cell.name)
        return differing, repeated

    def write_layouts(self):
        kdb = self.layout_db
        shutil.copyfile(self.inputs[PARTITION]["gds"], self.folder(PARTITION) / f"{PARTITION}.gds")
        partition = kdb.Layout()
        partition.read(str(self.inputs[PARTITION]["gds"]))

        # the block: the top's own layout holds the partition's when its GDS was merged in
        top = kdb.Layout()
        top.read(str(self.inputs[TOP]["gds"]))
        placeholder = top.cell(PARTITION)
        if placeholder is None:
            raise CheckError(f"{self.inputs[TOP]['gds']} has no cell {PARTITION}")
        if placeholder.is_empty():
            merged = kdb.Layout()
            merged.read(str(self.inputs[TOP]["gds"]))
            options = kdb.LoadLayoutOptions()
            options.cell_conflict_resolution = kdb.LoadLayoutOptions.OverwriteCell
            merged.read(str(self.inputs[PARTITION]["gds"]), options)
            differing, _ = self.partition_differences(partition, merged)
            if differing:
                raise CheckError(f"the merged {PARTITION} cell differs from {self.inputs[PARTITION]['gds']} "
                                 f"in {len(differing)} cells, such as {differing[:3]}")
            merged.write(str(self.folder(BLOCK) / f"{TOP}.gds"))
            self.facts["block_gds"] = f"{PARTITION} merged by KLayout, the top's cell being empty"
        else:
            differing, repeated = self.partition_differences(partition, top)
            if differing:
                raise CheckError(f"the {PARTITION} cell in {self.inputs[TOP]['gds']} differs from "
                                 f"{self.inputs[PARTITION]['gds']} in {len(differing)} cells, such as {differing[:3]}")
            shutil.copyfile(self.inputs[TOP]["gds"], self.folder(BLOCK) / f"{TOP}.gds")
            self.facts["block_gds"] = f"{PARTITION} layout already in the top's GDS with the partition's geometry"
            if repeated:
                self.facts["block_gds"] += f" ({repeated} of its cells hold shapes or vias twice)"

        # the top alone keeps the partition as an empty cell
        placeholder.prune_subcells()
        placeholder.clear()
        top.write(str(self.folder(TOP) / f"{TOP}.gds"))

    # reading back
    def read_lef(self, level):
        cell_lefs = [self.stdcell_lef] + [self.macro_lefs[cell] for cell in self.macros[level]]
        if level != PARTITION:
            cell_lefs.append(self.folder(PARTITION) / f"{PARTITION}.lef")
        lef = self.folder(level) / f"{self.cell_name(level)}.lef"
        session = self.run(self.openroad, "handoff_read.tcl", {
            "HANDOFF_VIEW": "lef", "HANDOFF_TECH_LEF": self.tech_lef, "HANDOFF_LEF": lef,
            "HANDOFF_CELL_LEFS": " ".join(str(path) for path in cell_lefs)}, f"{level}_read_lef.log")
        (name, kind, width, height, origin_x, origin_y), = session.values("macro")
        pins = {pin: (signal, direction) for pin, signal, direction in session.values("pin")}
        supply_pins = {pin for _, pin in session.values("supply_pin")}
        problems = [f"{len(lines)} warnings, the first: {lines[0]}" for lines in [session.warnings.get("lef", [])] if lines]
        if name != self.cell_name(level):
            problems.append(f"macro {name}")
        if kind != "BLOCK":
            problems.append(f"class {kind}")
        if float(origin_x) or float(origin_y):
            problems.append(f"origin {origin_x} {origin_y}")
        if level == PARTITION:
            views = self.views_lef.read_text()
            written = lef.read_text()
            if views != written:
                problems.append(f"differs from {self.views_lef}, which the top was laid out with")
        self.facts[(level, "lef")] = {"size": (float(width), float(height)), "pins": pins,
                                      "supply_pins": supply_pins | {pin for pin, (signal, _) in pins.items()
                                                                    if signal in ("POWER", "GROUND")}}
        signal_pins = [pin for pin, (signal, _) in pins.items() if signal not in ("POWER", "GROUND")]
        detail = f"{name} {float(width):g} x {float(height):g} um, {len(signal_pins)} signal and " \
                 f"{len(pins) - len(signal_pins)} supply pins"
        if level == PARTITION and not problems:
            detail += ", same as the top's partition view"
        self.finish_row(level, "LEF", lef.name, "openroad read_lef", problems, detail)

    def finish_row(self, level, view, files, tool, problems, detail):
        if problems:
            self.add_row(level, view, files, tool, "FAIL", "; ".join(problems))
            with self.lock:
                self.failures.append(f"{level} {view}: {'; '.join(problems)}")
        else:
            self.add_row(level, view, files, tool, "read", detail)

    def lef_facts(self, level):
        facts = self.facts.get((level, "lef"))
        if facts is None:
            raise CheckError(f"no LEF facts for {level}, since its LEF did not read")
        return facts

    def read_layout(self, level):
        kdb = self.layout_db
        path = self.folder(level) / f"{self.cell_name(level)}.gds"
        layout = kdb.Layout()
        layout.read(str(path))
        lef = self.lef_facts(level)
        problems = []
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [self.cell_name(level)]:
            self.finish_row(level, "GDS", path.name, "KLayout", [f"top cells {tops}"], "")
            return
        box = layout.top_cells()[0].dbbox()
        width, height = lef["size"]
        if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != \
                (0.0, 0.0, round(width, 3), round(height, 3)):
            problems.append(f"bounding box {box} against the LEF's {width} x {height}")
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        allowed = [name for name in empty if EMPTY_CELLS.fullmatch(name)]
        if level == TOP:
            if PARTITION not in empty:
                problems.append(f"the {PARTITION} cell is not empty")
            allowed.append(PARTITION)
        elif level == BLOCK and PARTITION in empty:
            problems.append(f"the {PARTITION} cell is empty")
        unexpected = [name for name in empty if name not in allowed]
        if unexpected:
            problems.append(f"empty cells {unexpected[:5]}")

        # every cell the netlist places has a layout
        names = {cell.name for cell in layout.each_cell()}
        masters = set()
        for level_netlist in ([TOP, PARTITION] if level == BLOCK else [level]):
            masters |= set(verilog_instances(self.folder(level_netlist) / f"{level_netlist}.pg.v").values())
        missing = sorted(masters - names)
        if missing:
            problems.append(f"no cell for {missing[:5]}")
        detail = f"top {tops[0]}, {len(names)} cells, box {box.width():g} x {box.height():g} um equal to the LEF"
        if level == TOP:
            detail += f", {PARTITION} left empty"
        if level == BLOCK:
            detail += f", {self.facts.get('block_gds', '')}"
        self.finish_row(level, "GDS", path.name, "KLayout", problems, detail)

    def read_models(self, level):
        files = [self.folder(level) / f"{self.cell_name(level)}_{corner}.lib" for corner in CORNERS]
        session = self.run(self.sta, "handoff_read.tcl", {
            "HANDOFF_VIEW": "liberty", "HANDOFF_LIBERTY": " ".join(str(path) for path in files)},
            f"{level}_read_liberty.log")
        lef = self.lef_facts(level)
        problems = []
        for lines in session.warnings.values():
            problems.append(f"{len(lines)} warnings, the first: {lines[0]}")
        cells = session.values("cell")
        expected = [[f"{self.cell_name(level)}_{corner}", self.cell_name(level)] for corner in CORNERS]
        if cells != expected:
            problems.append(f"libraries and cells {cells}, expected {expected}")
        for library, _ in expected:
            pins = {pin: direction for lib, pin, direction in session.values("lib_pin") if lib == library}
            if set(pins) != set(lef["pins"]):
                extra = sorted(set(pins) - set(lef["pins"]))
                absent = sorted(set(lef["pins"]) - set(pins))
                problems.append(f"{library} pins differ from the LEF: {extra[:3]} not in it, {absent[:3]} missing")
                continue
            for pin, (signal, direction) in lef["pins"].items():
                if signal not in ("POWER", "GROUND") and pins[pin] != direction.lower():
                    problems.append(f"{library} {pin} is {pins[pin]}, {direction.lower()} in the LEF")
        detail = f"{', '.join(library for library, _ in expected)}: cell {self.cell_name(level)}, " \
                 f"{len(lef['pins'])} pins as the LEF"
        self.finish_row(level, "Liberty", ", ".join(path.name for path in files), "sta read_liberty",
                        problems, detail)

    def netlists(self, level, suffix):
        if level == BLOCK:
            return [self.folder(BLOCK) / f"{TOP}.{suffix}"]
        return [self.folder(level) / f"{level}.{suffix}"]

    def check_ports(self, level, session, with_supplies, problems):
        lef = self.lef_facts(level)
        expected = {pin: direction.lower() for pin, (signal, direction) in lef["pins"].items()
                    if with_supplies or signal not in ("POWER", "GROUND")}
        ports = {name: "inout" if direction == "bidirect" else direction for name, direction in session.values("port")}
        if set(ports) != set(expected):
            extra = sorted(set(ports) - set(expected))
            absent = sorted(set(expected) - set(ports))
            problems.append(f"ports differ from the LEF: {extra[:3]} not in it, {absent[:3]} missing")
        else:
            wrong = [name for name in ports if ports[name] != expected[name]]
            if wrong:
                problems.append(f"ports {wrong[:3]} differ in direction from the LEF")
        if level == BLOCK:
            linked = sorted(name for name, cell in session.values("hierarchical") if cell == PARTITION)
            if linked != INSTANCES:
                problems.append(f"{PARTITION} module linked under {linked}, expected {INSTANCES}")
        return len(ports)

    def link_warnings(self, level, session, with_supplies, problems):
        """Warnings of reading and linking; only supply pins that the Liberty lacks are expected."""
        supply_pins = self.lef_facts(level)["supply_pins"]
        if level == TOP or level == BLOCK:
            supply_pins = supply_pins | self.lef_facts(PARTITION)["supply_pins"]
        lines = session.warnings.get("link", []) + session.warnings.get("start", [])
        accepted = 0
        others = []
        for line in lines:
            match = re.search(r"instance .+? port (\S+) not found", line)
            if with_supplies and match and match.group(1) in supply_pins:
                accepted += 1
            else:
                others.append(line)
        if others:
            problems.append(f"{len(others)} warnings at link, the first: {others[0]}")
        return accepted

    def read_netlist(self, level):
        netlists = self.netlists(level, "v")
        session = self.run(self.sta, "handoff_read.tcl", {
            "HANDOFF_VIEW": "netlist", "HANDOFF_TOP": self.cell_name(level),
            "HANDOFF_LIBERTY": " ".join(str(path) for path in self.libraries(level, "slow")),
            "HANDOFF_NETLISTS": " ".join(str(path) for path in netlists)}, f"{level}_read_netlist.log")
        problems = []
        self.link_warnings(level, session, False, problems)
        ports = self.check_ports(level, session, False, problems)
        linked = int(session.values("linked")[0][0])
        detail = f"links with the slow Liberty, {linked} instances, {ports} ports as the LEF's signal pins"
        if level != BLOCK:
            flow = verilog_instances(self.inputs[level]["v"])
            written = verilog_instances(netlists[0])
            if set(flow) != set(written):
                problems.append(f"{len(written)} instances, {len(flow)} in the flow's 6_final.v")
            else:
                detail += ", the same instances as the flow's 6_final.v"
        self.finish_row(level, "netlist", netlists[0].name, "sta link_design", problems, detail)

    def read_constraints(self, level, mode):
        sdc = self.folder(level) / f"{self.cell_name(level)}_{mode}.sdc"
        session = self.run(self.sta, "handoff_read.tcl", {
            "HANDOFF_VIEW": "netlist", "HANDOFF_TOP": self.cell_name(level),
            "HANDOFF_LIBERTY": " ".join(str(path) for path in self.libraries(level, "slow")),
            "HANDOFF_NETLISTS": " ".join(str(path) for path in self.netlists(level, "v")), "HANDOFF_SDC": sdc},
            f"{level}_read_{mode}.log")
        problems = []
        self.link_warnings(level, session, False, problems)
        for phase in ("sdc", "sdc_read"):
            problems += session.warnings.get(phase, [])
        if re.search(r"^\s*source\b", sdc.read_text(), re.MULTILINE):
            problems.append("sources another file")
        clocks = session.values("clocks")[0]
        propagated = int(session.values("propagated")[0][0])
        if propagated != len(clocks):
            problems.append(f"{propagated} of {len(clocks)} clocks propagated")
        if len(problems) > 3:
            problems = problems[:3] + [f"{len(problems)} problems in all"]
        detail = f"mode {mode} on the netlist, clocks {' '.join(clocks)} propagated, no warning, stands alone"
        self.finish_row(level, f"SDC {mode}", sdc.name, "sta read_sdc", problems, detail)

    def read_physical_parasitics(self, level, corner):
        """The netlist with supplies and physical cells, which is the one the SPEF names, with one corner's SPEF."""
        netlists = self.netlists(level, "pg.v")
        session = self.run(self.sta, "handoff_read.tcl", {
            "HANDOFF_VIEW": "netlist", "HANDOFF_TOP": self.cell_name(level),
            "HANDOFF_LIBERTY": " ".join(str(path) for path in self.libraries(level, corner)),
            "HANDOFF_NETLISTS": " ".join(str(path) for path in netlists),
            "HANDOFF_SPEF": self.spef_list(level, corner),
            "HANDOFF_SUPPLIES": " ".join(sorted(self.lef_facts(level)["supply_pins"] & set(self.lef_facts(level)["pins"])))},
            f"{level}_read_spef_{corner}.log")
        problems = []
        accepted = self.link_warnings(level, session, True, problems)
        ports = self.check_ports(level, session, True, problems)
        if corner == "slow":
            linked = int(session.values("linked")[0][0])
            physical = {}
            for level_netlist in ([TOP, PARTITION] if level == BLOCK else [level]):
                for name, count in self.facts.get((level_netlist, "physical"), {}).items():
                    physical[name] = physical.get(name, 0) + count
            detail = f"{linked} instances with {sum(physical.values())} physical ones " \
                     f"({', '.join(f'{name} {count}' for name, count in sorted(physical.items()))}), " \
                     f"{ports} ports as the LEF's pins; {accepted} supply pin connections have no Liberty pin"
            self.finish_row(level, "netlist with supplies", netlists[0].name, "sta link_design", list(problems),
                            detail)

        spef_problems = [] if corner == "slow" else list(problems)
        spef_files = self.spef_list(level, corner).split()[0::2]
        for path in dict.fromkeys(spef_files):
            design, spef_ports = spef_head(path)
            wanted = TOP if Path(path).name.startswith(TOP) else PARTITION
            if design != wanted:
                spef_problems.append(f"{Path(path).name} is of {design}")
                continue
            pins = self.lef_facts(level if wanted == TOP or level == PARTITION else PARTITION)["pins"]
            signal_pins = {pin for pin, (signal, _) in pins.items() if signal not in ("POWER", "GROUND")}
            if set(spef_ports) != signal_pins:
                extra = sorted(set(spef_ports) - signal_pins)
                absent = sorted(signal_pins - set(spef_ports))
                spef_problems.append(f"{Path(path).name} ports differ from the LEF's signal pins: {extra[:3]} not in it, "
                                     f"{absent[:3]} missing")
        warnings = session.warnings.get("spef", [])
        if len(warnings) > UNANNOTATED_LIMIT:
            spef_problems.append(f"{len(warnings)} warnings, the first: {warnings[0]}")
        unannotated, idle, supplies = (int(value) for value in session.values("unannotated")[0])
        if unannotated > UNANNOTATED_LIMIT:
            samples = [record[0] for record in session.values("unannotated_driver")]
            spef_problems.append(f"{unannotated} drivers with loads have no parasitics, such as {samples[:3]}")
        files = ", ".join(Path(path).name for path in dict.fromkeys(spef_files))
        scope = f" (the partition's on {', '.join(INSTANCES)})" if level == BLOCK else ""
        detail = f"{corner}{scope}: ports as the LEF's signal pins, {len(warnings)} warnings, " \
                 f"{unannotated} unannotated drivers with loads " \
                 f"({idle} without, {supplies} supply ports)"
        self.finish_row(level, f"SPEF {corner}", files, "sta read_spef", spef_problems, detail)

    def upf_row(self, level):
        files = [f"{level}.upf"] if level != BLOCK else [f"{TOP}.upf", f"{PARTITION}.upf"]
        self.add_row(level, "UPF", ", ".join(files), "none",
                     "copied", "not read back: no installed tool reads it (openroad read_upf stops at upf_version); "
                     "make own-upf checks its names")


def run_tasks(tasks, jobs):
    """Tasks as name: (action, dependencies), at most jobs at a time; failures by name."""
    finished = {}
    failures = []
    pending = dict(tasks)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        running = {}
        while pending or running:
            ready = True
            while ready:
                ready = False
                for name, (action, dependencies) in list(pending.items()):
                    if not all(dependency in finished for dependency in dependencies):
                        continue
                    del pending[name]
                    ready = True
                    failed = [dependency for dependency in dependencies if not finished[dependency]]
                    if failed:
                        finished[name] = False
                        failures.append(f"{name}: not run, since {', '.join(failed)} failed")
                    else:
                        running[pool.submit(action)] = name
            if not running:
                if pending:
                    raise CheckError(f"tasks wait on unknown tasks: {sorted(pending)}")
                break
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                name = running.pop(future)
                try:
                    future.result()
                    finished[name] = True
                except CheckError as error:
                    finished[name] = False
                    failures.append(f"{name}: {error}")
                except Exception as error:
                    finished[name] = False
                    failures.append(f"{name}: {type(error).__name__} in the script: {error}")
                    traceback.print_exc()
    return failures


def check():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    build = ROOT / "build"
    parser.add_argument("--channel", default=str(build / PARTITION), help="the partition's run, with results/")
    parser.add_argument("--scrubwren", default=str(build / TOP), help="the top's run, with results/")
    parser.add_argument("--channel-views", default=str(build / PARTITION / "views"),
                        help="the partition's views that the top was laid out with")
    parser.add_argument("--signoff", default=str(build / "signoff"), help="sign-off outputs, LEVEL/parasitics/*.spef")
    parser.add_argument("--top-signoff", help="sign-off output of the top; default: SIGNOFF/scrubwren")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of LEVEL/MODE.sdc")
    parser.add_argument("--upf", default=str(ROOT / "upf"), help="folder of LEVEL.upf")
    parser.add_argument("--platform", help="default: the flow's ihp-sg13g2 platform, which the layout was made with")
    parser.add_argument("--sram", help="default: the kit's sg13g2_sram, with lef/ and lib/")
    parser.add_argument("--out", default=str(build / "handoff"))
    parser.add_argument("--jobs", type=int, default=2, help="tool sessions at a time, one thread each")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    args.platform = args.platform or os.path.join(flow_home, "platforms/ihp-sg13g2")
    if not args.sram:
        kit = os.environ.get("PDK_ROOT")
        if not kit:
            raise CheckError("PDK_ROOT is not set")
        args.sram = os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_sram")

    handoff = Handoff(args)
    if handoff.out.exists():
        if any(handoff.out.iterdir()) and not (handoff.out / "logs").is_dir():
            raise CheckError(f"{handoff.out} holds files and no logs/, so it is not an earlier hand-off to replace")
        shutil.rmtree(handoff.out)
    for folder in (PARTITION, TOP, BLOCK, "logs"):
        (handoff.out / folder).mkdir(parents=True)

    tasks = {
        "copy": (handoff.copy_inputs, []),
        "gds": (handoff.write_layouts, []),
        "block netlists": (handoff.write_block_netlists, [f"layout {TOP}", f"layout {PARTITION}"]),
        "block models": (handoff.write_block_models, [f"layout {TOP}"] + [f"model {TOP} {corner}" for corner in CORNERS]),
    }
    for level in (PARTITION, TOP):
        tasks[f"layout {level}"] = (lambda level=level: handoff.write_layout(level), [])
        for corner in CORNERS:
            dependencies = ["copy"] + ([f"model {PARTITION} {corner}"] if level == TOP else [])
            tasks[f"model {level} {corner}"] = (lambda level=level, corner=corner: handoff.write_model(level, corner),
                                                dependencies)
    for level in (PARTITION, TOP, BLOCK):
        for mode in MODES[handoff.cell_name(level)]:
            dependencies = [f"layout {level}", "copy"] if level != BLOCK else ["block netlists", "copy"]
            if level == TOP:
                dependencies += [f"model {PARTITION} {corner}" for corner in CORNERS]
            tasks[f"sdc {level} {mode}"] = (lambda level=level, mode=mode: handoff.write_sdc(level, mode), dependencies)

    # every view read back once its level's views are written
    models = {level: [f"model {level} {corner}" for corner in CORNERS] for level in (PARTITION, TOP)}
    written = {PARTITION: [f"layout {PARTITION}", "copy"] + models[PARTITION],
               TOP: [f"layout {TOP}", f"layout {PARTITION}", "copy"] + models[TOP] + models[PARTITION],
               BLOCK: ["block netlists", "block models", "copy"]}
    for level in (PARTITION, TOP, BLOCK):
        tasks[f"read lef {level}"] = (lambda level=level: handoff.read_lef(level), written[level])
        after_lef = written[level] + list({f"read lef {level}", f"read lef {PARTITION}"})
        tasks[f"read gds {level}"] = (lambda level=level: handoff.read_layout(level), after_lef + ["gds"])
        tasks[f"read liberty {level}"] = (lambda level=level: handoff.read_models(level), after_lef)
        tasks[f"read netlist {level}"] = (lambda level=level: handoff.read_netlist(level), after_lef)
        for mode in MODES[handoff.cell_name(level)]:
            tasks[f"read sdc {level} {mode}"] = (
                lambda level=level, mode=mode: handoff.read_constraints(level, mode), after_lef + [f"sdc {level} {mode}"])
        for corner in CORNERS:
            tasks[f"read spef {level} {corner}"] = (
                lambda level=level, corner=corner: handoff.read_physical_parasitics(level, corner), after_lef)
    failures = run_tasks(tasks, max(1, args.jobs)) + handoff.failures
    for level in (PARTITION, TOP, BLOCK):
        handoff.upf_row(level)

    order = {level: index for index, level in enumerate((PARTITION, TOP, BLOCK))}
    views = ["GDS", "LEF", "Liberty", "netlist", "netlist with supplies"] + \
            [f"SPEF {corner}" for corner in CORNERS] + [f"SDC {mode}" for mode in MODES[TOP]] + ["UPF"]
    rows = sorted(handoff.rows, key=lambda row: (order[row[0]], views.index(row[1]) if row[1] in views else 99))
    widths = [max(len(str(row[index])) for row in rows + [("level", "view", "files", "read by", "result", "")])
              for index in range(5)]
    lines = [f"Hand-off views in {handoff.out}", ""]
    header = ("level", "view", "files", "read by", "result", "detail")
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(widths[index]) for index, value in enumerate(row[:5])) + "  " + row[5])
    lines.append("")
    lines += [f"FAIL {text}" for text in failures]
    verdict = f"{NAME} {'FAIL' if failures else 'PASS'}"
    lines.append(verdict)
    (handoff.out / "readback.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:-1]))
    print(f"{verdict}, table {handoff.out / 'readback.txt'}, logs {handoff.logs}")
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
