#!/usr/bin/env python3
"""Static IR drop of each rail summed over scrubwren and its channel partitions at 1.25 times the workload's power,
with a map of each rail.

usage: ir_sum.py [--top DIR] [--partition DIR] [--images DIR] ...
"""
import argparse
import csv
import os
import re
import struct
import sys
import traceback
import zlib
from pathlib import Path

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
NAME = "IR_SUM"
SUPPLY_V = 1.2
NOMINAL_V = {"VDD": SUPPLY_V, "VDD_CH": SUPPLY_V, "VSS": 0.0}
PARTITION_RAILS = ["VDD_CH", "VSS"]
POWER_SCALE = 1.25
LIMIT_MV = 0.02 * SUPPLY_V * 1000.0
# the voltage files carry six decimals, so a node may read 1 uV beyond its rail
ROUNDING_V = 2e-6
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

MAP_WIDTH = 1600
TITLE_HEIGHT = 30
BAR_MARGIN = 120
EMPTY = -1.0
VIRIDIS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)),
           (1.0, (253, 231, 37))]
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "x": "00000 00000 10001 01010 00100 01010 10001",
}


class CheckError(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


def read_voltages(path, net):
    """Instance names, x and y in um, and drop in V of every node of a voltage file."""
    names = []
    points = []
    nominal = NOMINAL_V[net]
    with open(require(path, f"{net} voltage file"), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            raise CheckError(f"{path} starts with {header}, expected {HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise CheckError(f"{path} line {number} has {len(row)} fields: {','.join(row)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise CheckError(f"{path} line {number} is not numeric: {','.join(row)}") from None
            names.append(row[0])
            points.append((x, y, nominal - volts if nominal > 0 else volts))
    if not points:
        raise CheckError(f"{path} has no nodes")
    values = np.array(points)
    lowest = values[:, 2].min()
    if lowest < -ROUNDING_V:
        raise CheckError(f"{path} has a node {-lowest * 1000:.3f} mV beyond the {nominal} V rail")
    values[:, 2] = np.maximum(values[:, 2], 0.0)
    return names, values


def read_def(path):
    """Die area in um and {component: (master, x, y, orientation)}."""
    units = None
    die = None
    components = {}
    statement = ""
    inside = False
    with open(require(path, "DEF")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise CheckError(f"{path}: only a rectangular die is read, found {line.strip()}")
                die = numbers
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if match:
                        name, master, x, y, orientation = match.groups()
                        components[name.replace("\\", "")] = (master, float(x), float(y), orientation)
                    statement = ""
    if units is None or die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    return [value / units for value in die], {name: (master, x / units, y / units, orientation)
                                              for name, (master, x, y, orientation) in components.items()}


def place(points, size, origin, orientation):
    """Partition coordinates in the top's frame, by DEF orientation."""
    width, height = size
    x, y = points[:, 0], points[:, 1]
    transforms = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in transforms:
        raise CheckError(f"unknown orientation {orientation}")
    placed = points.copy()
    placed[:, 0] = transforms[orientation][0] + origin[0]
    placed[:, 1] = transforms[orientation][1] + origin[1]
    return placed


def colours(fractions):
    stops = np.array([stop for stop, _ in VIRIDIS])
    table = np.array([colour for _, colour in VIRIDIS], dtype=float)
    rgb = np.stack([np.interp(fractions, stops, table[:, channel]) for channel in range(3)], axis=-1)
    return rgb.round().astype(np.uint8)


def draw_text(image, text, left, top, scale=2, colour=(0, 0, 0)):
    for index, char in enumerate(text):
        rows = GLYPHS[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (index * 6 + column) * scale
                    y = top + row * scale
                    image[y:y + scale, x:x + scale] = colour


def draw_box(image, box, colour):
    x1, y1, x2, y2 = box
    image[y1:y2 + 1, [x1, x2]] = colour
    image[[y1, y2], x1:x2 + 1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
                           + chunk(b"IEND", b""))


def draw_map(path, net, points, die, boxes, peak_mv):
    """Each pixel takes the largest drop of its nodes, and empty pixels beside nodes take their neighbours'."""
    x0, y0, x1, y1 = die
    scale = MAP_WIDTH / (x1 - x0)
    width = MAP_WIDTH
    height = max(1, int(round((y1 - y0) * scale)))
    columns = np.clip(((points[:, 0] - x0) * scale).astype(int), 0, width - 1)
    rows = np.clip(((y1 - points[:, 1]) * scale).astype(int), 0, height - 1)
    grid = np.full(height * width, EMPTY)
    np.maximum.at(grid, rows * width + columns, points[:, 2])
    grid = grid.reshape(height, width)

    # cell rows are about 1.4 pixels apart, so close the gaps between them
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=EMPTY)
        neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid == EMPTY, neighbours, grid)

    image = np.full((TITLE_HEIGHT + height + 10, width + BAR_MARGIN, 3), 255, dtype=np.uint8)
    top = peak_mv if peak_mv > 0 else 1.0
    filled = grid != EMPTY
    drawn = image[TITLE_HEIGHT:TITLE_HEIGHT + height, :width]
    drawn[filled] = colours(np.clip(grid[filled] * 1000.0 / top, 0.0, 1.0))

    for bx0, by0, bx1, by1 in boxes:
        box = (int((bx0 - x0) * scale), TITLE_HEIGHT + int((y1 - by1) * scale),
               min(width - 1, int((bx1 - x0) * scale)), TITLE_HEIGHT + min(height - 1, int((y1 - by0) * scale)))
        draw_box(image, box, (128, 128, 128))
    draw_box(image, (0, TITLE_HEIGHT, width - 1, TITLE_HEIGHT + height - 1), (64, 64, 64))

    bar_left = width + 16
    bar = colours(np.linspace(1.0, 0.0, height))
    image[TITLE_HEIGHT:TITLE_HEIGHT + height, bar_left:bar_left + 20] = bar[:, None, :]
    draw_text(image, f"{peak_mv:.2f}", bar_left + 26, TITLE_HEIGHT)
    draw_text(image, "0", bar_left + 26, TITLE_HEIGHT + height - 14)
    draw_text(image, "mV", bar_left + 26, TITLE_HEIGHT + height // 2 - 7)
    draw_text(image, f"{net}  max {peak_mv:.3f} mV  1.25x", 8, 8)
    write_png(path, image)


def rail(net, top_ir, partition_ir, instances, components, partition_die):
    """Every node of the rail in the top's frame with its summed drop at 1.25 times the power, and the parts of
    the worst sum in mV."""
    names, top_points = read_voltages(top_ir / f"{net}.voltage.csv", net)
    layers = [top_points]
    worst_pins = 0.0
    worst_instance = "-"
    partition_worst = None
    if net in PARTITION_RAILS:
        _, partition_points = read_voltages(partition_ir / f"{net}.voltage.csv", net)
        partition_worst = partition_points[:, 2].max()
        size = (partition_die[2] - partition_die[0], partition_die[3] - partition_die[1])
        local = partition_points - [partition_die[0], partition_die[1], 0.0]
        owners = np.array(names)
        for name in instances:
            pins = top_points[owners == name]
            if not len(pins):
                raise CheckError(f"the top's {net} voltage file has no supply pin of {name}")
            pin_drop = pins[:, 2].max()
            if pin_drop >= worst_pins:
                worst_pins, worst_instance = pin_drop, name
            _, x, y, orientation = components[name]
            placed = place(local, size, (x, y), orientation)
            placed[:, 2] += pin_drop
            layers.append(placed)
    summed = np.concatenate(layers)
    summed[:, 2] *= POWER_SCALE
    return (summed, top_points[:, 2].max() * 1000.0, worst_pins * 1000.0, worst_instance,
            None if partition_worst is None else partition_worst * 1000.0)


def check():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default=str(ROOT / "build/signoff/scrubwren"), help="sign-off output of the top")
    parser.add_argument("--partition", default=str(ROOT / "build/signoff/channel"), help="sign-off output of the partition")
    parser.add_argument("--top-ir", help="folder of NET.voltage.csv; default: TOP/ir")
    parser.add_argument("--partition-ir", help="folder of NET.voltage.csv; default: PARTITION/ir")
    parser.add_argument("--top-def", help="default: TOP/layout/final.def")
    parser.add_argument("--partition-def", help="default: PARTITION/layout/final.def")
    parser.add_argument("--partition-module", default="channel")
    parser.add_argument("--images", default=str(ROOT / "build/ir_sum"), help="folder for NET.png")
    args = parser.parse_args()

    top_ir = Path(args.top_ir or Path(args.top) / "ir")
    partition_ir = Path(args.partition_ir or Path(args.partition) / "ir")
    die, components = read_def(args.top_def or Path(args.top) / "layout/final.def")
    partition_die, _ = read_def(args.partition_def or Path(args.partition) / "layout/final.def")
    instances = sorted(name for name, (master, *_) in components.items() if master == args.partition_module)
    if not instances:
        raise CheckError(f"the top's DEF places no instance of {args.partition_module}")
    size = (partition_die[2] - partition_die[0], partition_die[3] - partition_die[1])
    boxes = []
    for name in instances:
        _, x, y, orientation = components[name]
        corners = place(np.array([[0.0, 0.0, 0.0], [size[0], size[1], 0.0]]), size, (x, y), orientation)
        boxes.append((corners[:, 0].min(), corners[:, 1].min(), corners[:, 0].max(), corners[:, 1].max()))

    rails = {net: rail(net, top_ir, partition_ir, instances, components, partition_die) for net in NOMINAL_V}

    images = Path(args.images)
    images.mkdir(parents=True, exist_ok=True)
    failures = []
    print(f"{'rail':7} {'top mV':>8} {'at pins mV':>11} {'instance':11} {'partition mV':>13} "
          f"{'sum mV':>8} {'x1.25 mV':>9} {'limit mV':>9}  state")
    for net, (summed, top_mv, pins_mv, instance, partition_mv) in rails.items():
        scaled_mv = summed[:, 2].max() * 1000.0
        state = "pass" if scaled_mv <= LIMIT_MV else "FAIL"
        if state == "FAIL":
            failures.append(f"{net} drop {scaled_mv:.3f} mV over {LIMIT_MV:.1f} mV")
        shared = partition_mv is not None
        print(f"{net:7} {top_mv:8.3f} {f'{pins_mv:.3f}' if shared else '-':>11} {instance if shared else '-':11} "
              f"{f'{partition_mv:.3f}' if shared else '-':>13} {scaled_mv / POWER_SCALE:8.3f} {scaled_mv:9.3f} "
              f"{LIMIT_MV:9.1f}  {state}")
        draw_map(images / f"{net}.png", net, summed, die, boxes, scaled_mv)
    for net, (summed, *_) in rails.items():
        print(f"FIGURE ir_sum_{net}_mv {summed[:, 2].max() * 1000.0:.3f}")
    print(f"{NAME}: maps in {images}")
    for text in failures:
        print(f"{NAME} FAIL: {text}")
    if failures:
        sys.exit(1)
    print(f"{NAME} PASS")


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
