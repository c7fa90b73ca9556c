#!/usr/bin/env python3
"""TopMetal2 space beside wide lines in a GDS (SG13G2 Layout Rules, TopMetal2, rule TM2.bR).

The rule: where at least one of two TopMetal2 lines is wider than 5.0 um and the two run side by side
for more than 50.0 um, they stand at least 5.0 um apart. The PDK's KLayout deck codes the rule as a
separation check between the layer and its own wide part; KLayout reports nothing for such a pair of
overlapping layers, so that deck passes two 10 um lines 3.33 um apart (tests/own/tm2_lines.py). This
check measures the space within the merged layer instead, by projection, and keeps each pair of
facing edges of which at least one lies on the boundary of a part at least 5.0 um wide.

usage: tm2_wide_space.py GDS --top CELL [--report FILE]
The last line is TM2_WIDE_SPACE PASS or TM2_WIDE_SPACE FAIL: reason; the exit status is 0 only on a pass.
"""
import argparse
import sys
import traceback
from pathlib import Path

NAME = "TM2_WIDE_SPACE"
TOPMETAL2 = (134, 0)
# SG13G2 Layout Rules, TopMetal2: TM2.bR
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
# pairs up to this space are measured, so that the report gives the closest wide-line space
MEASURE_UM = 20.0
SHOWN = 20


class CheckError(Exception):
    pass


def wide_pairs(pya, region, dbu, distance_um):
    """Facing edge pairs of the merged region under distance_um apart over a run of more than RUN_UM,
    with at least one edge on the boundary of a part at least WIDTH_UM wide."""
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = region.sized(-half).sized(half) & region
    wide_edges = wide.edges()
    pairs = region.space_check(int(round(distance_um / dbu)), False, pya.Region.Projection, None,
                               int(round(RUN_UM / dbu)) + 1, None)
    kept = []
    for pair in pairs.each():
        on_wide = False
        for edge in (pair.first, pair.second):
            if (pya.Edges([edge]) & wide_edges).length() > 0:
                on_wide = True
        if on_wide:
            kept.append(pair)
    return kept, wide


def run(gds, top_name, report):
    try:
        import pya
    except ImportError:
        try:
            import klayout.db as pya
        except ImportError as missing:
            raise CheckError(f"the klayout module cannot be imported ({missing}); run with $PYTHON_EXE")
    path = Path(gds)
    if not path.is_file():
        raise CheckError(f"GDS {path} is missing")
    layout = pya.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"the GDS has no cell {top_name}")
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        raise CheckError(f"the GDS has no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    region = pya.Region(top.begin_shapes_rec(layer))
    region.merge()
    if region.is_empty():
        raise CheckError("the top cell holds no TopMetal2 shape")
    dbu = layout.dbu

    measured, wide = wide_pairs(pya, region, dbu, MEASURE_UM)
    if wide.is_empty():
        raise CheckError(f"no TopMetal2 part is {WIDTH_UM} um wide, so the rule judges nothing")
    violations = [pair for pair in measured if pair.distance() * dbu < SPACE_UM - 1e-9]
    closest = min((pair.distance() * dbu for pair in measured), default=None)

    lines = [
        f"{NAME}: {path} cell {top_name}",
        f"rule TM2.bR: space {SPACE_UM} um beside a TopMetal2 line wider than {WIDTH_UM} um over a run of more "
        f"than {RUN_UM} um",
        f"TopMetal2: {region.count()} merged polygons, {wide.count()} wide parts",
        "closest wide-line space over such a run: "
        + (f"{closest:.3f} um" if closest is not None else f"none within {MEASURE_UM} um"),
        f"violations: {len(violations)}",
    ]
    ordered = sorted(violations, key=lambda pair: (pair.bbox().center().y, pair.bbox().center().x))
    for pair in ordered[:SHOWN]:
        box = pair.bbox()
        run_um = max(pair.first.length(), pair.second.length()) * dbu
        lines.append(f"  space {pair.distance() * dbu:.3f} um over {run_um:.2f} um, box ({box.left * dbu:.2f}, "
                     f"{box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if len(ordered) > SHOWN:
        lines.append(f"  and {len(ordered) - SHOWN} more")
    if violations:
        lines.append(f"{NAME} FAIL: {len(violations)} TM2.bR violations, closest {closest:.3f} um")
    else:
        lines.append(f"{NAME} PASS")
    text = "\n".join(lines) + "\n"
    if report:
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text(text)
    sys.stdout.write(text)
    return 1 if violations else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        return run(args.gds, args.top, args.report)
    except CheckError as error:
        message = f"{NAME} FAIL: {error}"
    except Exception:
        traceback.print_exc()
        message = f"{NAME} FAIL: the check stopped on an exception"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(message + "\n")
    print(message)
    return 1


if __name__ == "__main__":
    sys.exit(main())
