import json
import os
import re
import shutil
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "own_checks"
RESULTS = {level: ROOT / "build" / level / "results" for level in ("channel", "scrubwren")}
BENCHES = ROOT / "tests" / "netlist"
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"]
STAGES = {"final": ["6_final.v"], "synth": ["1_synth.v", "1_2_yosys.v"]}
MEMORY = "i_SRAM_1P_behavioral_bm_bist.memory"

# limits of Icarus 13 that leave the simulation as written: timing paths of the kit's specify blocks,
# which are not simulated, and always_comb sensitivity to a whole vector
HARMLESS = ["ifnone with an edge-sensitive path is not supported", "constant selects in always_* processes"]


class CheckError(Exception):
    pass


def main(name, body):
    try:
        body()
    except CheckError as error:
        print(f"{name} FAIL: {error}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"{name} FAIL: {type(error).__name__} in the script: {error}")
        sys.exit(1)


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


def tool(name):
    found = shutil.which(name)
    if not found:
        raise CheckError(f"{name} is not on PATH")
    return found


def kit():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    return Path(root) / "ihp-sg13g2" / "libs.ref"


def results(level):
    return RESULTS[level]


def reports(level):
    return RESULTS[level].parent / "reports"


def add_run_options(parser):
    parser.add_argument("--top-results", default=str(RESULTS["scrubwren"]),
                        help="the top's flow results, which hold its netlists")
    parser.add_argument("--work", default=str(BUILD), help="folder of the run folders")


def use_run_options(args):
    global BUILD
    RESULTS["scrubwren"] = Path(os.path.abspath(args.top_results))
    BUILD = Path(os.path.abspath(args.work))


def netlist(level, stage, given):
    if given:
        return require(given, f"{level} netlist")
    for name in STAGES[stage]:
        path = results(level) / name
        if path.is_file():
            return path
    raise CheckError(f"no {stage} netlist of {level} in {results(level)} (looked for {', '.join(STAGES[stage])}); "
                     f"run the flow or give the netlist as an option")


def run_name(check, stage, given):
    """Run folder name: the stage, or the stem of a netlist given by name."""
    return f"{check}_{Path(given).stem}" if given else f"{check}_{stage}"


def folder(name):
    path = BUILD / name
    path.mkdir(parents=True, exist_ok=True)
    return path


def sram_models():
    path = kit() / "sg13g2_sram" / "verilog"
    names = ["RM_IHPSG13_1P_core_behavioral_bm_bist"] + MACROS
    return [require(path / f"{name}.v", "SRAM model") for name in names]


def module_chunks(text):
    return re.split(r"(?<=endmodule)", text)


def cell_models(work, q_delay, lost_state=None):
    """Kit cells with a delay on every flop output, and optionally copies of the sequential cells
    (prefixed vddch_) whose state goes unknown whenever the signal lost_state changes."""
    path = kit() / "sg13g2_stdcell" / "verilog"
    primitives = require(path / "sg13g2_udp.v", "cell primitives")
    text = require(path / "sg13g2_stdcell.v", "cell models").read_text()

    # a flop output that switches in the same time step as its clock races every flop on a deeper
    # clock branch, so Q and Q_N get a delay far below any clock period
    chunks = []
    delayed = 0
    for chunk in module_chunks(text):
        if re.search(r"\bihp_dff", chunk):
            chunk, count = re.subn(r"\bbuf\s*\((Q|Q_N)\s*,", rf"buf #({q_delay}) (\1,", chunk)
            delayed += count
        chunks.append(chunk)
    if delayed == 0:
        raise CheckError("found no flop output in the kit's cell models to delay")
    cells = work / "cells.v"
    cells.write_text("".join(chunks))
    models = [primitives, cells]

    if lost_state:
        copies = []
        for chunk in chunks:
            if re.search(r"\bihp_(dff|latch)", chunk) and "reg notifier;" in chunk:
                chunk = re.sub(r"\bmodule\s+(sg13g2_\w+)", r"module vddch_\1", chunk)
                chunk = chunk.replace("reg notifier;", f"wire notifier = {lost_state};")
                copies.append(chunk)
        if not copies:
            raise CheckError("found no sequential cell in the kit's cell models")
        lost = work / "cells_vddch.v"
        lost.write_text("".join(copies))
        models.append(lost)
    return models


def switched_netlist(source, work, lost_models):
    """A copy of the partition netlist whose sequential cells lose their state with VDD_CH."""
    names = set(re.findall(r"\bmodule\s+vddch_(\w+)", lost_models.read_text()))
    text = source.read_text()
    count = 0

    def rename(match):
        nonlocal count
        if match.group(2) in names:
            count += 1
            return f"{match.group(1)}vddch_{match.group(2)}"
        return match.group(0)

    text = re.sub(r"(^\s*)(sg13g2_\w+)(?=\s)", rename, text, flags=re.M)
    if count == 0:
        raise CheckError(f"no sequential cell found in {source}")
    copy = work / f"switched_{source.name}"
    copy.write_text(text)
    return copy, count


def rtl_sources(work):
    """The RTL of design.json, copied with packed-array localparams turned into constant wires,
    which Icarus 13 does not take."""
    design = json.loads(require(ROOT / "design.json", "design list").read_text())
    copies = work / "rtl"
    copies.mkdir(exist_ok=True)
    files = []
    for name in design["files"]:
        source = require(ROOT / name, "RTL file")
        text = source.read_text()
        text = re.sub(r"^(\s*)localparam\s+(logic\s*(?:\[[^\]]+\]\s*){2,})(\w+)\s*=",
                      r"\1\2\3;\n\1assign \3 =", text, flags=re.M)
        copy = copies / source.name
        copy.write_text(text)
        files.append(copy)
    return files


def macro_number(path):
    """Macro number of the interface manual from an instance path."""
    text = ".".join(path).lower()
    partition = re.match(r"u_channel(\d)\.", text)
    if partition:
        base = 3 * int(partition.group(1))
        for offset, word in enumerate(["chip_buffer", "frame_buffer0", "frame_buffer1"]):
            if word in text:
                return base + offset
    for number, word in [(12, "u_map"), (13, "timing_table0"), (14, "timing_table1")]:
        if word in text:
            return number
    raise CheckError(f"cannot tell which macro {'.'.join(path)} is")


def rtl_macros():
    macros = {}
    for c in range(4):
        macros[3 * c] = (MACROS[0], [f"u_channel{c}", "u_chip_buffer", "u_macro"])
        macros[3 * c + 1] = (MACROS[1], [f"u_channel{c}", "u_frame_buffer0", "u_macro"])
        macros[3 * c + 2] = (MACROS[1], [f"u_channel{c}", "u_frame_buffer1", "u_macro"])
    macros[12] = (MACROS[2], ["u_map", "u_macro"])
    macros[13] = (MACROS[1], ["u_timing_table0", "u_macro"])
    macros[14] = (MACROS[1], ["u_timing_table1", "u_macro"])
    return macros


def rtl_partition_outputs():
    """Clamp inputs that carry the partition outputs in the RTL. Icarus cannot force the partition's
    output variables, and every partition output goes to its clamp alone."""
    outputs = []
    for name in ("channel", "iso_clamp"):
        text = require(ROOT / "rtl" / f"{name}.sv", "RTL file").read_text()
        direction = "output" if name == "channel" else "input"
        outputs.append(re.findall(rf"^\s*{direction}\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text, flags=re.M))
    partition, clamp = outputs
    if not partition or set(partition) - set(clamp):
        raise CheckError(f"partition outputs {sorted(set(partition) - set(clamp))} do not reach the clamp")
    return [f"dut.g_channel[{c}].u_iso_clamp.{port}" for c in range(4) for port in partition]


def netlist_views(top, channel):
    """Macros and partition outputs found in the netlists."""
    from netlist_read import Netlist, reference
    design = Netlist([top, channel])
    if "channel" not in design.modules:
        raise CheckError(f"module channel is not in {channel}")
    macros = {}
    for cell, path in design.instances_of("scrubwren", set(MACROS)):
        number = macro_number(path)
        if number in macros:
            raise CheckError(f"two instances are macro {number}: {'.'.join(macros[number][1])} and {'.'.join(path)}")
        macros[number] = (cell, path)
    if sorted(macros) != list(range(15)):
        raise CheckError(f"found macros {sorted(macros)} in the netlists, expected 0 to 14")
    module = design.modules["channel"]
    outputs = [port for port in module.ports if module.directions.get(port) == "output"]
    if not outputs:
        raise CheckError(f"module channel in {channel} has no outputs")
    return macros, [f"dut.u_channel{c}.{reference([port])}" for c in range(4) for port in outputs]


def design_include(work, macros, targets):
    """Bench tasks on the partitions' outputs and on the macros' memory arrays, by hierarchical names."""
    from netlist_read import reference
    lines = []
    for table, number in [(0, 13), (1, 14)]:
        lines.append(f"`define TABLE{table} dut.{reference(macros[number][1])}.{MEMORY}")
    lines.append("")

    for action in ("force", "release"):
        lines.append(f"task automatic {action}_partition_outputs();")
        for target in targets:
            lines.append(f"  force {target} = 'x;" if action == "force" else f"  release {target};")
        lines.append("endtask")
        lines.append("")

    lines.append("task automatic lose_partition_memories();")
    for number in range(12):
        cell, path = macros[number]
        words = 256 if cell == MACROS[0] else 512
        lines.append(f"  for (int address = 0; address < {words}; address++)")
        lines.append(f"    dut.{reference(path)}.{MEMORY}[address] = 'x;")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic plant_macro_fault(input integer number);")
    lines.append("  case (number)")
    for number in range(15):
        path = reference(macros[number][1])
        lines.append(f"    {number}: force dut.{path}.i_SRAM_1P_behavioral_bm_bist.dr_r[5] = 1'b0;")
    lines.append("  endcase")
    lines.append("endtask")
    path = work / "design.svh"
    path.write_text("\n".join(lines) + "\n")
    return path


def add_design_options(parser):
    parser.add_argument("--rtl", action="store_true",
                        help="simulate the RTL; partition flops then keep their state while VDD_CH is off")
    parser.add_argument("--stage", choices=sorted(STAGES), default="final")
    parser.add_argument("--top-netlist", help="netlist of scrubwren, with the partition as an instance")
    parser.add_argument("--channel-netlist", help="netlist of the channel partition")
    parser.add_argument("--q-delay", type=float, default=0.1, help="flop output delay in ns for the kit models")
    add_run_options(parser)


def switched_design(args, check, bench):
    """Work folder and sources of a bench that switches VDD_CH off: in the netlists every sequential
    cell of the partition goes unknown when the bench's vdd_ch_lost changes."""
    if args.rtl:
        work = folder(f"{check}_rtl")
        design = rtl_sources(work)
        cells = cell_models(work, args.q_delay)
        design_include(work, rtl_macros(), rtl_partition_outputs())
        print("design: RTL of design.json")
    else:
        top = netlist("scrubwren", args.stage, args.top_netlist)
        channel = netlist("channel", args.stage, args.channel_netlist)
        work = folder(run_name(check, args.stage, args.top_netlist or args.channel_netlist))
        cells = cell_models(work, args.q_delay, f"{bench}.vdd_ch_lost")
        switched, count = switched_netlist(channel, work, cells[-1])
        design = [top, switched]
        design_include(work, *netlist_views(top, channel))
        print(f"netlists: {top} and {channel}, {count} partition cells lose their state with VDD_CH")
    bench_file = require(BENCHES / f"{bench}.sv", "bench")
    return work, cells + sram_models() + design + [bench_file]


def compile_bench(work, sources, top, defines=(), include_dirs=()):
    compiler = tool("iverilog")
    version = subprocess.run([compiler, "-V"], capture_output=True, text=True).stdout.splitlines()[:1]
    if not version or "version 13." not in version[0]:
        raise CheckError(f"{compiler} is not Icarus Verilog 13: {version}")
    command = [compiler, "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(work / "sim.vvp")]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{path}" for path in include_dirs]
    command += [str(path) for path in sources]
    log = work / "compile.log"
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    errors = [line for line in log.read_text().splitlines()
              if ("error" in line.lower() and "warning" not in line)
              or ("sorry" in line and not any(text in line for text in HARMLESS))]
    if done.returncode or errors:
        for line in (errors or log.read_text().splitlines())[-15:]:
            print(line)
        raise CheckError(f"iverilog failed, see {log}")
    return work / "sim.vvp"


def run_bench(work, name, plusargs=(), timeout=900):
    command = [tool("vvp"), "-n", str(work / "sim.vvp"), *plusargs]
    log = work / "run.log"
    try:
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {timeout} s, see {log}")
    lines = log.read_text().splitlines()
    verdicts = [line for line in lines if line.startswith(f"{name} PASS") or line.startswith(f"{name} FAIL")]
    for line in lines:
        if line not in verdicts and "$finish called" not in line:
            print(line)
    if done.returncode:
        raise CheckError(f"vvp exited with {done.returncode}, see {log}")
    if len(verdicts) != 1:
        raise CheckError(f"the bench gave {len(verdicts)} verdicts, see {log}")
    assertions = [line for line in lines if line.startswith("ERROR: ")]
    if assertions:
        raise CheckError(f"{len(assertions)} assertions of the design failed, see {log}")
    print(verdicts[0])
    if not verdicts[0].startswith(f"{name} PASS"):
        sys.exit(1)
