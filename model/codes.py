import argparse
import sys

import numpy as np

CODES = 128
CHIPS = 128
SEQUENCE_LENGTH = 127


def base_sequence():
    bits = [1] * 7
    while len(bits) < SEQUENCE_LENGTH:
        n = len(bits)
        bits.append(bits[n - 1] ^ bits[n - 7])
    return bits


def code_set(flip=None):
    bits = base_sequence()
    chips = np.ones((CODES, CHIPS), dtype=np.int64)
    for code in range(1, CODES):
        for chip in range(SEQUENCE_LENGTH):
            if bits[(chip + code - 1) % SEQUENCE_LENGTH]:
                chips[code, chip] = -1
    if flip is not None:
        code, chip = flip
        chips[code, chip] = -chips[code, chip]
    return chips


def orthogonality_errors(chips):
    products = chips @ chips.T
    expected = CHIPS * np.eye(CODES, dtype=np.int64)
    return [(int(a), int(b), int(products[a, b]))
            for a, b in zip(*np.nonzero(products != expected)) if a <= b]


def main():
    parser = argparse.ArgumentParser(description="build the S-CDMA code set and check that it is orthogonal")
    parser.add_argument("--flip", nargs=2, type=int, metavar=("CODE", "CHIP"),
                        help="invert one chip before the check")
    args = parser.parse_args()

    chips = code_set(args.flip)
    errors = orthogonality_errors(chips)
    for a, b, value in errors[:10]:
        print(f"codes {a} and {b}: correlation {value}")
    if errors:
        print(f"FAIL: {len(errors)} code pairs are not orthogonal")
        return 1
    print(f"PASS: {CODES} codes of {CHIPS} chips are orthogonal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
