#!/usr/bin/env python3
import argparse
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import netlist_sim as sim

NAME = "POWER_OFF"
PRE_SAMPLES = 6
RUN_SAMPLES = 512
FRAME_ENTRIES = 128


def expected_data(work, fault):
    """Samples, entries, map and timing tables of two one-interval frames from the reference model,
    with every channel reset between them."""
    sys.path.insert(0, str(sim.ROOT / "model"))
    import scenario

    run = scenario.Run("power_off", 7)
    run.reset_both()
    run.set_report_count(0)
    grants = {(c, m): (100 * c + m // 2 if m % 4 != 3 else None) for c in range(4) for m in range(64)}
    words = run.map_block(grants, 0) + run.map_block(grants, 1)
    run.apply_map(words)

    tables = []
    for which in range(2):
        run.frame(range(4), 1, pre=PRE_SAMPLES)
        run.close_epoch()
        tables.append(dict(run.accumulator.tables.words))
        for c in range(4):
            run.reset_channel(c)
        run.strobe()

    samples = [0] * (2 * 4 * RUN_SAMPLES)
    entries = [0] * (2 * 4 * FRAME_ENTRIES)
    length = PRE_SAMPLES + 256
    for c in range(4):
        if len(run.samples[c]) != 2 * length or len(run.entries[c]) != 2 * FRAME_ENTRIES:
            raise sim.CheckError(f"the model gave {len(run.samples[c])} samples and {len(run.entries[c])} entries "
                                 f"for channel {c}")
        for which in range(2):
            for n, (i, q) in enumerate(run.samples[c][which * length:(which + 1) * length]):
                samples[(which * 4 + c) * RUN_SAMPLES + n] = ((q & 0x3FF) << 10) | (i & 0x3FF)
            for k in range(FRAME_ENTRIES):
                entries[(which * 4 + c) * FRAME_ENTRIES + k] = run.entries[c][which * FRAME_ENTRIES + k]
    if fault == "data":
        entries[(4 + 2) * FRAME_ENTRIES + 77] ^= 1 << 3

    table_words = [0] * 2048
    for which, words_after in enumerate(tables):
        for modem, (total, count) in words_after.items():
            table_words[which * 1024 + (modem % 2) * 512 + modem // 2] = (count << 32) | (total & 0xFFFFFFFF)

    def put(name, values, digits):
        (work / name).write_text("".join(f"{value:0{digits}x}\n" for value in values))

    put("samples.hex", samples, 5)
    put("entries.hex", entries, 11)
    put("tables.hex", table_words, 16)
    put("map.hex", words, 8)
    granted = sum(1 for value in table_words[:1024] if value)
    print(f"model: 2 runs of {length} samples and {FRAME_ENTRIES} entries per channel, "
          f"{granted} timing-table words in use after the first")


def check():
    parser = argparse.ArgumentParser(description="channel power-off and power-up on the netlists")
    sim.add_design_options(parser)
    parser.add_argument("--fault", choices=["isolation", "data"],
                        help="power down without isolation, or expect one wrong entry; either must fail")
    args = parser.parse_args()
    sim.use_run_options(args)

    work, sources = sim.switched_design(args, "power_off", "power_off_tb")
    expected_data(work, args.fault)
    sim.compile_bench(work, sources, "power_off_tb", include_dirs=[sim.BENCHES, work])
    plusargs = [f"+pre={PRE_SAMPLES}"]
    if args.fault:
        plusargs.append(f"+fault={args.fault}")
    sim.run_bench(work, NAME, plusargs)


if __name__ == "__main__":
    sim.main(NAME, check)
