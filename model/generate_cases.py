import argparse
import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
from pathlib import Path

import numpy as np

from scenario import CHANNELS, PRE_SAMPLES, SAMPLES_PER_INTERVAL, Run
from top import MINISLOTS, map_word

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
ALL = list(range(CHANNELS))


def top_word(bank, c, minislot, grants):
    return map_word(bank, c, minislot, grants.get((c, minislot)))


def grouped_grants(rng, channels, pool, shared=None, granted=1.0, longest=3):
    """Grants in runs of 1 to longest minislots, each run a modem from pool(channel) or not granted."""
    grants = {}
    for c in channels:
        minislot = 0
        previous = None
        while minislot < MINISLOTS:
            length = int(rng.integers(1, longest + 1))
            modem = None
            if rng.random() < granted:
                choices = [m for m in pool(c) if m != previous]
                modem = int(rng.choice(choices))
            for _ in range(length):
                if minislot < MINISLOTS:
                    grants[(c, minislot)] = modem
                    minislot += 1
            previous = modem
    for modem, places in (shared or {}).items():
        for c, minislot in places:
            grants[(c, minislot)] = modem
            for neighbour in (minislot - 1, minislot + 1):
                if 0 <= neighbour < MINISLOTS and grants.get((c, neighbour)) == modem:
                    grants[(c, neighbour)] = None
    return grants


def workload():
    run = Run("workload", 1)
    run.reset_both()
    run.set_report_count(32)
    for c in ALL:
        run.set_loop(c, True, 0)

    def pool(c):
        return range(100 * c + 1, 100 * c + 31)

    shared = {1000: [(0, 10), (1, 10)], 1001: [(2, 20), (3, 20)]}
    first = grouped_grants(run.rng, ALL, pool, shared)
    second = grouped_grants(run.rng, ALL, pool, shared)
    second[(2, 0)] = first[(2, 63)] = 250
    third = grouped_grants(run.rng, ALL, pool, shared)
    run.apply_map(run.map_block(first, 0))
    run.apply_map(run.map_block(second, 1))

    lead = 6
    frame_samples = 8 * SAMPLES_PER_INTERVAL
    signals = {c: run.signal(lead + 3 * frame_samples, lead, 0.1 + 0.1 * c) for c in ALL}
    for c in ALL:
        run.feed(c, signals[c][:lead])
    for frame in range(3):
        if frame == 2:
            run.apply_map(run.map_block(third, 0))
        start = lead + frame * frame_samples
        run.frame(ALL, 8, {c: signals[c][start:start + frame_samples] for c in ALL})
        run.close_epoch()
    return run


def exclusive_pool(size, base=0):
    def pool(c):
        return range(base + 100 * c + 1, base + 100 * c + 1 + size)
    return pool


def frames():
    run = Run("frames", 2)
    run.reset_both()
    run.set_report_count(24)
    for c in ALL:
        run.set_loop(c, c < 2, 0)
    grants = grouped_grants(run.rng, ALL, exclusive_pool(12), granted=0.8)
    run.apply_map(run.map_block(grants, 0))
    run.apply_map(run.map_block(grants, 1))

    lead = 5
    lengths = [1, 3, 5, 7, 1]
    signals = {c: run.signal(lead + sum(lengths) * SAMPLES_PER_INTERVAL, lead, 0.05 + 0.12 * c) for c in ALL}
    for c in ALL:
        run.feed(c, signals[c][:lead])
    start = lead
    for intervals in lengths:
        count = intervals * SAMPLES_PER_INTERVAL
        run.frame(ALL, intervals, {c: signals[c][start:start + count] for c in ALL})
        run.close_epoch()
        start += count
        if intervals == 7:
            run.strobe()
            run.strobe()
    return run


SWEEP_POINTS = 24


def sweep():
    run = Run("sweep", 3)
    run.reset_both()
    run.set_report_count(0)
    first = grouped_grants(run.rng, [0], exclusive_pool(4), granted=0.7)
    second = grouped_grants(run.rng, [0], exclusive_pool(4), granted=0.7)
    run.apply_map(run.map_block(first, 0))
    run.apply_map(run.map_block(second, 1))
    codes = run.rng.choice(128, 24, replace=False)
    for point in range(SWEEP_POINTS):
        gain = int(run.rng.integers(0x20, 0x100))
        run.mark(gain)
        run.set_loop(0, True, gain)
        run.gap(0)
        run.frame([0], 1, pre=PRE_SAMPLES, offset=float(run.rng.uniform(0.0, 0.5)), codes=codes)
        run.close_epoch()
        run.expect_phase(0)
    return run


HOLD_ITERATIONS = 21
HOLD_CHANNELS = [0, 3]
HOLD_GAINS = {0: 0x60, 3: 0xC0}


def hold():
    run = Run("hold", 4)
    run.reset_both()
    grants = grouped_grants(run.rng, HOLD_CHANNELS, exclusive_pool(8), granted=0.8)
    run.apply_map(run.map_block(grants, 0))
    run.apply_map(run.map_block({}, 1))
    for c in HOLD_CHANNELS:
        run.set_loop(c, True, HOLD_GAINS[c])
        run.mark(HOLD_GAINS[c])
    for iteration in range(HOLD_ITERATIONS):
        for c in HOLD_CHANNELS:
            run.reset_channel(c)
            run.feed_filler(c)
        run.frame(HOLD_CHANNELS, 1, codes=run.rng.choice(128, 32, replace=False),
                  offset=float(run.rng.uniform(0.0, 0.5)))
        run.mark(run.reports_so_far())
        for c in HOLD_CHANNELS:
            run.expect_phase(c)
        run.strobe()
    return run


def resets():
    run = Run("resets", 5)
    run.reset_both()
    run.set_report_count(20)
    for c in ALL:
        run.set_loop(c, True, 0)

    # phase A: a frame, then a frame of filler sealed by a dropped strobe and cut by rst_n
    first = grouped_grants(run.rng, ALL, exclusive_pool(10), granted=0.8)
    second = grouped_grants(run.rng, ALL, exclusive_pool(10), granted=0.8)
    run.apply_map(run.map_block(first, 0))
    run.apply_map(run.map_block(second, 1))
    run.frame(ALL, 2, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())
    run.strobe()
    run.strobe()
    both = grouped_grants(run.rng, ALL, exclusive_pool(10), granted=0.8)
    held = top_word(1, 0, 5, both)
    run.map_single(held)

    # phase B: rst_n, then a replaced mark and two frames
    run.reset_clk()
    run.apply_map([held])
    run.apply_map(run.map_block(both, 0) + run.map_block(both, 1))
    for c in ALL:
        run.feed_filler(c)
    run.strobe()
    run.frame(ALL, 1)
    run.close_epoch()
    run.frame(ALL, 2)
    run.mark(run.reports_so_far())

    # one report left waiting on rng_ready across the ring reset
    single = {(0, minislot): 77 for minislot in range(56, 64)}
    run.apply_map(run.map_block(single, 0) + run.map_block(single, 1))
    before = run.reports_so_far()
    run.frame(ALL, 2)
    assert run.reports_so_far() == before + 1, "the frame before the ring reset must give exactly one report"
    run.mark(run.reports_so_far())
    run.strobe()
    run.map_single(top_word(0, 0, 56, single))

    # phase D: ring_rst_n alone, then new streams; the tables keep their sums
    run.reset_ring()
    for c in ALL:
        run.set_loop(c, False, 0)
    again = grouped_grants(run.rng, ALL, exclusive_pool(10), granted=0.9)
    run.apply_map(run.map_block(again, 0) + run.map_block(again, 1))
    for c in ALL:
        run.feed_filler(c)
    run.frame(ALL, 2)
    run.mark(run.reports_so_far())
    return run


def reset_min():
    run = Run("reset_min", 6)
    run.reset_both()
    grants = grouped_grants(run.rng, ALL, exclusive_pool(10), granted=0.8)
    words = run.map_block(grants, 0) + run.map_block(grants, 1)
    run.apply_map(words)
    for c in ALL:
        run.set_loop(c, True, 0)
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())

    # rst_n alone at its minimum length, during a frame of filler
    run.strobe()
    run.reset_clk()
    run.apply_map(run.map_block(grants, 0) + run.map_block(grants, 1))
    for c in ALL:
        run.feed_filler(c)
    run.frame(ALL, 1)
    run.mark(run.reports_so_far())

    # ring_rst_n alone at its minimum length, during a frame of filler
    run.strobe()
    run.reset_ring()
    for c in ALL:
        run.set_loop(c, True, 0)
        run.feed_filler(c)
    run.frame(ALL, 1)
    run.mark(run.reports_so_far())

    # short channel holds during a frame of filler
    run.strobe()
    for c in ALL:
        run.reset_channel(c)
        run.gap(c)
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())

    # resets during ring-to-clk transfers, then a last frame after a new map load
    run.reset_both()
    for c in ALL:
        run.set_loop(c, True, 0)
    run.apply_map(run.map_block(grants, 0) + run.map_block(grants, 1))
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())
    return run


BACKPRESSURE_FRAMES = 10


def backpressure():
    run = Run("backpressure", 7)
    run.reset_both()
    run.set_report_count(6)
    for c in ALL:
        run.set_loop(c, True, 0)
    first = grouped_grants(run.rng, ALL, exclusive_pool(16), granted=0.9)
    second = grouped_grants(run.rng, ALL, exclusive_pool(16), granted=0.9)
    third = grouped_grants(run.rng, ALL, exclusive_pool(16), granted=0.9)
    run.apply_map(run.map_block(first, 0))
    run.apply_map(run.map_block(second, 1))

    frames_total = BACKPRESSURE_FRAMES + 2
    count = SAMPLES_PER_INTERVAL
    signals = {c: run.signal(PRE_SAMPLES + frames_total * count, PRE_SAMPLES, 0.2) for c in ALL}
    for c in ALL:
        run.feed(c, signals[c][:PRE_SAMPLES])
    for frame in range(frames_total):
        if frame == BACKPRESSURE_FRAMES:
            # the bench strobes frame 10 before these writes, so frame 9 is sealed and the word for bank 1
            # waits for it and first reaches frame 11
            run.apply_map(run.map_block(third, 0))
            changed = dict(second)
            changed[(3, 63)] = 399
            run.apply_map([run.map_single(top_word(1, 3, 63, changed))])
        start = PRE_SAMPLES + frame * count
        run.frame(ALL, 1, {c: signals[c][start:start + count] for c in ALL})
        run.close_epoch()
    return run


def power():
    run = Run("power", 8)
    run.reset_both()
    grants = grouped_grants(run.rng, ALL, exclusive_pool(10), granted=0.8)
    run.apply_map(run.map_block(grants, 0) + run.map_block(grants, 1))
    run.set_loop(3, True, 0)
    run.frame(ALL, 2, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())

    # power-down, chanoff with map loads and a BIST of the top macros, rst_n, then power-up
    for c in ALL:
        run.reset_channel(c)
    run.map_block(grants, 0)
    run.memories_lost()
    run.reset_clk()
    later = grouped_grants(run.rng, ALL, exclusive_pool(10, 500), granted=0.8)
    run.apply_map(run.map_block(later, 0) + run.map_block(later, 1))
    run.frame(ALL, 2, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())
    return run


def bist():
    run = Run("bist", 9)
    run.reset_both()
    run.memories_lost()

    # rst_n clears what the BIST left, then a frame shows the channels working
    run.reset_clk()
    grants = grouped_grants(run.rng, ALL, exclusive_pool(10), granted=0.8)
    run.apply_map(run.map_block(grants, 0) + run.map_block(grants, 1))
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())

    # a BIST started during a frame of filler holds every powered channel for its run
    run.strobe()
    for c in ALL:
        run.reset_channel(c)
    run.memories_lost()
    run.reset_clk()
    run.apply_map(run.map_block(grants, 0) + run.map_block(grants, 1))
    for c in ALL:
        run.gap(c)
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())
    return run


MAP_LENGTHS = [2, 2, 3, 2, 2, 2, 2, 2, 2, 2, 1, 1]
MAP_LOADED = 10
MAP_GAINS = [0x00, 0x00, 0x90, 0xF0]


def changed_grants(rng, before, channels, pool):
    """Grants for the next frame in which no granted minislot keeps its modem."""
    after = grouped_grants(rng, channels, pool, granted=0.85)
    for key, modem in after.items():
        if modem is not None and modem == before.get(key):
            choices = [m for m in pool(key[0]) if m != modem]
            after[key] = int(rng.choice(choices))
    return after


def map_banks():
    run = Run("map", 10)
    run.reset_both()
    run.set_report_count(8)
    for c in ALL:
        run.set_loop(c, c < 2, MAP_GAINS[c])
        run.mark(MAP_GAINS[c])
    pool = exclusive_pool(12)
    grants = [grouped_grants(run.rng, ALL, pool, granted=0.85)]
    for _ in range(MAP_LOADED - 1):
        grants.append(changed_grants(run.rng, grants[-1], ALL, pool))
    last = changed_grants(run.rng, grants[-2], ALL, pool)

    # frame n + 1's grants go to the other bank while frame n runs and frame n - 1 drains
    run.apply_map(run.map_block(grants[0], 0))
    for frame in range(MAP_LOADED):
        run.frame(ALL, MAP_LENGTHS[frame], pre=PRE_SAMPLES if frame == 0 else 0)
        if frame + 1 < MAP_LOADED:
            run.apply_map(run.map_block(grants[frame + 1], (frame + 1) % 2))

    # frame 10's mark is dropped on every channel and holds no bank
    run.strobe()
    run.apply_map(run.map_block(last, 0))
    run.frame(ALL, MAP_LENGTHS[MAP_LOADED])
    run.frame(ALL, MAP_LENGTHS[MAP_LOADED + 1])
    for c in ALL:
        run.expect_phase(c)
    return run


def full_scale_chips(rng, length):
    """Samples of -512 or 511, I and Q apart, each value held for the two samples of one chip."""
    levels = rng.choice([-512, 511], (length // 2, 2))
    return [tuple(int(v) for v in levels[n // 2]) for n in range(length)]


SETTINGS_GAINS = [0x35, 0x5A, 0x9C, 0xE1]
SETTINGS_LOST_GAINS = [0x77, 0x28, 0xB3, 0x4E]
SETTINGS_LATE_GAINS = [0xB8, 0xE7, 0xC5, 0xF2]
SETTINGS_REPORT_COUNTS = [40, 0, 3, 200, 17, 90]
SETTINGS_LENGTHS = [4, 8, 3, 5, 8, 6]
SETTINGS_FULL_SCALE = (8,)
CUT_CHANNEL = 3
CUT_FROM = 8


def settings():
    run = Run("settings", 11)
    for value in SETTINGS_GAINS + SETTINGS_LOST_GAINS + SETTINGS_LATE_GAINS + SETTINGS_REPORT_COUNTS:
        run.mark(value)
    run.reset_both()
    grants = grouped_grants(run.rng, ALL, exclusive_pool(10), granted=0.8)
    run.apply_map(run.map_block(grants, 0) + run.map_block(grants, 1))
    for c in ALL:
        run.set_loop(c, True, 0)
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())

    # GAIN writes in flight when rst_n comes: the clk side loses its copy and reloads the ring's value
    run.reset_clk()
    for c in ALL:
        run.set_loop(c, True, SETTINGS_GAINS[c])
    run.apply_map(run.map_block(grants, 0) + run.map_block(grants, 1))
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())
    for c in ALL:
        run.expect_phase(c)

    # GAIN writes just before ring_rst_n: GAIN is 0 after it on both sides
    run.reset_ring()
    for c in ALL:
        run.set_loop(c, True, 0)
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())
    for c in ALL:
        run.expect_phase(c)

    # channel 1 held with its clock stopped while the others run a frame
    run.reset_channel(1)
    run.frame([0, 2, 3], 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())

    # REPORT_COUNT changed between frames while the tables hold partial counts
    for c in ALL:
        run.set_loop(c, True, SETTINGS_LATE_GAINS[c])
    long_runs = grouped_grants(run.rng, ALL, exclusive_pool(3, 700), granted=0.9, longest=6)
    run.apply_map(run.map_block(long_runs, 0) + run.map_block(long_runs, 1))
    for count, intervals in zip(SETTINGS_REPORT_COUNTS, SETTINGS_LENGTHS):
        run.set_report_count(count)
        if intervals in SETTINGS_FULL_SCALE:
            # full-scale chips held for both samples of a chip, which drive the frame loop's weight sum past 2^18
            noise = {c: full_scale_chips(run.rng, PRE_SAMPLES + intervals * SAMPLES_PER_INTERVAL) for c in ALL}
            for c in ALL:
                run.feed(c, noise[c][:PRE_SAMPLES])
            run.frame(ALL, intervals, {c: noise[c][PRE_SAMPLES:] for c in ALL})
        else:
            run.frame(ALL, intervals, pre=PRE_SAMPLES)
        run.mark(run.reports_so_far())

    # a report per run of two entries, so reports stall the tables and the update queue fills
    run.set_report_count(2)
    alternating = {(c, m): 600 + 10 * c + m % 2 for c in ALL for m in range(MINISLOTS)}
    cut = dict(alternating)
    cut.update({(CUT_CHANNEL, m): 699 for m in range(CUT_FROM, MINISLOTS)})
    first_bank = run.frame_number % 2
    run.apply_map(run.map_block(alternating, first_bank) + run.map_block(cut, 1 - first_bank))
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())

    # channel 3 held while the stalled accumulator holds its entries: its open run is lost
    run.frame(ALL, 1, pre=PRE_SAMPLES, lost={CUT_CHANNEL: range(CUT_FROM, MINISLOTS)})
    run.reset_channel(CUT_CHANNEL)
    run.mark(run.reports_so_far())
    rewritten = dict(cut)
    rewritten[(0, 0)] = 698
    run.apply_map([run.map_single(top_word(1 - first_bank, 0, 0, rewritten))])
    run.frame(ALL, 1, pre=PRE_SAMPLES)
    run.mark(run.reports_so_far())
    for c in ALL:
        run.expect_phase(c)
    return run


MIXED_LENGTHS = [8, 1, 1, 1, 1, 8, 8, 1, 1, 1]


def mixed():
    run = Run("mixed", 12)
    run.reset_both()
    run.set_report_count(32)
    first = grouped_grants(run.rng, ALL, exclusive_pool(30), granted=0.9)
    second = grouped_grants(run.rng, ALL, exclusive_pool(30), granted=0.9)
    run.apply_map(run.map_block(first, 0) + run.map_block(second, 1))

    # frames follow each other with no gap in one stream per channel
    total = sum(MIXED_LENGTHS) * SAMPLES_PER_INTERVAL
    signals = {c: run.signal(PRE_SAMPLES + total, PRE_SAMPLES, 0.1 + 0.1 * c) for c in ALL}
    for c in ALL:
        run.feed(c, signals[c][:PRE_SAMPLES])
    start = PRE_SAMPLES
    for intervals in MIXED_LENGTHS:
        count = intervals * SAMPLES_PER_INTERVAL
        run.frame(ALL, intervals, {c: signals[c][start:start + count] for c in ALL})
        run.close_epoch()
        start += count
    return run


MAPLOAD_FRAMES = 12
MAPLOAD_REPORT_COUNTS = [2, 1, 4, 3, 1, 3, 2, 4, 1, 4, 2, 3]
MAPLOAD_LONG_LENGTHS = [2, 1, 1, 3, 1, 1, 5, 1, 1, 8, 1, 1]
MAPLOAD_POOL = 80


def full_grants(rng, earlier, step=1):
    """Every minislot granted, a different modem in each, and none with a modem it had in the earlier maps.

    A step of 2 takes even modems only, so every run ends on timing table 0.
    """
    grants = {}
    for c in ALL:
        pool = 200 * c + step * np.arange(1, MAPLOAD_POOL + 1)
        while True:
            chosen = rng.permutation(pool)[:MINISLOTS]
            if all(int(chosen[m]) != before.get((c, m)) for before in earlier for m in range(MINISLOTS)):
                break
        for m in range(MINISLOTS):
            grants[(c, m)] = int(chosen[m])
    return grants


def reloaded_frames(name, seed, lengths, step=1):
    run = Run(name, seed)
    run.reset_both()
    run.mark(len(lengths))
    for intervals in lengths:
        run.mark(intervals)
    for value in MAPLOAD_REPORT_COUNTS:
        run.mark(value)
    grants = []
    for _ in lengths:
        grants.append(full_grants(run.rng, grants[-2:], step))
    run.apply_map(run.map_block(grants[0], 0) + run.map_block(grants[1], 1))

    # frame n + 2's grants go to bank n mod 2 while frame n + 1 runs and frame n drains
    total = sum(lengths) * SAMPLES_PER_INTERVAL
    signals = {c: run.signal(PRE_SAMPLES + total, PRE_SAMPLES, 0.15 + 0.1 * c) for c in ALL}
    for c in ALL:
        run.feed(c, signals[c][:PRE_SAMPLES])
    start = PRE_SAMPLES
    for frame, intervals in enumerate(lengths):
        if frame >= 2:
            run.apply_map(run.map_block(grants[frame], frame % 2))
        run.set_report_count(MAPLOAD_REPORT_COUNTS[frame])
        count = intervals * SAMPLES_PER_INTERVAL
        run.frame(ALL, intervals, {c: signals[c][start:start + count] for c in ALL})
        run.mark(run.reports_so_far())
        start += count
    return run


def mapload():
    return reloaded_frames("mapload", 13, [1] * MAPLOAD_FRAMES)


def mapload_long():
    return reloaded_frames("mapload_long", 14, MAPLOAD_LONG_LENGTHS)


def mapload_onetable():
    return reloaded_frames("mapload_onetable", 15, [1] * MAPLOAD_FRAMES, step=2)


DRAIN_CHANNELS = [0, 3]
DRAIN_TRIALS = 48
DRAIN_HOLD = 0
DRAIN_RING_RESET = 1


def drainhold():
    run = Run("drainhold", 12)
    run.reset_both()
    run.set_report_count(1)

    # every minislot a modem of its own, so each run is the two entries of one minislot
    grants = {(c, m): 100 * c + 1 + m for c in DRAIN_CHANNELS for m in range(MINISLOTS)}
    run.apply_map(run.map_block(grants, 0) + run.map_block(grants, 1))
    run.mark(DRAIN_TRIALS)
    for trial in range(DRAIN_TRIALS):
        c = DRAIN_CHANNELS[trial % 2]
        kind = DRAIN_RING_RESET if trial % 4 >= 2 else DRAIN_HOLD
        entry = int(run.rng.integers(0, 128 if kind == DRAIN_RING_RESET else 100))
        delay = int(run.rng.integers(0, 12))
        run.mark((kind << 24) | (c << 16) | (delay << 8) | entry)

        # a hold or ring reset lands at a moment of the drain that only the bench sees
        run.reset_channel(c)
        run.frame([c], 1, pre=PRE_SAMPLES, cut=True, offset=float(run.rng.uniform(0.0, 0.5)))
        if kind == DRAIN_RING_RESET:
            run.reset_ring()
            run.set_report_count(1)
    return run


BISTSKIP_CHANNELS = [0, 2]
BISTSKIP_TIMED = 2
BISTSKIP_SECTIONS = [
    ([1, 2, 1], PRE_SAMPLES + 3 * SAMPLES_PER_INTERVAL, 200),
    ([2, 1, 2], PRE_SAMPLES + SAMPLES_PER_INTERVAL + 64, 0),
]


def bistskip():
    run = Run("bistskip", 13)
    run.reset_both()
    for number, (lengths, start_sample, delay) in enumerate(BISTSKIP_SECTIONS):
        if number:
            # a BIST with every channel powered, then rst_n to clear the memories
            run.memories_lost()
            run.reset_clk()
        run.mark(len(lengths))
        for intervals in lengths:
            run.mark(intervals)
        run.mark(len(run.samples[BISTSKIP_TIMED]) + start_sample)
        run.mark(delay)

        # the map is empty, so no run and no report, and the BIST in the middle changes only the tables
        samples = PRE_SAMPLES + sum(lengths) * SAMPLES_PER_INTERVAL
        signals = {c: run.signal(samples, PRE_SAMPLES, 0.1 + 0.15 * c) for c in BISTSKIP_CHANNELS}
        for c in BISTSKIP_CHANNELS:
            run.feed(c, signals[c][:PRE_SAMPLES])
        start = PRE_SAMPLES
        for intervals in lengths:
            count = intervals * SAMPLES_PER_INTERVAL
            run.frame(BISTSKIP_CHANNELS, intervals, {c: signals[c][start:start + count] for c in BISTSKIP_CHANNELS})
            start += count
        run.close_epoch()
        run.memories_lost()
    return run


TABLEORDER_REPORT_COUNT = 3
TABLEORDER_LENGTHS = [1, 1, 2, 1, 2, 2, 1, 1, 2, 1]
TABLEORDER_STALLED = [0, 0, 0, 0, 0, 0, 0, 1, 1, 1]
TABLEORDER_MODEMS = (14, 16)


def tableorder():
    run = Run("tableorder", 14)
    run.reset_both()
    run.set_report_count(TABLEORDER_REPORT_COUNT)
    run.mark(TABLEORDER_REPORT_COUNT)
    run.mark(len(TABLEORDER_LENGTHS))

    # both modems in table 0, each minislot one run, and channel 1 the other way round
    grants = {(c, m): 16 if (m % 2 == 0) == (c != 1) else 14 for c in ALL for m in range(MINISLOTS)}
    run.apply_map(run.map_block(grants, 0) + run.map_block(grants, 1))

    # a report pairs two runs of a one-interval frame in the accumulator's channel order, so only each
    # modem's report count and total are known; a run of a two-interval frame reports alone
    total = sum(TABLEORDER_LENGTHS) * SAMPLES_PER_INTERVAL
    signals = {c: run.signal(PRE_SAMPLES + total, PRE_SAMPLES, 0.1 + 0.1 * c) for c in ALL}
    for c in ALL:
        run.feed(c, signals[c][:PRE_SAMPLES])
    start = PRE_SAMPLES
    for intervals, stalled in zip(TABLEORDER_LENGTHS, TABLEORDER_STALLED):
        count = intervals * SAMPLES_PER_INTERVAL
        before = len(run.accumulator.reports)
        run.frame(ALL, intervals, {c: signals[c][start:start + count] for c in ALL})
        start += count
        if intervals == 1:
            epoch = {}
            for c, entries, frame_grants in run.epoch_frames:
                epoch.setdefault(c, []).append((entries, frame_grants))
            run.epoch_frames = []
            summary = run.accumulator.totals(epoch)
        else:
            run.close_epoch()
            summary = {}
            for modem, value in run.accumulator.reports[before:]:
                number, whole = summary.get(modem, (0, 0))
                summary[modem] = (number + 1, whole + value)
        assert set(summary) <= set(TABLEORDER_MODEMS)
        assert all(word == (0, 0) for word in run.accumulator.tables.words.values()), "a word left uncleared"
        run.mark(intervals)
        run.mark(stalled)
        for modem in TABLEORDER_MODEMS:
            number, whole = summary.get(modem, (0, 0))
            run.mark(number)
            run.mark(whole & 0xFFFFFFFF)
    return run


MAPWAIT_EARLY = [(1, 0, 12, 903), (0, 1, 40, 901), (1, 2, 29, 902)]
MAPWAIT_LATE = [(0, 3, 50, 904), (1, 0, 45, 905)]
MAPWAIT_INSIDE = [(0, 1, 20, 906), (1, 3, 33, 907), (0, 2, 55, 908)]
MAPWAIT_SEALING = [(1, 2, 14, 909), (0, 0, 60, 910), (1, 3, 41, 911)]
MAPWAIT_DRAINING = [(0, 0, 24, 912), (0, 1, 37, 913), (0, 2, 46, 914), (0, 3, 58, 915)]
MAPWAIT_DRAINING_LENGTH = 2
MAPWAIT_DROPPED = [(0, 0, 8, 916), (0, 1, 11, 917), (0, 2, 5, 918), (0, 3, 30, 919)]
# a changed minislot's grant before its word, a modem of its own
MAPWAIT_OLD = 240


def mapwait():
    run = Run("mapwait", 15)
    run.reset_both()
    run.set_report_count(1)
    grants = [grouped_grants(run.rng, ALL, exclusive_pool(12), granted=0.85) for _ in range(2)]
    for bank, c, m, modem in MAPWAIT_EARLY + MAPWAIT_LATE + MAPWAIT_INSIDE + MAPWAIT_SEALING + MAPWAIT_DRAINING + MAPWAIT_DROPPED:
        grants[bank][(c, m)] = modem - MAPWAIT_OLD
    run.apply_map(run.map_block(grants[0], 0) + run.map_block(grants[1], 1))

    # offered during frame 0, before any later strobe, so both banks are free and every word is written
    # at once: frame 0 still uses its late grant in bank 0
    early = [top_word(bank, c, m, {(c, m): modem}) for bank, c, m, modem in MAPWAIT_EARLY]
    run.apply_map([run.map_single(word) for word in early])
    run.frame(ALL, 8, pre=PRE_SAMPLES)

    # offered after frame 1's strobe: bank 0's word waits for frame 0 to drain and goes to frame 2, and
    # bank 1's word, taken behind it, goes to frame 1
    late = [run.map_single(top_word(bank, c, m, {(c, m): modem})) for bank, c, m, modem in MAPWAIT_LATE]
    run.apply_map(late[1:])
    run.frame(ALL, 1)
    run.apply_map(late[:1])

    # offered after frame 2's strobe: bank 0's words go to frame 2, and bank 1's word, which waits for
    # frame 1 to drain, to frame 3
    inside = [run.map_single(top_word(bank, c, m, {(c, m): modem})) for bank, c, m, modem in MAPWAIT_INSIDE]
    run.apply_map(inside[0::2])
    run.frame(ALL, 1)
    run.apply_map(inside[1:2])

    # frame 3's strobe takes a word for bank 1 in its own cycle, and the word for bank 0 that the strobe
    # seals comes in the next cycle: it goes to frame 4, and the word for bank 1 behind it still reaches
    # frame 3
    sealing = [run.map_single(top_word(bank, c, m, {(c, m): modem})) for bank, c, m, modem in MAPWAIT_SEALING]
    run.apply_map(sealing[0::2])
    run.frame(ALL, 1)
    run.apply_map(sealing[1:2])

    # late grants offered while frame 4 drains with no later strobe are written at once, ahead of the
    # lookups of their minislots
    draining = [run.map_single(top_word(bank, c, m, {(c, m): modem})) for bank, c, m, modem in MAPWAIT_DRAINING]
    run.apply_map(draining)
    run.frame(ALL, MAPWAIT_DRAINING_LENGTH)

    # frame 6's strobe comes while frame 5 takes samples, so every channel drops its mark, and frame 7's
    # strobe seals frame 5 alone: bank 0 holds no sealed frame and takes its words at once, for frame 8
    run.frame(ALL, 1)
    run.strobe()
    run.frame(ALL, 1)
    dropped = [run.map_single(top_word(bank, c, m, {(c, m): modem})) for bank, c, m, modem in MAPWAIT_DROPPED]
    run.apply_map(dropped)
    run.frame(ALL, 1)
    return run


CLEARWAIT_CUT = 2
CLEARWAIT_STALLED = 0
CLEARWAIT_PART = SAMPLES_PER_INTERVAL // 2
CLEARWAIT_WORDS = [(0, 17, 931), (2, 44, 932), (3, 9, 933)]
# the grant that frame 0 reads at a minislot that a waiting word changes
CLEARWAIT_OLD = 240


def clearwait():
    run = Run("clearwait", 16)
    run.reset_both()
    run.set_report_count(1)
    grants = [grouped_grants(run.rng, ALL, exclusive_pool(12), granted=0.85) for _ in range(2)]
    for c, m, modem in CLEARWAIT_WORDS:
        grants[0][(c, m)] = modem - CLEARWAIT_OLD
    run.apply_map(run.map_block(grants[0], 0) + run.map_block(grants[1], 1))

    # channel 2's samples stop halfway through frame 0, so frame 1's strobe seals a frame of bank 0 that never
    # drains there
    others = [c for c in ALL if c != CLEARWAIT_CUT]
    cut = run.signal(PRE_SAMPLES + CLEARWAIT_PART, PRE_SAMPLES)
    run.feed(CLEARWAIT_CUT, cut)
    run.frame(others, 1, pre=PRE_SAMPLES)
    run.frame(others, 1)

    # frame 2's words for bank 0 wait from frame 1's strobe until channel 2's hold has cut its frame and
    # channel 0 has sent frame 0
    words = [run.map_single(top_word(0, c, m, {(c, m): modem})) for c, m, modem in CLEARWAIT_WORDS]
    run.apply_map(words)
    run.reset_channel(CLEARWAIT_CUT)
    run.feed_filler(CLEARWAIT_CUT)
    run.frame(ALL, 1)
    return run


CLEARHELD_CUT = 0
CLEARHELD_STALLED = 2
CLEARHELD_WORDS = [(0, 30, 951), (3, 12, 952)]


def clearheld():
    run = Run("clearheld", 17)
    run.reset_both()
    run.set_report_count(1)

    # only the cut channel is granted in bank 0, every minislot a modem of its own, so the other channels
    # drain with rng_ready at 0 and every run of two entries reports
    grants = {(CLEARHELD_CUT, m): 100 * CLEARHELD_CUT + 1 + m for m in range(MINISLOTS)}
    run.apply_map(run.map_block(grants, 0))

    # frame 0, whose drain on the cut channel the hold cuts where the stalled accumulator stopped it; frame 1's
    # strobe seals it and no samples follow
    run.frame(ALL, 1, pre=PRE_SAMPLES, cut=True)
    run.mark(run.reports_so_far())
    run.strobe()

    # frame 2's words for bank 0 wait through the hold until the slice's entries of frame 0 are taken
    words = [run.map_single(top_word(0, c, m, {(c, m): modem})) for c, m, modem in CLEARHELD_WORDS]
    run.apply_map(words)
    run.reset_channel(CLEARHELD_CUT)
    run.feed_filler(CLEARHELD_CUT)
    run.frame(ALL, 1)
    return run


CASE_BUILDERS = {
    "workload": workload,
    "frames": frames,
    "sweep": sweep,
    "hold": hold,
    "resets": resets,
    "reset_min": reset_min,
    "backpressure": backpressure,
    "power": power,
    "bist": bist,
    "map": map_banks,
    "settings": settings,
    "mixed": mixed,
    "mapload": mapload,
    "mapload_long": mapload_long,
    "mapload_onetable": mapload_onetable,
    "drainhold": drainhold,
    "bistskip": bistskip,
    "tableorder": tableorder,
    "mapwait": mapwait,
    "clearwait": clearwait,
    "clearheld": clearheld,
}


def main():
    parser = argparse.ArgumentParser(description="write the bench's stimulus and expected data under tests/cases")
    parser.add_argument("cases", nargs="*", help="cases to write; default all")
    args = parser.parse_args()
    names = args.cases or list(CASE_BUILDERS)
    for name in names:
        run = CASE_BUILDERS[name]()
        sizes = run.write(CASES)
        print(f"{name:14s} " + " ".join(f"{key} {value}" for key, value in sizes.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
