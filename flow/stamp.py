#!/usr/bin/env python3
# Content stamp of a stage's inputs
#
# Usage: flow/stamp.py STAMP FILE...
# Rewrites STAMP only when the names or contents of the files change, so that make
# reruns a stage for a changed input and not for a newer date.

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        print("stamp: usage: stamp.py STAMP FILE...", flush=True)
        sys.exit(2)
    stamp, inputs = sys.argv[1], sys.argv[2:]

    # hash every input by name and content
    digest = hashlib.sha256()
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            print(f"stamp: ERROR {path} is missing", flush=True)
            sys.exit(1)
        digest.update(os.path.basename(path).encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    text = digest.hexdigest() + "\n"

    # keep the old stamp and its date when nothing changed
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)
    print(f"stamp: {stamp} changed", flush=True)


main()
