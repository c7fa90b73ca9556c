#!/usr/bin/env python3
"""Antenna rules of a GDS by the PDK's KLayout deck, with a diode counted only from the layer that joins it.

usage: antenna_strict.py GDS [--top CELL] [--partition-cell CELL] [--report FILE] [--stock] ...
"""
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "ANTENNA"
DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
TIMEOUT_S = 4 * 3600
# sign-off's closing notes (ihp-sg13g2) let a ratio up to this stand, but the SG13G2 Layout Rules
# (7.1 Antenna Rules) give 200 without a margin, so it is only reported
NOTE_RATIO = 220.0

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_KEY = {}
for rule, layers, keys in (("Ant.b", METALS, METAL_KEYS), ("Ant.e", METALS, METAL_KEYS), ("Ant.d", VIAS, VIA_KEYS),
                           ("Ant.f", VIAS, VIA_KEYS)):
    for layer, key in zip(layers, keys):
        RATIO_KEY[f"{rule}_{layer}"] = key
CATEGORIES = ["Ant.a", "Ant.c"] + list(RATIO_KEY) + ["Ant.g", "Ant.h", "Ant.i"]

# The deck finds a net's diode once every layer is joined, so a driver that only a higher metal
# reaches protects the lower metal too, and such a net is held to the limit with a diode (20000).
# The strict copy holds every net to the limit without one, and lets a diode clear a layer's area
# only from the layer on which it is joined. Each edit must hit exactly once, so a changed deck stops the check.
STRICT_EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    (r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]
SCRIPT_DIR_LINE = r"^ *script_dir = .*$"

# every placement of the named cells in the top, and whether the first of them holds transistors
PROBE = r'''
import pya
layout = pya.Layout()
layout.read(gds)
top = layout.cell(topcell)


def placements(index):
    if index == top.cell_index():
        return [pya.DCplxTrans()]
    found = []
    for parent in layout.cell(index).each_parent_inst():
        for above in placements(parent.parent_cell_index()):
            for trans in parent.child_inst().cell_inst.each_cplx_trans():
                found.append(above * trans.to_itrans(layout.dbu))
    return found


if top is None:
    print("PROBE no_top")
else:
    for position, name in enumerate(cells.split(",")):
        cell = layout.cell(name)
        if cell is None:
            print("PROBE no_cell %s" % name)
            continue
        box = cell.dbbox()
        print("PROBE box %s %.4f %.4f %.4f %.4f" % (name, box.left, box.bottom, box.right, box.top))
        for trans in placements(cell.cell_index()):
            print("PROBE place %s %s" % (name, trans))
        if position == 0:
            gates = 0
            gate_layer = layout.find_layer(5, 0)
            if gate_layer is not None:
                shapes = cell.begin_shapes_rec(gate_layer)
                while not shapes.at_end() and gates < 1000:
                    gates += 1
                    shapes.next()
            print("PROBE gates %d" % gates)
'''


class CheckError(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(os.path.abspath(path))


def stock_deck():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    return require(Path(pdk) / DECK_DIR / "antenna.drc", "the PDK's antenna deck")


def write_strict_deck(stock, target):
    text = stock.read_text()
    for pattern, replace in STRICT_EDITS:
        text, count = re.subn(pattern, replace, text)
        if count != 1:
            raise CheckError(f"the PDK's antenna deck has {count} matches of {pattern}, 1 expected")
    # the copy reads the rule values from beside the PDK's deck
    text, count = re.subn(SCRIPT_DIR_LINE, f"  script_dir = '{stock.parent}'", text, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"the PDK's antenna deck has {count} script_dir lines, 1 expected")
    target.write_text(text)
    return target


def klayout():
    found = shutil.which("klayout")
    if not found:
        raise CheckError("klayout is not on the PATH")
    return found


def run_klayout(command, log, timeout):
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output + f"\ntimed out after {timeout} s\n")
        raise CheckError(f"klayout timed out after {timeout} s, log {log}")
    log.write_text(done.stdout)
    if done.returncode != 0:
        errors = [line for line in done.stdout.splitlines() if line.startswith("ERROR")]
        shown = errors[0] if errors else " / ".join(done.stdout.strip().splitlines()[-3:])
        raise CheckError(f"klayout exited with {done.returncode}, log {log}: {shown}")
    return done.stdout


def probe(binary, gds, top, cells, work, timeout):
    """Placements in the top and local boxes of the named cells, and the GatPoly count of the first."""
    script = work / "probe.py"
    script.write_text(PROBE)
    output = run_klayout([binary, "-b", "-r", str(script), "-rd", f"gds={gds}", "-rd", f"topcell={top}",
                          "-rd", f"cells={','.join(cells)}"], work / "probe.log", timeout)
    found = {"places": {}, "boxes": {}, "gates": None}
    answered = False
    for line in output.splitlines():
        if not line.startswith("PROBE "):
            continue
        answered = True
        fields = line.split()[1:]
        if fields[0] == "no_top":
            raise CheckError(f"{gds} has no cell {top}")
        if fields[0] == "no_cell":
            raise CheckError(f"{gds} has no cell {fields[1]}")
        if fields[0] == "box":
            found["boxes"][fields[1]] = tuple(float(value) for value in fields[2:])
        elif fields[0] == "place":
            found["places"].setdefault(fields[1], []).append(" ".join(fields[2:]))
        elif fields[0] == "gates":
            found["gates"] = int(fields[1])
    if not answered:
        raise CheckError(f"the layout probe gave no answer, log {work / 'probe.log'}")
    for name in cells:
        if not found["places"].get(name):
            raise CheckError(f"cell {name} is not placed in {top}")
    return found


def partition_boxes(found, partition):
    """The partition's outline at each placement, in the top's coordinates, ordered by x."""
    x1, y1, x2, y2 = found["boxes"][partition]
    boxes = []
    for trans in found["places"][partition]:
        corners = [parse_trans(trans)(corner) for corner in ((x1, y1), (x2, y2))]
        boxes.append((min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners),
                      max(y for _, y in corners)))
    return sorted(boxes)


def parse_trans(text):
    """A KLayout transformation string ('r90 *1 10,20', 'm45 5,0') as a function of a point."""
    angle, mirror, scale, dx, dy = 0.0, False, 1.0, 0.0, 0.0
    for token in text.split():
        if token[0] in "rm":
            mirror = token[0] == "m"
            angle = float(token[1:]) * (2 if mirror else 1)
        elif token[0] == "*":
            scale = float(token[1:])
        elif "," in token:
            dx, dy = (float(value) for value in token.split(","))
        else:
            raise CheckError(f"unparsed transformation {text!r} from the layout probe")
    cos, sin = math.cos(math.radians(angle)), math.sin(math.radians(angle))

    def apply(point):
        x, y = point
        if mirror:
            y = -y
        return (dx + scale * (cos * x - sin * y), dy + scale * (sin * x + cos * y))
    return apply


SHAPE = re.compile(r"^(polygon|box|edge|edge-pair|path): \((.*)\)$")
TAGGED = re.compile(r"^\[#(\w+)\] (float|int|text|string): (.*)$")


def parse_report(path):
    """Categories with their descriptions, and every item with its cell, local centre and tagged values."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path} is no report database: {error}")
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            descriptions[name] = category.findtext("description") or ""
    for cell in root.findall("cells/cell"):
        if cell.findtext("variant"):
            raise CheckError(f"the report holds a variant of cell {cell.findtext('name')}, which this script does not place")

    items = []
    for item in root.findall("items/item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        shapes = []
        values = {}
        for value in item.findall("values/value"):
            text = (value.text or "").strip()
            shape = SHAPE.match(text)
            tagged = TAGGED.match(text)
            if shape:
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape.group(2))]
                if not numbers or len(numbers) % 2:
                    raise CheckError(f"unparsed shape in {category}: {text}")
                shapes.append(list(zip(numbers[::2], numbers[1::2])))
            elif tagged:
                values[tagged.group(1)] = float(tagged.group(3)) if tagged.group(2) in ("float", "int") \
                    else tagged.group(3)
            else:
                raise CheckError(f"unparsed value in {category}: {text!r}")
        if not category or not cell or not shapes:
            raise CheckError(f"an item of category {category!r} in cell {cell!r} has no shape")
        points = [point for shape in shapes for point in shape]
        centre = ((min(x for x, _ in points) + max(x for x, _ in points)) / 2,
                  (min(y for _, y in points) + max(y for _, y in points)) / 2)
        items.append({"category": category, "cell": cell, "centre": centre, "values": values})
    return descriptions, items


def limit_of(description):
    found = re.search(r"[=:]\s*(\d+(?:\.\d+)?)\.?\s*$", description)
    return float(found.group(1)) if found else None


def side_of(location, boxes):
    x, y = location
    for index, (x1, y1, x2, y2) in enumerate(boxes):
        if x1 <= x <= x2 and y1 <= y <= y2:
            return f"partition {index}"
    return "top"


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="scrubwren")
    parser.add_argument("--partition-cell", default="channel",
                        help="hardened block whose layout must be in the GDS; 'none' for a layout without one")
    parser.add_argument("--report", default=None)
    parser.add_argument("--work", default=None, help="folder for the deck, the report database and the logs")
    parser.add_argument("--stock", action="store_true", help="the PDK's deck unchanged, for comparison")
    parser.add_argument("--threads", type=int, default=2, choices=[1, 2])
    parser.add_argument("--timeout", type=int, default=TIMEOUT_S, help="seconds")
    args = parser.parse_args()

    kind = "stock" if args.stock else "strict"
    gds = require(args.gds, "GDS")
    work = Path(args.work) if args.work else ROOT / "build" / f"antenna_{kind}"
    work.mkdir(parents=True, exist_ok=True)
    work = Path(os.path.abspath(work))
    report = Path(args.report) if args.report else work / "antenna.txt"
    binary = klayout()
    stock = stock_deck()
    deck = stock if args.stock else write_strict_deck(stock, work / "antenna_strict.drc")

    # the partition's full layout must be in, or its side of every net goes unchecked
    places = {args.top: ["r0 *1 0,0"]}
    boxes = []
    if args.partition_cell != "none":
        found = probe(binary, gds, args.top, [args.partition_cell], work, args.timeout)
        if not found["gates"]:
            raise CheckError(f"cell {args.partition_cell} holds no GatPoly: its layout is missing from {gds}")
        places.update(found["places"])
        boxes = partition_boxes(found, args.partition_cell)

    database = work / "antenna.lyrdb"
    if database.exists():
        database.unlink()
    started = time.time()
    run_klayout([binary, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                 "-rd", f"report={database}", "-rd", f"threads={args.threads}"], work / "klayout.log",
                args.timeout)
    minutes = (time.time() - started) / 60
    if not database.is_file():
        raise CheckError(f"klayout wrote no report database {database}")
    descriptions, items = parse_report(database)
    missing = [name for name in CATEGORIES if name not in descriptions]
    if missing:
        raise CheckError(f"the report database lacks the rules {', '.join(missing)}: the deck did not run through")

    # An item in a cell below the top stands for every placement of that cell, though the report
    # names only one of them.
    unplaced = sorted({item["cell"] for item in items} - set(places))
    if unplaced:
        places.update(probe(binary, gds, args.top, unplaced, work, args.timeout)["places"])
    locations = {}
    for item in items:
        ratio = item["values"].get(RATIO_KEY.get(item["category"], ""))
        item["ratio"] = ratio
        item["locations"] = [parse_trans(trans)(item["centre"]) for trans in places[item["cell"]]]
        for x, y in item["locations"]:
            entry = locations.setdefault((round(x, 3), round(y, 3)), {"rules": [], "ratio": None, "cell": item["cell"]})
            entry["rules"].append(item["category"])
            if ratio is not None and (entry["ratio"] is None or ratio > entry["ratio"]):
                entry["ratio"] = ratio

    lines = [f"{NAME} {kind} deck on {gds}, top cell {args.top}",
             f"deck {deck}" + ("" if args.stock else f" (edited from {stock})"),
             f"report database {database}, {minutes:.1f} min with {args.threads} threads", ""]
    if boxes:
        lines.append(f"{args.partition_cell} layout placed {len(boxes)} times, numbered from the left:")
        lines += [f"  partition {index} ({x1:.2f},{y1:.2f}) to ({x2:.2f},{y2:.2f})"
                  for index, (x1, y1, x2, y2) in enumerate(boxes)]
        lines.append("")

    failures = []
    unknown = sorted({item["category"] for item in items} - set(CATEGORIES))
    if unknown:
        failures.append(f"rules not known to this script: {', '.join(unknown)}")
    lines.append(f"{'rule':18} {'limit':>8} {'items':>6} {'in top':>7} {'worst ratio':>12}")
    worst = None
    for name in CATEGORIES + unknown:
        found = [item for item in items if item["category"] == name]
        placed = sum(len(item["locations"]) for item in found)
        ratios = [item["ratio"] for item in found if item["ratio"] is not None]
        if name in RATIO_KEY and len(ratios) != len(found):
            failures.append(f"{name}: {len(found) - len(ratios)} items without their ratio {RATIO_KEY[name]}")
        limit = limit_of(descriptions.get(name, ""))
        high = max(ratios) if ratios else None
        if high is not None and (worst is None or high > worst[0]):
            worst = (high, name)
        lines.append(f"{name:18} {limit if limit is not None else '-':>8} {len(found):6d} {placed:7d} "
                     f"{f'{high:.1f}' if high is not None else '-':>12}")
        if found:
            failures.append(f"{name}: {placed} in the top ({len(found)} items)"
                            + (f", worst ratio {high:.1f} against {limit}" if high is not None else ""))

    if items:
        lines += ["", f"{len(locations)} shapes in the top, gate polygons for the ratio rules (centres, um)",
                  f"{'x':>10} {'y':>10} {'ratio':>7} {'<=220':>5}  {'side':11} {'cell':12} rules"]
        for (x, y), entry in sorted(locations.items(), key=lambda pair: (-(pair[1]["ratio"] or 0), pair[0])):
            ratio = entry["ratio"]
            within = "-" if ratio is None else ("yes" if ratio <= NOTE_RATIO else "no")
            side = side_of((x, y), boxes)
            lines.append(f"{x:10.3f} {y:10.3f} {f'{ratio:.1f}' if ratio is not None else '-':>7} {within:>5}  "
                         f"{side:11} {entry['cell']:12} {' '.join(entry['rules'])}")
    lines.append("")
    if worst:
        print(f"FIGURE antenna_{kind}_worst_ratio {worst[0]:.1f}")
        lines.append(f"worst ratio {worst[0]:.1f} ({worst[1]}) against the layout rules' 200; "
                     f"sign-off's closing notes would let up to {NOTE_RATIO:.0f} stand")
    print(f"FIGURE antenna_{kind}_shapes {len(locations)}")
    lines += [f"FAIL {text}" for text in failures]
    verdict = f"{NAME} {'FAIL' if failures else 'PASS'} ({kind} deck)"
    lines.append(verdict)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    for text in failures:
        print(f"{NAME} FAIL: {text}")
    print(f"{verdict}, report {report}")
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
