#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scrubwren_tb.sv"
RUNS = [
    "+test=workload",
    "+test=frames",
    "+test=sweep",
    "+test=hold",
    "+test=resets",
    "+test=reset_min +verilator+rand+reset+2",
    "+test=backpressure",
    "+test=power",
    "+test=bist",
    "+test=map,clearwait,clearheld",
    "+test=settings",
    "+test=mixed,mapload,mapload_long,mapload_onetable,drainhold,bistskip,tableorder,mapwait",
]
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]

# zero-delay models of the kit cells that the wrappers use
CELLS = {
    "sg13g2_and2_1": "module sg13g2_and2_1 (output wire X, input wire A, input wire B);\n"
                     "  assign X = A & B;\nendmodule\n",
    "sg13g2_mux2_1": "module sg13g2_mux2_1 (output wire X, input wire A0, input wire A1, input wire S);\n"
                     "  assign X = S ? A1 : A0;\nendmodule\n",
    "sg13g2_slgcp_1": "module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);\n"
                      "  reg enable;\n"
                      "  always_latch if (!CLK) enable = GATE | SCE;\n"
                      "  assign GCLK = CLK & enable;\nendmodule\n",
}


def rtl_files(build, lanes, rtl):
    files = sorted(rtl.glob("*.sv"))
    if not files:
        sys.exit(f"no RTL files in {rtl}")
    if lanes is None:
        return files
    source = rtl / "channel.sv"
    text = source.read_text()
    changed, count = re.subn(r"(parameter\s+(?:int\s+)?LANES\s*=\s*)\d+", rf"\g<1>{lanes}", text)
    if count != 1:
        sys.exit(f"found {count} LANES parameters in {source}, expected one")
    copy = build / "channel.sv"
    copy.write_text(changed)
    return [copy if path == source else path for path in files]


def cell_models(build, files):
    used = set()
    for path in files:
        used |= set(re.findall(r"\b(sg13g2_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", path.read_text(), re.S))
    unknown = used - CELLS.keys()
    if unknown:
        sys.exit(f"no model for kit cells {sorted(unknown)}")
    models = build / "cells.sv"
    models.write_text("`timescale 1ns/1ps\n" + "".join(CELLS[name] for name in sorted(used)))
    return models


def build_bench(build, lanes, jobs, rtl, check=None):
    build.mkdir(parents=True, exist_ok=True)
    files = rtl_files(build, lanes, rtl)
    sram = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"))
    srams = [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [sram / f"{name}.v" for name in MACROS]
    command = [
        "verilator", "--binary", "--timing", "--top-module", Path(check).stem if check else "scrubwren_tb", "-DFUNCTIONAL",
        "--x-initial", "unique", "--x-assign", "unique", "--assert",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "--timescale", "1ns/1ps", "--build-jobs", str(jobs), "--Mdir", str(build / "obj"), "-o", "bench",
        str(cell_models(build, files)), *map(str, srams), *map(str, files), str(BENCH),
        *([str(Path(check).resolve())] if check else []),
    ]
    log = build / "build.log"
    with open(log, "w") as out:
        done = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if done.returncode:
        errors = [line for line in log.read_text().splitlines() if line.startswith("%Error")]
        print("\n".join(errors[:20]) or f"verilator failed, see {log}")
        sys.exit(1)
    return build / "obj" / "bench"


def verdict(output, code):
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines()
             if line.strip() and not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", line)]
    if "BENCH FAIL" in output:
        return "FAIL: " + re.search(r"BENCH FAIL.*", output)[0]
    trouble = re.search(r"%(?:Error|Fatal).*|%Warning.*\$readmem file not found.*", output)
    if trouble:
        return "FAIL: " + trouble[0]
    if code:
        return f"FAIL: exit code {code}"
    if not lines or lines[-1] != "BENCH PASS":
        return "FAIL: last line is " + (repr(lines[-1]) if lines else "missing")
    return "PASS"


def run_one(program, plusargs, period, build, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = build / f"run.{name}.log"
    start = time.time()
    try:
        done = subprocess.run([str(program), *plusargs.split(), f"+period_ns={period}"], cwd=ROOT,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace") + "\ntime-out", -1
    seconds = time.time() - start
    log.write_text(output)
    figures = re.findall(r"^FIGURE .*", output, re.M)
    return name, verdict(output, code) if code != -1 else "FAIL: time-out", seconds, figures


def main():
    parser = argparse.ArgumentParser(description="build the top-level bench with Verilator and run it")
    parser.add_argument("runs", nargs="*", help="plusargs of each run, such as '+test=workload'; default every run")
    parser.add_argument("--lanes", type=int, help="build with this LANES default in a copy of rtl/channel.sv")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL files")
    parser.add_argument("--build", default=str(ROOT / "build" / "bench"), help="build folder")
    parser.add_argument("--period", default="8.49", help="clk period in ns")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs and runs side by side")
    parser.add_argument("--no-build", action="store_true", help="run the bench built last")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    parser.add_argument("--check", help="a module that wraps the bench and watches the design, built as the top")
    args = parser.parse_args()

    build = Path(args.build) / (f"lanes{args.lanes}" if args.lanes else "default")
    program = build / "obj" / "bench"
    if not args.no_build:
        start = time.time()
        program = build_bench(build, args.lanes, args.jobs, Path(args.rtl), args.check)
        print(f"built in {time.time() - start:.0f} s")
    runs = args.runs or RUNS
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_one(program, plusargs, args.period, build, args.timeout), runs))
    failed = 0
    for name, result, seconds, figures in results:
        print(f"{name:45s} {seconds:7.1f} s  {result}  {' '.join(figures)}")
        failed += result != "PASS"
    print(f"{len(results) - failed} of {len(results)} runs passed, logs in {build}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
