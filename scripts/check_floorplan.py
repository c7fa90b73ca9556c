#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets of the specification.

usage: check_floorplan.py channel|scrubwren LEVEL_BUILD_DIR [DATABASE]
"""

import os
import re
import sys

try:
    import odb
except ImportError:
    # the database reader lives in OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LEVELS = {
    "channel": {
        "utilization": 54.0,
        "chains": {"clk": [0, 1, 2, 3]},
        "top_signal_layer": "TopMetal1",
        "top_supply_layer": "TopMetal1",
    },
    "scrubwren": {
        "utilization": 52.0,
        "chains": {"clk": [16, 17, 18, 19], "ring_clk": [20]},
        "top_signal_layer": "TopMetal1",
        "top_supply_layer": "TopMetal2",
    },
}

HALO_UM = 10.0
# the specification's outline: about 3:1, with channels between partitions no wider than 30 um
ASPECT_RANGE = (2.9, 3.1)
CHANNEL_MAX_UM = 30.0
SIZING_TOLERANCE = 1.0
# scan twins, tie cells and the placer's repairs add area after the core is sized
GROWTH_ALLOWANCE = 12.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

results = []
level_name = ""


def listed_misses():
    """Keys of the project's own rows in signoff/pending, those without a colon."""
    path = os.path.join(ROOT, "signoff", "pending")
    if not os.path.exists(path):
        return set()
    with open(path) as rows:
        keys = [line.split()[0] for line in rows if line.strip() and not line.startswith("#")]
    return {key for key in keys if ":" not in key}


def check(name, passed, detail):
    # a miss listed in signoff/pending under floorplan-LEVEL-ITEM is printed and does not fail the run
    key = f"floorplan-{level_name}-{name.replace(' ', '-')}"
    if not passed and key in listed_misses():
        results.append(True)
        print(f"MISS {name}: {detail} (listed in signoff/pending as {key})")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def um(value):
    return value / 1000.0


def flow_setting(level, name):
    value = None
    for path in (os.path.join(ROOT, "flow/lib/settings.mk"), os.path.join(ROOT, "flow", level, "config.mk")):
        with open(path) as handle:
            for line in handle:
                match = re.match(rf"\s*export\s+{name}\s*\??=\s*(.*?)\s*$", line)
                if match:
                    value = match.group(1)
    return value


def synthesized_area(build_dir):
    path = os.path.join(build_dir, "reports", "synth_cells.txt")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"(\d+) cells, (\d+) um2 of cells, (\d+) um2 of macros", text)
    if not match:
        raise ValueError(f"{path} has no cell summary")
    return int(match.group(1)), float(match.group(2)), float(match.group(3))


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def rows_box(block):
    """Where the level's cells can go; at the top the strip alone, not the trunk's column below it."""
    boxes = [row.getBBox() for row in block.getRows()]
    widest = max(box.xMax() - box.xMin() for box in boxes)
    if block.getName() == "scrubwren":
        bottom = min(box.yMin() for box in boxes if box.xMax() - box.xMin() > widest / 2)
        boxes = [box for box in boxes if box.yMin() >= bottom]
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def check_utilization(block, build_dir, target):
    """Cells and macros over the area where the level's cells can go: the bounding box of its rows."""
    x1, y1, x2, y2 = rows_box(block)
    placeable = um(x2 - x1) * um(y2 - y1)
    placed_cells = 0.0
    placed_count = 0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            bbox = inst.getBBox()
            if bbox.xMin() >= x1 and bbox.xMax() <= x2 and bbox.yMin() >= y1 and bbox.yMax() <= y2:
                macros += size
        elif not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "CORE_ANTENNACELL"):
            placed_cells += size
            placed_count += 1
    cells, cell_area, _ = synthesized_area(build_dir)
    sizing = 100.0 * (cell_area + macros) / placeable
    placed = 100.0 * (placed_cells + macros) / placeable
    check("utilization at sizing", abs(sizing - target) <= SIZING_TOLERANCE,
          f"{sizing:.1f}% of {placeable:.0f} um2 from {cells} synthesized cells, target {target:.0f}%")
    check("utilization placed", target <= placed <= target + GROWTH_ALLOWANCE,
          f"{placed:.1f}%, allowed {target:.0f}% to {target + GROWTH_ALLOWANCE:.0f}%")
    # logic, tree and repair cells, without fill, taps and antenna diodes
    print(f"INFO placed cells: {placed_count}, {placed_cells:.0f} um2")


def check_macros(block):
    """Macros in the rows' area carry a halo; blocks outside it, the partitions, keep the rows away."""
    halo = int(HALO_UM * 1000)
    rows = [row.getBBox() for row in block.getRows()]
    x1, y1, x2, y2 = rows_box(block)
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        orient = inst.getOrient()
        check(f"orientation {name}", orient in ("R0", "MX"), orient)
        bbox = inst.getBBox()
        keep_out = (bbox.xMin() - halo, bbox.yMin() - halo, bbox.xMax() + halo, bbox.yMax() + halo)
        inside = [row for row in rows
                  if row.xMin() < keep_out[2] and row.xMax() > keep_out[0] and row.yMin() < keep_out[3] and row.yMax() > keep_out[1]]
        within = bbox.xMin() >= x1 and bbox.xMax() <= x2 and bbox.yMin() >= y1 and bbox.yMax() <= y2
        if not within:
            check(f"keep-out {name}", not inside, f"{len(inside)} rows within {HALO_UM:.0f} um")
            continue
        box = inst.getHalo()
        if box is None:
            check(f"halo {name}", False, "no halo")
            continue
        margins = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        check(f"halo {name}", min(margins) >= halo and not inside,
              f"{um(min(margins)):.1f} um, {len(inside)} rows inside the keep-out")

def check_outline(block):
    """The block's aspect ratio, the partitions in one row along the south edge, the channels between
    them, and nothing but the trunk's buffers and the southwest ports' repeaters below the strip."""
    die = block.getDieArea()
    aspect = (die.xMax() - die.xMin()) / (die.yMax() - die.yMin())
    check("aspect ratio", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
          f"{um(die.xMax() - die.xMin()):.2f} x {um(die.yMax() - die.yMin()):.2f} um, {aspect:.2f}:1, "
          f"allowed {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    partitions = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "channel"),
                        key=lambda box: box.xMin())
    check("partitions", len(partitions) == 4 and all(box.yMin() == die.yMin() for box in partitions),
          f"{len(partitions)} on the south edge")
    gaps = [um(right.xMin() - left.xMax()) for left, right in zip(partitions, partitions[1:])]
    check("channel width", bool(gaps) and all(0 < gap <= CHANNEL_MAX_UM for gap in gaps),
          f"{', '.join(f'{gap:.2f}' for gap in gaps)} um, at most {CHANNEL_MAX_UM:.0f}")
    strip_bottom = rows_box(block)[1]
    below = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or inst.getBBox().yMax() > strip_bottom:
            continue
        if not re.match(r"sg13g2_(buf|inv|dlygate|antennanp)", master.getName()):
            below.append(inst.getName())
    check("below the strip", not below, f"{len(below)} cells other than buffers and diodes, first {below[:3]}")


# read registers stand at their memory's pins, no further than this from the pin that feeds them
READ_DISTANCE_UM = 100.0


def read_registers(inst):
    """Flops whose data input a memory's read data reaches through buffers only, each with its pin."""
    found = []
    frontier = [(iterm, iterm.getNet()) for iterm in inst.getITerms()
                if iterm.getMTerm().getName().startswith("A_DOUT") and iterm.getNet() is not None]
    seen = set()
    while frontier:
        pin, net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for load in net.getITerms():
            if load.getMTerm().getIoType() != "INPUT":
                continue
            cell = load.getInst()
            if cell.getMaster().getName().startswith("sg13g2_buf_"):
                output = cell.findITerm("X")
                if output is not None and output.getNet() is not None:
                    frontier.append((pin, output.getNet()))
            elif cell.findITerm("CLK") is not None and load.getMTerm().getName() == "D":
                found.append((cell, pin))
    return found


def check_read_registers(block):
    """Every memory's read data goes straight into registers placed at its pins."""
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or not any(m.getName().startswith("A_DOUT") for m in master.getMTerms()):
            continue
        registers = read_registers(inst)
        far = []
        for register, pin in registers:
            found, pin_x, pin_y = pin.getAvgXY()
            x, y = register.getLocation()
            distance = um(abs(x - pin_x) + abs(y - pin_y))
            if distance > READ_DISTANCE_UM:
                far.append((distance, register.getName()))
        detail = f"{len(registers)} registers, {len(far)} further than {READ_DISTANCE_UM:.0f} um from their pin"
        if far:
            distance, name = max(far)
            detail += f", furthest {name} at {distance:.0f} um"
        check(f"read registers {inst.getName()}", bool(registers) and not far, detail)


def edge_of(bterm, die):
    box = bterm.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    sides = {"west": x - die.xMin(), "east": die.xMax() - x, "south": y - die.yMin(), "north": die.yMax() - y}
    return min(sides, key=sides.get), x, y


def check_pins(block, level):
    die = block.getDieArea()
    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        if bterm.getFirstPinPlacementStatus() == "NONE":
            wrong.append(f"{name} unplaced")
            continue
        edge, x, y = edge_of(bterm, die)
        if level == "channel":
            good = edge == "north" and x - die.xMin() < 0.3 * width
            where = "the west end of the north edge"
        elif name.startswith("smp_"):
            good, where = edge == "west", "west"
        elif name.startswith(("mac_", "rng_")):
            good, where = edge == "north", "north"
        elif name.startswith("sym_"):
            good, where = edge == "east", "east"
        else:
            near = 200000
            good = (edge == "west" and y - die.yMin() < near) or (edge == "south" and x - die.xMin() < near)
            where = "southwest"
        if not good:
            wrong.append(f"{name} on the {edge} edge, wanted {where}")
    check("pin sides", not wrong, "; ".join(wrong[:8]) if wrong else "every signal pin on its edge")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getMTerm().getIoType() == "INPUT"]


def driver(net):
    for iterm in net.getITerms():
        if iterm.getMTerm().getIoType() == "OUTPUT":
            return iterm
    return None


def is_buffer(inst):
    """Buffers and the delay cells that hold repair puts in a chain after routing."""
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        net = None
        for pin in ("CLK", "A0", "A"):
            input_pin = inst.findITerm(pin)
            if input_pin is not None:
                net = input_pin.getNet()
                break
    return ""


def next_in_chain(net, scan_out):
    """The scan pin or scan output that a net reaches, through the buffers that repair put on it."""
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == scan_out for bterm in net.getBTerms()):
            return "end"
        for iterm in loads(net):
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" or (inst.getMaster().isBlock() and pin.startswith("scan_in")):
                return inst
            if is_buffer(inst):
                pending.append(inst.findITerm("X").getNet())
    return None


def trace_chain(block, index):
    """Flops from scan_in[index] to scan_out[index]; None where the chain breaks."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    flops = []
    for _ in range(100000):
        step = next_in_chain(net, f"scan_out[{index}]")
        if step == "end":
            return flops
        if step is None:
            return None
        flops.append(step)
        if step.getMaster().isBlock():
            return flops
        net = step.findITerm("Q").getNet()
    return None


def first_stage(inst):
    net = inst.findITerm("Q").getNet()
    functional = [iterm for iterm in loads(net) if iterm.getMTerm().getName() != "SCD"]
    return len(functional) == 1 and functional[0].getMTerm().getName() == "D"


def check_scan(block, level):
    expected = LEVELS[level]["chains"]
    total = 0
    for clock, indices in expected.items():
        for index in indices:
            flops = trace_chain(block, index)
            if not flops:
                check(f"scan chain {index}", False, "not stitched from scan_in to scan_out")
                continue
            roots = {clock_root(flop.findITerm("CLK")) for flop in flops}
            ends_badly = first_stage(flops[-1])
            check(f"scan chain {index}", roots == {clock} and not ends_badly,
                  f"{len(flops)} flops on {', '.join(sorted(roots))}"
                  + (f", ends on {flops[-1].getName()}, a first stage" if ends_badly else ""))
            total += 1
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    unstitched = [inst.getName() for inst in scan_flops if inst.findITerm("SCD").getNet() is None]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.findITerm("CLK") is not None and inst.findITerm("D") is not None and inst.findITerm("SCD") is None
             and inst.getMaster().getName().startswith("sg13g2_df")]
    wanted = sum(len(indices) for indices in expected.values())
    check("scan chains", total == wanted and not unstitched and not plain,
          f"{total} of {wanted} chains, {len(scan_flops)} scan flops, {len(unstitched)} unstitched, {len(plain)} without scan")


def check_layers(block, level):
    limits = LEVELS[level]
    setting = flow_setting(level, "MAX_ROUTING_LAYER")
    check("routing layer setting", setting in LAYERS and LAYERS.index(setting) <= LAYERS.index(limits["top_signal_layer"]),
          f"MAX_ROUTING_LAYER {setting}, limit {limits['top_signal_layer']}")
    signal_limit = LAYERS.index(limits["top_signal_layer"])
    supply_limit = LAYERS.index(limits["top_supply_layer"])
    wrong = []
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer in LAYERS and LAYERS.index(layer) > (supply_limit if supply else signal_limit):
                    wrong.append(f"pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        limit = supply_limit if supply else signal_limit
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if not box.isVia() else None
                if layer in LAYERS and LAYERS.index(layer) > limit:
                    wrong.append(f"{net.getName()} on {layer}")
                    break
    check("routing layers", not wrong, "; ".join(sorted(set(wrong))[:8]) if wrong else
          f"signals up to {limits['top_signal_layer']}, supplies up to {limits['top_supply_layer']}")


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in LEVELS:
        print(__doc__.strip().splitlines()[-1])
        sys.exit(2)
    global level_name
    level, build_dir = sys.argv[1], sys.argv[2]
    level_name = level
    # the placed database by default; the routed one for the final figures
    database = os.path.join(build_dir, "results", sys.argv[3] if len(sys.argv) == 4 else "3_place.odb")
    if not os.path.exists(database):
        print(f"FAIL no database at {database}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    checks = [
        lambda: check_utilization(block, build_dir, LEVELS[level]["utilization"]),
        lambda: check_macros(block),
        lambda: check_read_registers(block),
        lambda: check_pins(block, level),
        lambda: check_scan(block, level),
        lambda: check_layers(block, level),
    ]
    if level == "scrubwren":
        checks.append(lambda: check_outline(block))
    for run in checks:
        try:
            run()
        except Exception as error:
            check("check could not run", False, repr(error))
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
