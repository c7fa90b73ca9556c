import numpy as np

from codes import CHIPS, CODES, code_set

SAMPLES_PER_INTERVAL = 2 * CHIPS
PHASE_RESET = 512

_codes = code_set()


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def interpolate(window, phase):
    """y for each sample index m, from x(m-3) to x(m); window is x with 3 leading samples before index 0."""
    x3 = window[:-3]
    x2 = window[1:-2]
    x1 = window[2:-1]
    x0 = window[3:]
    k3 = -x3 + 3 * x2 - 3 * x1 + x0
    k2 = 3 * x3 - 6 * x2 + 3 * x1
    k1 = -2 * x3 - 3 * x2 + 6 * x1 - x0
    h2 = ((k3 * phase) >> 10) + k2
    h1 = ((h2 * phase) >> 10) + k1
    h0 = (h1 * phase) >> 10
    return saturate(x2 + ((h0 * 10923 + 32768) >> 16), 10)


class Stream:
    """The samples that a channel has accepted since its last reset, I and Q."""

    def __init__(self):
        self.i = []
        self.q = []

    def __len__(self):
        return len(self.i)

    def extend(self, samples):
        for i, q in samples:
            self.i.append(int(i))
            self.q.append(int(q))

    def window(self, first, last, part):
        """x(first - 3) to x(last) as an array; samples before the stream are zero."""
        values = self.i if part == "i" else self.q
        out = np.zeros(last - first + 4, dtype=np.int64)
        for n in range(first - 3, last + 1):
            if 0 <= n < len(values):
                out[n - first + 3] = values[n]
        return out


def frame_chips(stream, mark, intervals, phases):
    """Early, on-time and late I and Q of every chip of a frame whose sample 0 is stream index mark.

    phases holds the interpolator phase of each chip. Returns an array [chip, 3, 2].
    """
    chips = CHIPS * intervals
    phases = np.asarray(phases, dtype=np.int64)
    assert phases.shape == (chips,)
    assert mark + SAMPLES_PER_INTERVAL * intervals <= len(stream), "frame runs past the stream"
    first = mark - 1
    last = mark + SAMPLES_PER_INTERVAL * intervals - 1
    values = np.zeros((chips, 3, 2), dtype=np.int64)
    for phase in np.unique(phases):
        for part_index, part in enumerate(("i", "q")):
            y = interpolate(stream.window(first, last, part), int(phase))
            chosen = np.nonzero(phases == phase)[0]
            for timing in range(3):
                values[chosen, timing, part_index] = y[2 * chosen + timing]
    return values


def despread(chip_values):
    """17-bit sums A[code, timing, part] of one interval of 128 chips."""
    sums = np.einsum("cj,jtp->ctp", _codes, chip_values)
    return wrap(sums, 17)


def interval_entries(sums):
    """sym_i, sym_q and metric of every code from the sums of one interval."""
    on_time = sums[:, 1, :]
    symbols = saturate((on_time + 16) >> 5, 12)
    magnitude = np.abs(sums[:, :, 0]) + np.abs(sums[:, :, 1])
    metric = saturate((magnitude[:, 0] - magnitude[:, 2]) >> 4, 8)
    return symbols[:, 0], symbols[:, 1], metric


class Entry:
    __slots__ = ("sym_i", "sym_q", "metric", "code", "interval", "last")

    def __init__(self, sym_i, sym_q, metric, code, interval, last):
        self.sym_i = int(sym_i)
        self.sym_q = int(sym_q)
        self.metric = int(metric)
        self.code = int(code)
        self.interval = int(interval)
        self.last = int(last)

    def word(self):
        """code, interval, last and the 32-bit entry as one 44-bit word, as the bench compares it."""
        data = (self.sym_i & 0xFFF) | ((self.sym_q & 0xFFF) << 12) | ((self.metric & 0xFF) << 24)
        return (self.code << 36) | (self.interval << 33) | (self.last << 32) | data


def frame_entries(stream, mark, intervals, phase):
    """Entries of a frame in the order the drain sends them: minislot, then interval, then code."""
    phases = phase if np.ndim(phase) else np.full(CHIPS * intervals, phase)
    chips = frame_chips(stream, mark, intervals, phases)
    per_interval = []
    for interval in range(intervals):
        sums = despread(chips[CHIPS * interval:CHIPS * (interval + 1)])
        per_interval.append(interval_entries(sums))
    entries = []
    for minislot in range(CODES // 2):
        for interval in range(intervals):
            sym_i, sym_q, metric = per_interval[interval]
            for code in (2 * minislot, 2 * minislot + 1):
                last = minislot == CODES // 2 - 1 and interval == intervals - 1 and code == CODES - 1
                entries.append(Entry(sym_i[code], sym_q[code], metric[code], code, interval, last))
    return entries


def loop_update(entries, phase, gain):
    """New interpolator phase from the frame loop over the entries of one frame."""
    weight_sum = 0
    error_sum = 0
    for entry in entries:
        weight = abs(entry.sym_i) + abs(entry.sym_q)
        weight_sum += weight
        error_sum += weight * entry.metric
    assert weight_sum < (1 << 23) and -(1 << 30) <= error_sum < (1 << 30)
    if weight_sum == 0:
        quotient = 0
    else:
        magnitude = abs(error_sum) * 256 // weight_sum
        quotient = magnitude if error_sum >= 0 else -magnitude
        quotient = max(-32768, min(32767, quotient))
    delta = (quotient * gain) >> 12
    return max(0, min(1023, phase - delta))
