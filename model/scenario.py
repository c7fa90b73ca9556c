from pathlib import Path

import numpy as np

import channel
import stimulus
import top

CHANNELS = 4
SAMPLES_PER_INTERVAL = channel.SAMPLES_PER_INTERVAL
PRE_SAMPLES = 4
GENERATOR = "python3 model/generate_cases.py"

# the value each channel's source offers between checked segments, as the bench drives it
FILLER = [(201, -150), (-173, 88), (140, 233), (-95, -207)]

# counts.hex layout
COUNT_SAMPLES = 0
COUNT_ENTRIES = 4
COUNT_REPORTS = 8
COUNT_MAP = 9
COUNT_PHASES = 10
COUNT_MARKS = 16


class Run:
    """Stimulus and expected data of one bench run, built in the order the bench applies them."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.samples = [[] for _ in range(CHANNELS)]
        self.entries = [[] for _ in range(CHANNELS)]
        self.map_words = []
        self.phases = []
        self.marks = []
        self.map = top.Map()
        self.accumulator = top.Accumulator()
        self.streams = [channel.Stream() for _ in range(CHANNELS)]
        self.phase = [channel.PHASE_RESET] * CHANNELS
        self.gain = [0] * CHANNELS
        self.loop_on = [False] * CHANNELS
        self.frame_number = 0
        self.epoch_frames = []

    # resets

    def reset_channel(self, c):
        self.streams[c] = channel.Stream()
        self.phase[c] = channel.PHASE_RESET

    def reset_clk(self):
        self.close_epoch()
        for c in range(CHANNELS):
            self.reset_channel(c)
        self.accumulator.tables.clear()
        self.map.clear()
        self.frame_number = 0

    def reset_ring(self):
        self.close_epoch()
        for c in range(CHANNELS):
            self.reset_channel(c)
            self.gain[c] = 0
            self.loop_on[c] = False
        self.accumulator.tables.report_count = top.REPORT_COUNT_RESET

    def reset_both(self):
        self.reset_clk()
        self.reset_ring()

    def memories_lost(self):
        """After a BIST the map and tables hold unknown data; nothing may depend on them until rst_n."""
        self.close_epoch()
        self.map.entries = [None] * 512
        self.accumulator.tables.words = None

    # ring settings

    def set_report_count(self, value):
        self.close_epoch()
        self.accumulator.tables.report_count = value

    def set_loop(self, c, on, gain):
        self.loop_on[c] = on
        self.gain[c] = gain

    # map

    def map_block(self, grants, bank):
        """Writes of a whole bank: grants maps (channel, minislot) to a modem or None."""
        words = [top.map_word(bank, c, m, grants.get((c, m))) for c in range(CHANNELS) for m in range(top.MINISLOTS)]
        self.map_words += words
        return words

    def apply_map(self, words):
        for word in words:
            self.map.write(word)

    def map_single(self, word):
        self.map_words.append(word)
        return word

    # samples

    def feed(self, c, samples):
        self.samples[c] += samples
        self.streams[c].extend(samples)

    def feed_filler(self, c, count=1):
        self.streams[c].extend([FILLER[c]] * count)

    def gap(self, c):
        """Filler of a length known only at run time; the next frame needs PRE_SAMPLES array samples first."""
        self.streams[c] = channel.Stream()

    def signal(self, length, align, offset=0.25, codes=None):
        return stimulus.scdma(self.rng, length, align - 2, offset, codes)

    # frames

    def strobe(self):
        self.frame_number += 1

    def frame(self, channels, intervals, samples=None, checked=True, offset=0.25, codes=None, pre=0, lost=None,
              cut=False):
        """A frame on the given channels from their next samples; returns the first expected index per channel.

        samples gives each channel's frame samples; otherwise pre samples and the frame are made here. lost maps
        a channel that a hold cuts during its drain to the minislots whose entries the cut discards; that
        channel's frame loop gives no update. cut is for a frame whose drain a hold cuts at a point that only
        the bench knows: every run's report is listed in the order the runs end, each as the only update of
        its modem, and the bench expects those of the runs that the entries it saw have ended.
        """
        lost = lost or {}
        bank = self.frame_number % 2
        self.strobe()
        first = {}
        for c in channels:
            if samples is None:
                made = self.signal(pre + SAMPLES_PER_INTERVAL * intervals, pre, offset, codes)
                if pre:
                    self.feed(c, made[:pre])
                frame_samples = made[pre:]
            else:
                frame_samples = samples[c]
            mark = len(self.streams[c])
            self.feed(c, frame_samples)
            entries = channel.frame_entries(self.streams[c], mark, intervals, self.phase[c])
            first[c] = len(self.entries[c])
            if checked:
                grants = self.map.bank(bank)
                for minislot in lost.get(c, ()):
                    grants[(c, minislot)] = None
                self.entries[c] += [entry.word() for entry in entries]
                if cut:
                    self.run_reports(c, entries, grants)
                else:
                    self.epoch_frames.append((c, entries, grants))
            if self.loop_on[c] and c not in lost:
                self.phase[c] = channel.loop_update(entries, self.phase[c], self.gain[c])
        return first

    def run_reports(self, c, entries, grants):
        self.close_epoch()
        for _, modem, total, count in top.frame_updates(entries, grants, c):
            tables = top.Tables()
            tables.report_count = self.accumulator.tables.report_count
            reports = []
            tables.update(modem, total, count, reports)
            assert reports, "a run of a cut frame must report on its own"
            assert self.accumulator.tables.words.get(modem, (0, 0)) == (0, 0), "a cut frame's modem must start empty"
            self.accumulator.reports += reports

    def reports_so_far(self):
        self.close_epoch()
        return len(self.accumulator.reports)

    def close_epoch(self):
        if self.epoch_frames:
            assert self.accumulator.tables.words is not None, "reports after a BIST need rst_n first"
            per_channel = {}
            for c, entries, grants in self.epoch_frames:
                per_channel.setdefault(c, []).append((entries, grants))
            self.accumulator.epoch(per_channel)
        self.epoch_frames = []

    def expect_phase(self, c):
        self.phases.append(self.phase[c] >> 2)

    def mark(self, value):
        """A number the bench needs at a point of the run, such as a report count."""
        self.marks.append(value)

    # output

    def write(self, folder):
        self.close_epoch()
        folder = Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// generated by {GENERATOR}\n"

        def put(name, words, digits):
            text = header + "".join(f"{word:0{digits}x}\n" for word in words)
            (folder / name).write_text(text)

        for c in range(CHANNELS):
            put(f"samples{c}.hex", [((q & 0x3FF) << 10) | (i & 0x3FF) for i, q in self.samples[c]], 5)
            put(f"entries{c}.hex", self.entries[c], 11)
        reports = self.accumulator.words()
        put("reports.hex", reports, 9)
        put("map.hex", self.map_words, 8)
        put("phases.hex", self.phases, 2)
        counts = [0] * COUNT_MARKS
        for c in range(CHANNELS):
            counts[COUNT_SAMPLES + c] = len(self.samples[c])
            counts[COUNT_ENTRIES + c] = len(self.entries[c])
        counts[COUNT_REPORTS] = len(reports)
        counts[COUNT_MAP] = len(self.map_words)
        counts[COUNT_PHASES] = len(self.phases)
        put("counts.hex", counts + self.marks, 8)
        return {
            "samples": sum(len(s) for s in self.samples),
            "entries": sum(len(e) for e in self.entries),
            "reports": len(reports),
            "map": len(self.map_words),
            "phases": len(self.phases),
        }
