#!/usr/bin/env python3
"""Arrival of each reset's assertion at the sources, qualifiers and copies of the top's qualified crossings.

usage: reset_windows.py [--odb FILE] [--spef CORNER=FILE ...] [--report FILE] [--corners ...] ...
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import tomllib
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "RESET_WINDOWS"
TOP = "scrubwren"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
RESETS = [("ring_rst_n", "u_ring_reset_sync.stage2"), ("rst_n", "u_reset_sync.stage2")]
SESSION_TIMEOUT_S = 3600
UNANNOTATED_LIMIT = 10
# the kit's Liberty of a macro the top only holds inside the partition has no LEF master at the top
ALLOWED_WARNINGS = {"ORD-2056"}

# label and qualifier registers of each qualified crossing, by its first source
QUALIFIERS = {
    "u_ring_global.report_count": ("report_count", ["u_timing_acc.u_report_count_sync.sync_out"]),
    "g_channel[*].u_ring_node.gain": ("gain", ["g_channel[*].u_chan_ctrl.u_gain_sync.sync_out"]),
    "g_channel[*].u_frame_loop.phase": ("phase_frames", ["g_channel[*].u_ring_node.u_status_sync.sync_out[3]",
                                                         "g_channel[*].u_ring_node.toggle_seen"]),
    "u_bist_sequencer.tested": ("bist", ["u_ring_global.u_status_sync.sync_out[2]", "u_ring_global.done_seen"]),
}
# the map's clear crosses alone through a synchronizer, with no copy to qualify
MAP_CLEAR = ("map_clear", ["u_map_port.clear_done"], ["u_ring_global.u_status_sync.stage1[0]"], [])

# why a copy can load a mix when a reset changes its sources and leaves its qualifier alone
HELD_QUALIFIER = {
    "phase_frames": "the ring node copies phase and frames at the third ring_clk edge after a frame loop update, "
                    "while the synchronized toggle differs from toggle_seen, and an rst_n assertion just before "
                    "that edge changes the sources while the enable is high. The reset values are copied again "
                    "when rst_n clears a status_toggle of 1, and in any case when the channel's clear toggles it "
                    "after the release",
    "bist": "the ring copies the results at the third ring_clk edge after done rises, while the synchronized "
            "done is 1 and done_seen is 0, and an rst_n assertion just before that edge clears tested and fail "
            "while the enable is high. done falling starts no copy, so a mixed copy stays until the next run "
            "or a ring reset",
}
SINGLE_BIT = "one bit through a two-stage synchronizer, with no word that could mix"


class CheckError(Exception):
    pass


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(os.path.abspath(path))


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def crossings(settings):
    """Qualified crossings of the sign-off settings, with their qualifiers, and the map's clear."""
    found = []
    synchronized = []
    for entry in settings.get("crossing", []):
        if entry["scheme"] == "synchroniser":
            synchronized += entry["from"]
        if entry["scheme"] != "qualified":
            continue
        key = entry["from"][0]
        if key not in QUALIFIERS:
            raise CheckError(f"qualified crossing from {key} has no qualifier in {NAME}")
        label, qualifiers = QUALIFIERS[key]
        found.append((label, entry["from"], entry["to"], qualifiers))
    missing = sorted(set(QUALIFIERS) - {item[1][0] for item in found})
    if missing:
        raise CheckError(f"the sign-off settings no longer list the qualified crossings from {', '.join(missing)}")
    if MAP_CLEAR[1][0] not in synchronized:
        raise CheckError(f"{MAP_CLEAR[1][0]} is no longer a synchronized crossing in the sign-off settings")
    return found + [MAP_CLEAR]


def liberty(args, corner, macros):
    libraries = [require(Path(args.stdcell_liberty) / f"sg13g2_stdcell_{corner}.lib", "standard-cell Liberty")]
    # the kit's SRAM views are characterised at -55 C for the fast corner, so match on process and voltage alone
    process_voltage = "_".join(corner.split("_")[:2])
    for cell in macros:
        found = sorted(Path(args.sram_liberty).glob(f"{cell}_{process_voltage}_*.lib"))
        if len(found) != 1:
            raise CheckError(f"expected one Liberty of {cell} at {process_voltage} in {args.sram_liberty}, found {len(found)}")
        libraries.append(found[0])
    libraries.append(require(Path(args.channel_views) / f"channel_{corner.split('_')[0]}.lib", "partition Liberty"))
    return libraries


def parse_log(text):
    """Records of the Tcl part, warnings, and lines that are neither."""
    records = []
    warnings = []
    unparsed = []
    last = None
    for line in text.splitlines():
        if not line.strip():
            continue
        if line.startswith("WINDOW "):
            records.append(line.split()[1:])
            last = None
        elif re.match(r"\[WARNING [A-Z]+-\d+\]", line) or re.match(r"Warning( \d+)?:", line):
            warnings.append(line)
            last = "warning"
        elif re.match(r"\[INFO [A-Z]+-\d+\]", line):
            last = None
        elif last == "warning" and line.startswith(" "):
            warnings[-1] += " " + line.strip()
        else:
            unparsed.append(line)
    return records, warnings, unparsed


def run_session(args, inputs, corner, work):
    environment = dict(os.environ)
    environment.update({
        "WINDOW_TOP": TOP,
        "WINDOW_ODB": str(inputs["odb"]),
        "WINDOW_LIBERTY": " ".join(str(path) for path in inputs["liberty"][corner]),
        "WINDOW_SPEF": str(inputs["spef"][corner]),
        "WINDOW_THREADS": str(args.threads),
        "WINDOW_RESETS": " ".join(f"{port} {{{register}}}" for port, register in RESETS),
        "WINDOW_CROSSINGS": " ".join("{" + " ".join([label, "{" + tcl_list(sources) + "}", "{" + tcl_list(copies) + "}",
                                                     "{" + tcl_list(qualifiers) + "}"]) + "}"
                                     for label, sources, copies, qualifiers in inputs["crossings"]),
        "WINDOW_PATHS": str(work / f"{corner}.paths"),
    })
    command = [inputs["openroad"], "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
               str(ROOT / "scripts/reset_windows.tcl")]
    log = work / f"{corner}.log"
    try:
        done = subprocess.run(command, env=environment, cwd=work, capture_output=True, text=True,
                              timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {SESSION_TIMEOUT_S} s\n")
        return None, [f"{corner}: openroad timed out after {SESSION_TIMEOUT_S} s"]
    log.write_text(done.stdout + done.stderr)
    records, warnings, unparsed = parse_log(done.stdout + done.stderr)
    faults = [f"openroad error: {' '.join(record[1:])}" for record in records if record[0] == "error"]
    faults += [line for line in warnings if not any(code in line for code in ALLOWED_WARNINGS)][:5]
    faults += [f"unparsed line: {line}" for line in unparsed[:5]]
    if len(unparsed) > 5:
        faults.append(f"{len(unparsed) - 5} more unparsed lines in {log}")
    if done.returncode != 0:
        faults.append(f"openroad exited with {done.returncode}")
    if not records or records[-1] != ["done"]:
        faults.append("openroad stopped before the end of reset_windows.tcl")
    for record in records:
        if record[0] == "unannotated" and int(record[1]) > UNANNOTATED_LIMIT:
            faults.append(f"{record[1]} drivers have no parasitics (allowed {UNANNOTATED_LIMIT}), such as {' '.join(record[2:])}")
    return (records, warnings), [f"{corner}: {text}" for text in faults]


def figures(records):
    """Arrivals by reset and crossing, and each copy bit's window."""
    result = {"clear_arcs": [], "unannotated": None, "resets": {}, "words": {}}
    for record in records:
        kind = record[0]
        if kind == "map":
            # copy bits loaded on the same qualifiers form one word
            label, copy, qualifiers = record[1], record[2], record[4].replace("-", "")
            result["words"].setdefault(label, {}).setdefault(qualifiers, []).append(copy)
        elif kind == "clear_arcs":
            result["clear_arcs"].append(record[1:])
        elif kind == "unannotated":
            result["unannotated"] = int(record[1])
        elif kind in ("register", "data", "enable", "other"):
            port, label = record[1], record[2]
            crossing = result["resets"].setdefault(port, {}).setdefault(label, {
                "source": {}, "qualifier": {}, "copy": {}, "data": {}, "enable": {}, "other": {}})
            if kind == "register":
                role, name, cell, state = record[3], record[4], record[5], record[6]
                crossing[role][name] = (cell, state, record[7:])
            elif record[5] != "none":
                crossing[kind].setdefault(record[3], {})[record[4]] = (float(record[5]), float(record[6]))
    return result


def summarize(crossing, words):
    """Per copy bit: earliest and latest change, latest enable drop, window; per word and crossing the widest."""
    bits = {}
    for copy in crossing["copy"]:
        data = crossing["data"].get(copy, {})
        enable = crossing["enable"].get(copy, {})
        row = {"cleared": crossing["copy"][copy][1] == "reached"}
        if data:
            row["first"] = min(data, key=lambda name: data[name][0])
            row["change"] = (min(pair[0] for pair in data.values()), max(pair[1] for pair in data.values()))
        if enable:
            row["enable"] = (min(pair[0] for pair in enable.values()), max(pair[1] for pair in enable.values()))
        if data and enable:
            row["window"] = row["enable"][1] - row["change"][0]
        bits[copy] = row

    summary = {"sources_reached": sum(item[1] == "reached" for item in crossing["source"].values()),
               "sources": len(crossing["source"]),
               "qualifiers_reached": sum(item[1] == "reached" for item in crossing["qualifier"].values()),
               "qualifiers": len(crossing["qualifier"]),
               "copies_cleared": sum(row["cleared"] for row in bits.values()), "copies": len(bits), "words": []}
    for qualifiers, copies in words.items():
        changed = [name for name in copies if "change" in bits[name]]
        if not changed:
            continue
        first = min(changed, key=lambda name: bits[name]["change"][0])
        last = max(changed, key=lambda name: bits[name]["change"][1])
        word = {"qualifiers": qualifiers, "first": (first, bits[first]["change"][0]),
                "last": (last, bits[last]["change"][1]),
                "spread": bits[last]["change"][1] - bits[first]["change"][0]}
        windows = [name for name in copies if "window" in bits[name]]
        if windows:
            widest = max(windows, key=lambda name: bits[name]["window"])
            word["widest"] = (widest, bits[widest]["window"])
        summary["words"].append(word)
    with_window = [word for word in summary["words"] if "widest" in word]
    if with_window:
        summary["worst"] = max(with_window, key=lambda word: word["widest"][1])
    elif summary["words"]:
        summary["worst"] = max(summary["words"], key=lambda word: word["spread"])
    if summary["sources_reached"] == 0:
        summary["case"] = "source not reached"
    elif summary["copies_cleared"] == summary["copies"]:
        summary["case"] = "copy cleared"
    elif with_window:
        summary["case"] = "window"
    elif summary["qualifiers"] == 0:
        summary["case"] = "synchronizer"
    else:
        summary["case"] = "qualifier held"
    return bits, summary


def columns(pair):
    return f"{pair[0]:9.1f} {pair[1]:9.1f}" if pair else f"{'-':>9} {'-':>9}"


def check():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", default=str(ROOT / "build/scrubwren/results/6_final.odb"), help="final database of the top")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="the top's parasitics at a corner; default: build/signoff/scrubwren/parasitics/CORNER.spef")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(CORNERS))
    parser.add_argument("--report", default=str(ROOT / "build/reset_windows/reset_windows.txt"))
    parser.add_argument("--work", help="logs and path reports; default: the report's folder")
    parser.add_argument("--settings", default=str(ROOT / "signoff/scrubwren.toml"), help="sign-off settings with the crossings")
    parser.add_argument("--channel-views", default=str(ROOT / "build/channel/views"), help="folder of channel_CORNER.lib")
    parser.add_argument("--stdcell-liberty", help="default: the flow's copy of the kit's Liberty, which the layout was made with")
    parser.add_argument("--sram-liberty", help="default: the kit's sg13g2_sram/lib")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit and not (args.stdcell_liberty and args.sram_liberty):
        raise CheckError("PDK_ROOT is not set")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    args.stdcell_liberty = args.stdcell_liberty or os.path.join(flow_home, "platforms/ihp-sg13g2/lib")
    args.sram_liberty = args.sram_liberty or os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    openroad = shutil.which("openroad")
    if not openroad:
        raise CheckError("openroad is not on PATH")

    spef = {}
    for item in args.spef:
        corner, separator, path = item.partition("=")
        if not separator or corner not in CORNERS:
            raise CheckError(f"--spef {item} is not CORNER=FILE with a corner of {', '.join(CORNERS)}")
        spef[corner] = path
    for corner in args.corners:
        spef.setdefault(corner, ROOT / f"build/signoff/scrubwren/parasitics/{CORNERS[corner]}.spef")
        spef[corner] = require(spef[corner], f"{corner} parasitics")

    with open(require(args.settings, "sign-off settings"), "rb") as handle:
        settings = tomllib.load(handle)
    macros = [macro["name"] for macro in settings.get("macro", []) if "lib" not in macro]
    inputs = {
        "openroad": openroad,
        "odb": require(args.odb, "top database"),
        "spef": spef,
        "liberty": {corner: liberty(args, CORNERS[corner], macros) for corner in args.corners},
        "crossings": crossings(settings),
    }

    report = Path(args.report)
    work = Path(os.path.abspath(args.work or report.parent))
    work.mkdir(parents=True, exist_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)

    results = {}
    failures = []
    for corner in args.corners:
        outcome, found = run_session(args, inputs, corner, work)
        failures += found
        if outcome and not found:
            results[corner] = figures(outcome[0])
            results[corner]["warnings"] = outcome[1]

    lines = [f"Reset assertion at the qualified crossings of {TOP}", ""]
    lines.append("inputs")
    lines.append(f"  {'database':22} {inputs['odb']}")
    for corner in args.corners:
        lines.append(f"  {corner + ' parasitics':22} {spef[corner]}")
        for path in inputs["liberty"][corner]:
            lines.append(f"  {corner + ' Liberty':22} {path}")
    lines += ["", "Each reset falls at its port at time 0 through an sg13g2_buf_4 driver, with scan_en and test_mode at 0,",
              "the async clear arcs on, derate 0.95 early and 1.05 late, one corner per openroad session.",
              "Arrivals in ps. A window is the latest arrival of the enable's drop at a copy bit's D pin less the",
              "earliest arrival of a source change there. A clk edge inside a positive window loads a mix.", ""]

    table = []
    for corner, result in results.items():
        lines.append(f"{corner} corner")
        for state, port, register, *times in result["clear_arcs"]:
            if state == "off":
                lines.append(f"  async clear arcs off: {port} does not reach {register}/Q")
            else:
                lines.append(f"  async clear arcs on: {port} reaches {register}/Q at {float(times[0]):.1f} to {float(times[1]):.1f}")
                print(f"FIGURE reset_sync_{port}_{corner}_ps {float(times[1]):.1f}")
        lines.append(f"  drivers without parasitics: {result['unannotated']}")
        for warning in result["warnings"]:
            lines.append(f"  warning: {warning}")
        lines.append("")
        for port, _ in RESETS:
            for label, *_ in inputs["crossings"]:
                crossing = result["resets"].get(port, {}).get(label)
                if crossing is None:
                    failures.append(f"{corner}: no arrivals of {port} at {label}")
                    continue
                bits, summary = summarize(crossing, result["words"].get(label, {}))
                table.append((label, port, corner, summary))
                lines.append(f"  {label}, {port}: {summary['case']}, sources reached {summary['sources_reached']} of "
                             f"{summary['sources']}, qualifiers {summary['qualifiers_reached']} of {summary['qualifiers']}, "
                             f"copies cleared {summary['copies_cleared']} of {summary['copies']}")
                for role in ("source", "qualifier"):
                    for name, (cell, state, rest) in crossing[role].items():
                        if state == "reached":
                            lines.append(f"    {role:9} {name:52} Q {float(rest[0]):9.1f} {float(rest[1]):9.1f}")
                        elif rest[0] == "-":
                            lines.append(f"    {role:9} {name:52} not reached, {cell} has no async reset")
                        else:
                            root = f" from {rest[1]}" if rest[1] != "-" else ""
                            lines.append(f"    {role:9} {name:52} not reached, {cell} reset pin on {rest[0]}{root}")
                if summary["sources_reached"]:
                    lines.append(f"    {'copy':60} {'change':>19} {'enable drop':>19} {'window':>9} first source")
                    for name, row in bits.items():
                        window = f"{row['window']:9.1f}" if "window" in row else f"{'-':>9}"
                        cleared = " (cleared by this reset)" if row["cleared"] else ""
                        lines.append(f"    {name:60} {columns(row.get('change'))} {columns(row.get('enable'))} {window} "
                                     f"{row.get('first', '-')}{cleared}")
                else:
                    cleared = [name for name, row in bits.items() if row["cleared"]]
                    lines.append(f"    no source change, and {len(cleared)} of {len(bits)} copies cleared by {port} directly")
                for word in summary["words"]:
                    lines.append(f"    word on {word['qualifiers'] or 'no qualifier'}: first change {word['first'][0]} at "
                                 f"{word['first'][1]:.1f}, last {word['last'][0]} at {word['last'][1]:.1f}, "
                                 f"spread {word['spread']:.1f}"
                                 + (f", widest window {word['widest'][1]:.1f} at {word['widest'][0]}" if "widest" in word else ""))
                if summary["case"] == "qualifier held":
                    lines.append(f"    {port} leaves the qualifier alone: {HELD_QUALIFIER.get(label, 'no reason recorded')}")
                if summary["case"] == "synchronizer":
                    lines.append(f"    {SINGLE_BIT}")
                lines.append("")

    lines.append("summary, the word with the widest window, or with the widest spread where no window is measured")
    lines.append(f"  {'crossing':13} {'reset':10} {'corner':6} {'case':19} {'window':>8} {'spread':>8} {'first change':>13} "
                 f"{'last change':>12}  widest at")
    for label, port, corner, summary in table:
        word = summary.get("worst")
        if word is None:
            lines.append(f"  {label:13} {port:10} {corner:6} {summary['case']:19} {'-':>8} {'-':>8} {'-':>13} {'-':>12}  -")
            continue
        window = f"{word['widest'][1]:8.1f}" if "widest" in word else f"{'-':>8}"
        lines.append(f"  {label:13} {port:10} {corner:6} {summary['case']:19} {window} {word['spread']:8.1f} "
                     f"{word['first'][1]:13.1f} {word['last'][1]:12.1f}  "
                     f"{word['widest'][0] if 'widest' in word else word['last'][0]}")
        if "widest" in word:
            print(f"FIGURE reset_window_{label}_{port}_{corner}_ps {word['widest'][1]:.1f}")
        print(f"FIGURE reset_spread_{label}_{port}_{corner}_ps {word['spread']:.1f}")

    lines += ["", f"Paths of the widest windows: {work}/CORNER.paths, openroad logs: {work}/CORNER.log", ""]
    lines += [f"FAIL {text}" for text in failures]
    verdict = f"{NAME} {'FAIL' if failures else 'measured'}"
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
