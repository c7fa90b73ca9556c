#!/usr/bin/env python3
"""Slew at every pin of the clock network on the final layout, against the SDC's clock-path limit, in OpenSTA.

usage: clock_slew.py [--build DIR] [--levels LEVEL ...] [--report FILE] ...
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

ROOT = Path(__file__).resolve().parent.parent
NAME = "CLOCK_SLEW"
TOP = "scrubwren"
PARTITION = "channel"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = {PARTITION: ["func", "shift"], TOP: ["func", "chanoff", "shift"]}
# extraction leaves a few drivers without parasitics at most; more means the netlist and SPEF disagree
SPEF_WARNING_LIMIT = 10
SESSION_TIMEOUT_S = 3600


class CheckError(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(os.path.abspath(path))


def modules(netlist):
    with open(netlist) as handle:
        return re.findall(r"^\s*module\s+(\S+)", handle.read(), re.MULTILINE)


def instances_of(netlist, module):
    with open(netlist) as handle:
        found = re.findall(rf"^\s*{re.escape(module)}\s+(\S+)\s*\(", handle.read(), re.MULTILINE)
    return [name.lstrip("\\") for name in found]


def macro_cells(netlists):
    cells = set()
    for netlist in netlists:
        with open(netlist) as handle:
            cells.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", handle.read(), re.MULTILINE))
    return sorted(cells)


def liberty(args, corner, cells):
    libraries = [require(Path(args.stdcell_liberty) / f"sg13g2_stdcell_{corner}.lib", "standard-cell Liberty")]
    # the kit's SRAM views are characterised at -55 C for the fast corner, so match on process and voltage alone
    process_voltage = "_".join(corner.split("_")[:2])
    for cell in cells:
        found = sorted(Path(args.sram_liberty).glob(f"{cell}_{process_voltage}_*.lib"))
        if len(found) != 1:
            raise CheckError(f"expected one Liberty of {cell} at {process_voltage} in {args.sram_liberty}, found {len(found)}")
        libraries.append(found[0])
    return libraries


def parasitics(folder, corner, what):
    return require(Path(folder) / f"{corner}.spef", f"{what} parasitics")


def parse_log(text):
    """Records of the Tcl part, warnings, and lines that are neither."""
    records = []
    warnings = []
    unparsed = []
    for line in text.splitlines():
        if not line.strip():
            continue
        if line.startswith("SLEW "):
            records.append(line.split()[1:])
        elif re.match(r"Warning( \d+)?:", line):
            warnings.append(line)
        else:
            unparsed.append(line)
    return records, warnings, unparsed


def run_session(level, session, work, sta, shown):
    mode, corner = session
    stem = f"{level['name']}_{mode}_{corner}"
    spef = ["-", str(level["spef"][corner][0])]
    for instance in level["instances"]:
        spef += [instance, str(level["spef"][corner][1])]
    environment = dict(os.environ)
    environment.update({
        "SLEW_TOP": level["module"],
        "SLEW_INSTANCES": " ".join(level["instances"]),
        "SLEW_LIBERTY": " ".join(str(path) for path in level["liberty"][corner]),
        "SLEW_NETLISTS": " ".join(str(path) for path in level["netlists"]),
        "SLEW_SPEF": " ".join(spef),
        "SLEW_SDC": str(level["sdc"][mode]),
        "SLEW_WRITTEN_SDC": str(work / f"{stem}.sdc"),
        "SLEW_PINS": str(work / f"{stem}.pins"),
        "SLEW_SHOWN": str(shown),
    })
    command = [sta, "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts/clock_slew.tcl")]
    log = work / f"{stem}.log"
    try:
        done = subprocess.run(command, env=environment, cwd=work, capture_output=True, text=True,
                              timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {SESSION_TIMEOUT_S} s\n")
        return None, f"sta timed out after {SESSION_TIMEOUT_S} s"
    log.write_text(done.stdout + done.stderr)
    return done, None


def session_faults(stem, done, records, warnings, unparsed):
    """Everything that keeps a session from being a complete run."""
    faults = [f"sta error: {' '.join(record[1:])}" for record in records if record[0] == "error"]
    spef_warnings = [line for line in warnings if ".spef line" in line]
    other_warnings = [line for line in warnings if ".spef line" not in line]
    if len(spef_warnings) > SPEF_WARNING_LIMIT:
        faults.append(f"{len(spef_warnings)} SPEF warnings, the first: {spef_warnings[0]}")
    faults += other_warnings[:5]
    if len(other_warnings) > 5:
        faults.append(f"{len(other_warnings) - 5} more warnings in {stem}.log")
    faults += [f"unparsed line: {line}" for line in unparsed[:5]]
    if len(unparsed) > 5:
        faults.append(f"{len(unparsed) - 5} more unparsed lines in {stem}.log")
    if done.returncode != 0:
        faults.append(f"sta exited with {done.returncode}")
    if not records or records[-1] != ["done"]:
        faults.append("sta stopped before the end of clock_slew.tcl")
    return faults


def judge_session(stem, done, failure):
    """Figures and failures of one level, mode and corner."""
    result = {"limits": {}, "kinds": {}, "over_pins": [], "unannotated_pins": []}
    if failure:
        return None, [f"{stem}: {failure}"]
    records, warnings, unparsed = parse_log(done.stdout + done.stderr)
    faults = session_faults(stem, done, records, warnings, unparsed)
    if faults:
        return None, [f"{stem}: {text}" for text in faults]

    try:
        for record in records:
            kind = record[0]
            if kind == "limit":
                result["limits"][record[1]] = min(float(record[2]), float(record[3]))
            elif kind in ("measured", "unannotated", "over", "unclocked", "constant", "candidates"):
                result[kind] = int(record[1])
            elif kind == "kind":
                result["kinds"][record[1]] = int(record[2])
            elif kind == "worst":
                result["worst"] = (float(record[1]), record[2])
            elif kind == "over_pin":
                result["over_pins"].append((float(record[1]), float(record[2]), record[3], record[4]))
            elif kind == "unannotated_pin":
                result["unannotated_pins"].append(record[1])
    except (IndexError, ValueError):
        return None, [f"{stem}: unparsed record: SLEW {' '.join(record)}"]

    absent = [key for key in ("measured", "unannotated", "over", "unclocked", "constant") if key not in result]
    if absent or not result["limits"]:
        return None, [f"{stem}: no {', '.join(absent or ['limit'])} record in {stem}.log"]
    failures = []
    if result["measured"] == 0 or "worst" not in result:
        failures.append(f"{stem}: no clock pins found")
    if result["unannotated"]:
        failures.append(f"{stem}: {result['unannotated']} clock drivers have loads but no parasitics, "
                        f"such as {', '.join(result['unannotated_pins'])}")
    if result["over"]:
        worst, limit, pin, _ = result["over_pins"][0]
        pins = "pin" if result["over"] == 1 else "pins"
        failures.append(f"{stem}: {result['over']} clock {pins} over the limit, the worst {worst:.3f} ns "
                        f"against {limit:.3f} ns at {pin}")
    return result, failures


def check():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=str(ROOT / "build"), help="build root that holds signoff/LEVEL")
    parser.add_argument("--top", help="sign-off output of the top; default: BUILD/signoff/scrubwren")
    parser.add_argument("--partition", help="sign-off output of the partition; default: BUILD/signoff/channel")
    parser.add_argument("--top-netlist", help="default: TOP/layout/final.v")
    parser.add_argument("--partition-netlist", help="default: PARTITION/layout/final.v")
    parser.add_argument("--top-parasitics", help="folder of CORNER.spef; default: TOP/parasitics")
    parser.add_argument("--partition-parasitics", help="folder of CORNER.spef; default: PARTITION/parasitics")
    parser.add_argument("--constraints", default=str(ROOT / "constraints"), help="folder of LEVEL/MODE.sdc")
    parser.add_argument("--stdcell-liberty", help="default: the flow's copy of the kit's Liberty, which the layout was made with")
    parser.add_argument("--sram-liberty", help="default: the kit's sg13g2_sram/lib")
    parser.add_argument("--levels", nargs="+", default=[PARTITION, TOP], choices=[PARTITION, TOP],
                        help=f"{PARTITION} alone, and {TOP} flat with its partitions")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES[TOP], choices=MODES[TOP],
                        help="each level runs those of its own modes that are named")
    parser.add_argument("--report", default=str(ROOT / "build/clock_slew/report.txt"))
    parser.add_argument("--work", help="logs, read-back SDC and pin lists; default: REPORT's folder/clock_slew")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time, one thread each")
    parser.add_argument("--shown", type=int, default=5, help="pins over the limit listed per run")
    args = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit and not (args.stdcell_liberty and args.sram_liberty):
        raise CheckError("PDK_ROOT is not set")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    args.stdcell_liberty = args.stdcell_liberty or os.path.join(flow_home, "platforms/ihp-sg13g2/lib")
    args.sram_liberty = args.sram_liberty or os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    sta = shutil.which("sta")
    if not sta:
        raise CheckError("sta is not on PATH")

    # inputs of both levels
    signoff = Path(args.build) / "signoff"
    top = Path(args.top or signoff / TOP)
    partition = Path(args.partition or signoff / PARTITION)
    partition_netlist = require(args.partition_netlist or partition / "layout/final.v", "partition netlist")
    partition_parasitics = Path(args.partition_parasitics or partition / "parasitics")
    if modules(partition_netlist) != [PARTITION]:
        raise CheckError(f"{partition_netlist} holds modules {modules(partition_netlist)}, expected {PARTITION}")
    levels = []
    if PARTITION in args.levels:
        macros = macro_cells([partition_netlist])
        levels.append({
            "name": PARTITION,
            "module": PARTITION,
            "instances": [],
            "netlists": [partition_netlist],
            "parasitics": [partition_parasitics],
            "spef": {corner: (parasitics(partition_parasitics, CORNERS[corner], "partition"),)
                     for corner in args.corners},
        })
        levels[-1]["liberty"] = {corner: liberty(args, CORNERS[corner], macros) for corner in args.corners}
    if TOP in args.levels:
        top_netlist = require(args.top_netlist or top / "layout/final.v", "top netlist")
        top_parasitics = Path(args.top_parasitics or top / "parasitics")
        if TOP not in modules(top_netlist):
            raise CheckError(f"{top_netlist} has no module {TOP}")
        instances = instances_of(top_netlist, PARTITION)
        if not instances:
            raise CheckError(f"{top_netlist} has no instance of {PARTITION}")
        macros = macro_cells([top_netlist, partition_netlist])
        levels.append({
            "name": TOP,
            "module": TOP,
            "instances": instances,
            "netlists": [top_netlist, partition_netlist],
            "parasitics": [top_parasitics, partition_parasitics],
            "spef": {corner: (parasitics(top_parasitics, CORNERS[corner], "top"),
                              parasitics(partition_parasitics, CORNERS[corner], "partition"))
                     for corner in args.corners},
        })
        levels[-1]["liberty"] = {corner: liberty(args, CORNERS[corner], macros) for corner in args.corners}
    for level in levels:
        level["modes"] = [mode for mode in MODES[level["name"]] if mode in args.modes]
        level["sdc"] = {mode: require(Path(args.constraints) / level["name"] / f"{mode}.sdc", "constraints")
                        for mode in level["modes"]}
    sessions = [(level, (mode, corner)) for level in levels for corner in args.corners for mode in level["modes"]]
    if not sessions:
        raise CheckError("no level has any of the modes given")

    report = Path(args.report)
    work = Path(os.path.abspath(args.work or report.parent / "clock_slew"))
    work.mkdir(parents=True, exist_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)

    # one sta session per level, mode and corner
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = pool.map(lambda item: run_session(item[0], item[1], work, sta, max(1, args.shown)), sessions)
        for (level, (mode, corner)), (done, failure) in zip(sessions, runs):
            key = (level["name"], mode, corner)
            result, found = judge_session("_".join(key), done, failure)
            results[key] = result
            failures += found

    # report
    lines = [f"Clock-path slew of {', '.join(level['name'] for level in levels)} on the final layout", ""]
    lines.append("inputs")
    for level in levels:
        for netlist in level["netlists"]:
            lines.append(f"  {level['name'] + ' netlist':22} {netlist}")
        for folder in level["parasitics"]:
            lines.append(f"  {level['name'] + ' parasitics':22} {folder}")
    for label, path in [("constraints", args.constraints), ("standard-cell Liberty", args.stdcell_liberty),
                        ("SRAM Liberty", args.sram_liberty)]:
        lines.append(f"  {label:22} {path}")
    if TOP in args.levels:
        lines.append(f"  {TOP} is timed flat, its {len(instances)} partitions ({', '.join(instances)}) "
                     f"read from the partition's netlist and parasitics")
    lines += ["", "Propagated clocks, late slew, the larger of rise and fall. The limit of each pin is the smallest",
              "clock-path max transition that the SDC sets on the clocks arriving at it, as read back from sta.",
              "Pins held constant by case analysis carry no clock and are left out.", ""]
    lines.append(f"{'level':10} {'mode':8} {'corner':6} {'pins':>6} {'held':>6} {'limit ns':>9} "
                 f"{'worst ns':>9} {'over':>6}  worst pin")
    for (level, mode, corner), result in results.items():
        row = f"{level:10} {mode:8} {corner:6}"
        if result is None:
            lines.append(f"{row} {'did not run':>48}")
            continue
        worst, pin = result.get("worst", (float("nan"), "-"))
        limit = min(result["limits"].values())
        lines.append(f"{row} {result['measured']:6d} {result['unclocked']:6d} {limit:9.3f} {worst:9.3f} "
                     f"{result['over']:6d}  {pin}")
        print(f"FIGURE clock_slew_{level}_{mode}_{corner}_ns {worst:.3f}")
        print(f"FIGURE clock_slew_over_{level}_{mode}_{corner} {result['over']}")
    lines.append("")
    lines.append("pins: pins measured, held: pins of the tool's clock network that case analysis holds")

    for level in levels:
        corner = args.corners[0]
        shown = [mode for mode in level["modes"] if results.get((level["name"], mode, corner))]
        if not shown:
            continue
        lines += ["", f"Pins measured in {level['name']} by cell and pin, {corner} corner"]
        kinds = sorted({kind for mode in shown for kind in results[(level["name"], mode, corner)]["kinds"]})
        lines.append(f"  {'cell/pin':44}" + "".join(f" {mode:>8}" for mode in shown))
        for kind in kinds:
            counts = [results[(level["name"], mode, corner)]["kinds"].get(kind, 0) for mode in shown]
            lines.append(f"  {kind:44}" + "".join(f" {count:8d}" for count in counts))
        limits = {clock: limit for mode in shown
                  for clock, limit in results[(level["name"], mode, corner)]["limits"].items()}
        lines.append("  limits: " + ", ".join(f"{clock} {limit:.3f} ns" for clock, limit in sorted(limits.items())))

    over = [(key, result) for key, result in results.items() if result and result["over_pins"]]
    if over:
        lines += ["", f"Pins over the limit, worst first, at most {args.shown} per run"]
        for key, result in over:
            lines.append(f"  {' '.join(key)}: {result['over']} over")
            for slew, limit, pin, kind in result["over_pins"]:
                lines.append(f"    {slew:7.3f} {limit:7.3f}  {pin} ({kind})")

    lines += ["", f"Every measured pin: {work}/LEVEL_MODE_CORNER.pins (pin, cell/pin, rise, fall, limit, clocks),",
              f"sta logs: {work}/LEVEL_MODE_CORNER.log", ""]
    lines += [f"FAIL {text}" for text in failures]
    verdict = f"{NAME} {'FAIL' if failures else 'PASS'}"
    lines.append(verdict)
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
