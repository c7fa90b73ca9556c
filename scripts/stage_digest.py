#!/usr/bin/env python3
"""Print the sha256 digest of a flow stage's inputs: the content of files and a list of settings.

usage: stage_digest.py [--text=SETTING]... [--optional=FILE]... FILE...
"""

import argparse
import hashlib
import os
import sys


def input_name(path, root):
    # files outside the checkout (the partition's views in a build folder) are named by their
    # file name alone, so that a build folder can move without changing the digests
    real = os.path.realpath(path)
    if real.startswith(root + os.sep):
        return os.path.relpath(real, root)
    return os.path.basename(real)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ")[1])
    parser.add_argument("files", nargs="*")
    parser.add_argument("--text", action="append", default=[])
    parser.add_argument("--optional", action="append", default=[])
    args = parser.parse_args()
    if not args.files and not args.optional and not args.text:
        parser.error("no inputs given")

    root = os.path.realpath(os.getcwd())
    inputs = {}
    for path in args.files:
        if not os.path.isfile(path):
            sys.exit(f"stage_digest.py: no input file {path}")
        inputs[input_name(path, root)] = path
    for path in args.optional:
        inputs.setdefault(input_name(path, root), path if os.path.isfile(path) else None)

    digest = hashlib.sha256()
    for text in args.text:
        data = text.encode()
        digest.update(b"text %d\n" % len(data) + data)
    for name in sorted(inputs):
        path = inputs[name]
        if path is None:
            digest.update(b"absent %s\n" % name.encode())
            continue
        with open(path, "rb") as handle:
            data = handle.read()
        digest.update(b"file %s %d\n" % (name.encode(), len(data)) + data)
    print(digest.hexdigest())


if __name__ == "__main__":
    main()
