import numpy as np

from codes import CHIPS, CODES, code_set

_codes = code_set()
ROLLOFF = 0.25
PULSE_SPAN = 8


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    out = np.sinc(t) * np.cos(np.pi * ROLLOFF * t)
    denominator = 1.0 - (2.0 * ROLLOFF * t) ** 2
    edge = np.abs(denominator) < 1e-9
    out = np.where(edge, np.pi / 4 * np.sinc(1.0 / (2.0 * ROLLOFF)), out / np.where(edge, 1.0, denominator))
    return out


def scdma(rng, length, align, offset, codes=None, level=110.0, noise=3.0):
    """length samples of one channel at two per chip, I and Q quantized to 10 bits.

    Sample align is the on-time instant of chip 0 of an interval, moved by offset chips. Every interval
    carries QPSK symbols of random amplitude on the given codes (default all).
    """
    codes = np.arange(CODES) if codes is None else np.asarray(codes)
    first_chip = -(align // 2) - PULSE_SPAN - CHIPS
    last_chip = (length - align) // 2 + PULSE_SPAN + CHIPS
    first_interval = first_chip // CHIPS
    last_interval = last_chip // CHIPS + 1
    chips = np.zeros((last_interval - first_interval) * CHIPS, dtype=complex)
    for interval in range(last_interval - first_interval):
        symbols = (rng.choice([-1.0, 1.0], len(codes)) + 1j * rng.choice([-1.0, 1.0], len(codes)))
        symbols *= rng.uniform(0.3, 1.5, len(codes))
        chips[interval * CHIPS:(interval + 1) * CHIPS] = symbols @ _codes[codes]
    chip_origin = -first_interval * CHIPS

    times = (np.arange(length) - align) / 2.0 - offset
    signal = np.zeros(length, dtype=complex)
    nearest = np.floor(times).astype(int)
    for shift in range(-PULSE_SPAN, PULSE_SPAN + 1):
        index = nearest + shift
        signal += chips[index + chip_origin] * raised_cosine(times - index)
    signal *= level / np.sqrt(np.mean(np.abs(signal) ** 2) / 2.0)
    signal += rng.normal(0.0, noise, length) + 1j * rng.normal(0.0, noise, length)
    i = np.clip(np.round(signal.real), -512, 511).astype(int)
    q = np.clip(np.round(signal.imag), -512, 511).astype(int)
    return list(zip(i.tolist(), q.tolist()))
