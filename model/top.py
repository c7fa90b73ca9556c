import itertools

MINISLOTS = 64
CHANNELS = 4
REPORT_COUNT_RESET = 0x10


def map_word(bank, channel, minislot, modem=None):
    """A map port word; modem None leaves the minislot not granted."""
    word = (bank << 8) | (channel << 6) | minislot
    if modem is not None:
        word |= (1 << 31) | (modem << 16)
    return word


class Map:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = [None] * 512

    def write(self, word):
        address = word & 0x1FF
        self.entries[address] = (word >> 16) & 0x3FF if word >> 31 else None

    def lookup(self, bank, channel, minislot):
        return self.entries[(bank << 8) | (channel << 6) | minislot]

    def bank(self, bank):
        return {(channel, minislot): self.lookup(bank, channel, minislot)
                for channel in range(CHANNELS) for minislot in range(MINISLOTS)}


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def frame_updates(entries, grants, channel):
    """Table updates (entry position, modem, metric sum, count) of one frame's runs."""
    updates = []
    modem = None
    total = 0
    count = 0
    for position, entry in enumerate(entries):
        granted = grants[(channel, entry.code // 2)]
        if granted != modem and modem is not None:
            updates.append((position - 1, modem, total, count))
            modem = None
        if granted is not None:
            if modem is None:
                modem = granted
                total = 0
                count = 0
            total += entry.metric
            count += 1
        if entry.last and modem is not None:
            updates.append((position, modem, total, count))
            modem = None
    return updates


class Tables:
    def __init__(self):
        self.clear()
        self.report_count = REPORT_COUNT_RESET

    def clear(self):
        self.words = {}

    def threshold(self):
        return self.report_count or 256

    def update(self, modem, total, count, reports):
        old_sum, old_count = self.words.get(modem, (0, 0))
        new_sum = saturate(old_sum + total, 32)
        new_count = min(0xFFFF, old_count + count)
        if new_count >= self.threshold():
            reports.append((modem, saturate(new_sum, 22)))
            new_sum = 0
            new_count = 0
        self.words[modem] = (new_sum, new_count)


def report_word(modem, total):
    return (modem << 22) | (total & 0x3FFFFF)


class Accumulator:
    """Timing tables and reports. Frames that may overlap in time are given together as one epoch.

    Every channel order that the hardware can take within an epoch is tried, and a modem whose reports
    depend on it is an error of the stimulus.
    """

    def __init__(self):
        self.tables = Tables()
        self.reports = []
        self.unordered = set()

    def epoch(self, frames):
        """frames: {channel: [(entries, grants), ...]} in each channel's order."""
        updates = []
        for channel, sequence in frames.items():
            position = 0
            for entries, grants in sequence:
                for offset, modem, total, count in frame_updates(entries, grants, channel):
                    updates.append((position + offset, channel, modem, total, count))
                position += len(entries)
        orders = [
            sorted(updates, key=lambda u: (u[1], u[0])),
            sorted(updates, key=lambda u: (-u[1], u[0])),
            sorted(updates, key=lambda u: (u[0], u[1])),
            sorted(updates, key=lambda u: (u[0], -u[1])),
        ]
        outcomes = []
        for order in orders:
            tables = Tables()
            tables.words = dict(self.tables.words)
            tables.report_count = self.tables.report_count
            reports = []
            for _, _, modem, total, count in order:
                tables.update(modem, total, count, reports)
            outcomes.append((tables, reports))
        first_tables, first_reports = outcomes[0]
        for tables, reports in outcomes[1:]:
            assert tables.words == first_tables.words, "table contents depend on the channel order"
            assert sorted(reports) == sorted(first_reports), "reports depend on the channel order"
            for modem in {r[0] for r in reports}:
                if [r for r in reports if r[0] == modem] != [r for r in first_reports if r[0] == modem]:
                    self.unordered.add(modem)
        self.tables = first_tables
        self.reports += first_reports

    def words(self):
        """Expected report words for the bench: bit 32 set where the modem's reports keep their order."""
        return [((0 if modem in self.unordered else 1) << 32) | report_word(modem, total)
                for modem, total in self.reports]

    def totals(self, frames):
        """Reports and their total per modem of one epoch, which must not depend on the channel order."""
        updates = []
        for channel, sequence in frames.items():
            position = 0
            for entries, grants in sequence:
                for offset, modem, total, count in frame_updates(entries, grants, channel):
                    updates.append((position + offset, channel, modem, total, count))
                position += len(entries)
        outcomes = []
        for key in (lambda u: (u[1], u[0]), lambda u: (-u[1], u[0]), lambda u: (u[0], u[1]), lambda u: (u[0], -u[1])):
            tables = Tables()
            tables.words = dict(self.tables.words)
            tables.report_count = self.tables.report_count
            reports = []
            for _, _, modem, total, count in sorted(updates, key=key):
                tables.update(modem, total, count, reports)
            summary = {}
            for modem, total in reports:
                number, whole = summary.get(modem, (0, 0))
                summary[modem] = (number + 1, whole + total)
            outcomes.append((tables.words, summary))
        for words, summary in outcomes[1:]:
            assert words == outcomes[0][0], "table contents depend on the channel order"
            assert summary == outcomes[0][1], "report counts or totals depend on the channel order"
        self.tables.words = outcomes[0][0]
        return outcomes[0][1]
