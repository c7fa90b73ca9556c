#!/usr/bin/env python3
"""Flat timing of scrubwren with its channel partitions in OpenSTA: slack in every mode, clock insertion delay and skew.

usage: flat_timing.py [--top DIR] [--partition DIR] [--report FILE] [--no-parasitics] ...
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
NAME = "FLAT_TIMING"
TOP = "scrubwren"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "chanoff", "shift"]
CLOCK = "clk"
INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.7
# extraction leaves a few drivers without parasitics at most; more means the netlist and SPEF disagree
UNANNOTATED_LIMIT = 10
SESSION_TIMEOUT_S = 3600
NO_PATH_NS = 1e20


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


def parasitics(folder, corner, level, allow_missing, missing):
    path = Path(folder) / f"{corner}.spef"
    if path.is_file():
        return os.path.abspath(path)
    if not allow_missing:
        raise CheckError(f"{level} parasitics {path} are missing")
    missing.append(str(path))
    return ""


def parse_log(text):
    """Records of the Tcl part, warnings, and lines that are neither."""
    records = []
    warnings = []
    unparsed = []
    for line in text.splitlines():
        if not line.strip():
            continue
        if line.startswith("FLAT "):
            records.append(line.split()[1:])
        elif re.match(r"Warning( \d+)?:", line):
            warnings.append(line)
        else:
            unparsed.append(line)
    return records, warnings, unparsed


def run_session(inputs, session, work):
    mode, corner = session
    stem = f"{mode}_{corner}"
    environment = dict(os.environ)
    environment.update({
        "FLAT_TOP": TOP,
        "FLAT_PARTITION": inputs["partition_module"],
        "FLAT_INSTANCES": " ".join(inputs["instances"]),
        "FLAT_CLOCK": CLOCK,
        "FLAT_MACRO_CELLS": " ".join(inputs["macros"]),
        "FLAT_LIBERTY": " ".join(str(path) for path in inputs["liberty"][corner]),
        "FLAT_NETLISTS": f"{inputs['top_netlist']} {inputs['partition_netlist']}",
        "FLAT_TOP_SPEF": inputs["top_spef"][corner],
        "FLAT_PARTITION_SPEF": inputs["partition_spef"][corner],
        "FLAT_SDC": str(inputs["sdc"][mode]),
        "FLAT_PATHS": str(work / f"{stem}.paths"),
        "FLAT_MEASURE_CLOCK": "1" if mode == "func" else "0",
    })
    command = [inputs["sta"], "-no_init", "-no_splash", "-exit", "-threads", "1", str(ROOT / "scripts/flat_timing.tcl")]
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
    if len(spef_warnings) > UNANNOTATED_LIMIT:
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
        faults.append("sta stopped before the end of flat_timing.tcl")
    return faults


def judge_session(inputs, session, done, failure, skip_annotation):
    """Figures and failures of one mode and corner."""
    mode, corner = session
    stem = f"{mode}_{corner}"
    result = {"slack": {}, "unannotated": {}, "clock": {}, "macros": []}
    if failure:
        return result, [f"{stem}: {failure}"]
    records, warnings, unparsed = parse_log(done.stdout + done.stderr)
    faults = session_faults(stem, done, records, warnings, unparsed)
    if faults:
        return result, [f"{stem}: {text}" for text in faults]

    samples = {}
    for record in records:
        kind = record[0]
        if kind == "slack":
            result["slack"][record[1]] = (float(record[2]), int(record[3]), float(record[4]))
        elif kind == "unannotated":
            result["unannotated"][record[1]] = int(record[2])
        elif kind == "unannotated_pin":
            samples.setdefault(record[1], []).append(record[2])
        elif kind == "register_clock":
            result["clock"][record[1]] = (int(record[2]), float(record[3]), float(record[4]), float(record[5]),
                                          record[6], record[7])
        elif kind == "macro_clock":
            result["macros"].append((record[2], float(record[3])))

    failures = []
    # without one level's SPEF the other's port nets are partly unannotated too, so only a full set is judged
    for level, count in result["unannotated"].items():
        if count > UNANNOTATED_LIMIT and not skip_annotation:
            failures.append(f"{stem}: {count} drivers in {level} have loads but no parasitics "
                            f"(allowed {UNANNOTATED_LIMIT}), such as {', '.join(samples.get(level, []))}")
    for check in ("setup", "hold"):
        if check not in result["slack"]:
            failures.append(f"{stem}: no {check} slack reported")
            continue
        worst, failing, _ = result["slack"][check]
        if worst >= NO_PATH_NS:
            failures.append(f"{stem}: no constrained {check} path")
        elif worst < 0 or failing:
            failures.append(f"{stem}: {check} slack {worst:.3f} ns, {failing} failing endpoints")
    if mode == "func":
        absent = [level for level in ["top"] + inputs["instances"] if level not in result["clock"]]
        if absent:
            failures.append(f"{stem}: no register clock pin of {CLOCK} in {', '.join(absent)}")
    return result, failures


def clock_figures(result):
    levels = result["clock"]
    high_level = max(levels, key=lambda level: levels[level][3])
    low_level = min(levels, key=lambda level: levels[level][1])
    insertion = levels[high_level][3]
    skew = insertion - levels[low_level][1]
    return insertion, skew, levels[high_level][5], levels[low_level][4]


def check():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default=str(ROOT / "build/signoff/scrubwren"), help="sign-off output of the top")
    parser.add_argument("--partition", default=str(ROOT / "build/signoff/channel"), help="sign-off output of the partition")
    parser.add_argument("--top-netlist", help="default: TOP/layout/final.v")
    parser.add_argument("--partition-netlist", help="default: PARTITION/layout/final.v")
    parser.add_argument("--top-parasitics", help="folder of CORNER.spef; default: TOP/parasitics")
    parser.add_argument("--partition-parasitics", help="folder of CORNER.spef; default: PARTITION/parasitics")
    parser.add_argument("--constraints", default=str(ROOT / "constraints/scrubwren"), help="folder of MODE.sdc")
    parser.add_argument("--stdcell-liberty", help="default: the flow's copy of the kit's Liberty, which the layout was made with")
    parser.add_argument("--sram-liberty", help="default: the kit's sg13g2_sram/lib")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--report", default=str(ROOT / "build/flat_timing/report.txt"))
    parser.add_argument("--work", help="logs and path reports; default: the report's folder")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time, one thread each")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="development only: time a level without its SPEF when it has none")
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

    top_netlist = require(args.top_netlist or Path(args.top) / "layout/final.v", "top netlist")
    partition_netlist = require(args.partition_netlist or Path(args.partition) / "layout/final.v", "partition netlist")
    if TOP not in modules(top_netlist):
        raise CheckError(f"{top_netlist} has no module {TOP}")
    partition_modules = modules(partition_netlist)
    if len(partition_modules) != 1:
        raise CheckError(f"{partition_netlist} holds modules {partition_modules}, expected one")
    partition_module = partition_modules[0]
    instances = instances_of(top_netlist, partition_module)
    if not instances:
        raise CheckError(f"{top_netlist} has no instance of {partition_module}")
    macros = macro_cells([top_netlist, partition_netlist])

    missing = []
    top_parasitics = args.top_parasitics or Path(args.top) / "parasitics"
    partition_parasitics = args.partition_parasitics or Path(args.partition) / "parasitics"
    inputs = {
        "sta": sta,
        "top_netlist": top_netlist,
        "partition_netlist": partition_netlist,
        "partition_module": partition_module,
        "instances": instances,
        "macros": macros,
        "liberty": {corner: liberty(args, CORNERS[corner], macros) for corner in args.corners},
        "top_spef": {corner: parasitics(top_parasitics, CORNERS[corner], "top", args.no_parasitics, missing)
                     for corner in args.corners},
        "partition_spef": {corner: parasitics(partition_parasitics, CORNERS[corner], "partition",
                                              args.no_parasitics, missing) for corner in args.corners},
        "sdc": {mode: require(Path(args.constraints) / f"{mode}.sdc", "constraints") for mode in args.modes},
    }
    if args.no_parasitics:
        print(f"{NAME}: --no-parasitics given, so this is not a sign-off result")
        for path in missing:
            print(f"{NAME}: timed without {path}")

    report = Path(args.report)
    work = Path(os.path.abspath(args.work or report.parent))
    work.mkdir(parents=True, exist_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)

    sessions = [(mode, corner) for corner in args.corners for mode in args.modes]
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = pool.map(lambda session: run_session(inputs, session, work), sessions)
        for session, (done, failure) in zip(sessions, runs):
            result, found = judge_session(inputs, session, done, failure, bool(missing))
            results[session] = result
            failures += found

    lines = [f"Flat timing of {TOP} with {len(instances)} instances of {partition_module} ({', '.join(instances)})", ""]
    lines.append("inputs")
    for label, path in [("top netlist", top_netlist), ("partition netlist", partition_netlist),
                        ("top parasitics", top_parasitics), ("partition parasitics", partition_parasitics),
                        ("constraints", args.constraints), ("standard-cell Liberty", args.stdcell_liberty),
                        ("SRAM Liberty", args.sram_liberty)]:
        lines.append(f"  {label:22} {path}")
    if args.no_parasitics:
        lines.append("")
        lines.append("Not a sign-off result: --no-parasitics was given and these were missing:")
        lines += [f"  {path}" for path in missing] or ["  none"]
    lines += ["", "Derate 0.95 early and 1.05 late, propagated clocks, one corner per sta session.", ""]
    lines.append(f"{'mode':8} {'corner':6} {'setup ns':>9} {'failing':>8} {'tns ns':>10} "
                 f"{'hold ns':>9} {'failing':>8} {'tns ns':>10}")
    for (mode, corner), result in results.items():
        row = f"{mode:8} {corner:6}"
        for check in ("setup", "hold"):
            if check in result["slack"]:
                worst, failing, total = result["slack"][check]
                row += f" {worst:9.3f} {failing:8d} {total:10.3f}"
                print(f"FIGURE flat_{check}_{mode}_{corner}_ns {worst:.3f}")
                print(f"FIGURE flat_{check}_failing_{mode}_{corner} {failing}")
            else:
                row += f" {'-':>9} {'-':>8} {'-':>10}"
        lines.append(row)

    for (mode, corner), result in results.items():
        if mode != "func" or not result["clock"]:
            continue
        insertion, skew, high_pin, low_pin = clock_figures(result)
        print(f"FIGURE flat_insertion_{corner}_ns {insertion:.3f}")
        print(f"FIGURE flat_skew_{corner}_ns {skew:.3f}")
        if insertion > INSERTION_LIMIT_NS:
            failures.append(f"func_{corner}: insertion delay {insertion:.3f} ns over {INSERTION_LIMIT_NS} ns at {high_pin}")
        if skew > SKEW_LIMIT_NS:
            failures.append(f"func_{corner}: skew {skew:.3f} ns over {SKEW_LIMIT_NS} ns, {low_pin} to {high_pin}")
        lines += ["", f"Arrival of {CLOCK} at register clock pins in func, {corner} corner (mean of early and late, ns)"]
        lines.append(f"  insertion delay {insertion:.3f} (limit {INSERTION_LIMIT_NS}) at {high_pin}")
        lines.append(f"  skew {skew:.3f} (limit {SKEW_LIMIT_NS}) from {low_pin}")
        lines.append(f"  {'level':12} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7}")
        for level, (count, low, mean, high, _, _) in sorted(result["clock"].items()):
            lines.append(f"  {level:12} {count:9d} {low:7.3f} {mean:7.3f} {high:7.3f}")
        lines.append("  SRAM clock pins, not in the skew")
        for pin, arrival in sorted(result["macros"]):
            lines.append(f"    {pin:60} {arrival:7.3f}")

    unannotated = {}
    for (mode, corner), result in results.items():
        for level, count in result["unannotated"].items():
            unannotated[(corner, level)] = count
    if unannotated:
        lines += ["", "Drivers with loads and no parasitics"]
        for (corner, level), count in sorted(unannotated.items()):
            lines.append(f"  {corner:6} {level:12} {count}")

    lines += ["", f"Paths: {work}/MODE_CORNER.paths, sta logs: {work}/MODE_CORNER.log", ""]
    lines += [f"FAIL {text}" for text in failures]
    verdict = f"{NAME} {'FAIL' if failures else 'PASS'}"
    if args.no_parasitics:
        verdict += " (not a sign-off result: --no-parasitics)"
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
