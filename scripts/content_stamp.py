#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# content_stamp.py  Input digest that changes only with content
# ----------------------------------------------------------------------------
"""Writes the SHA-256 of the named files, names included, to STAMP.

The stamp is rewritten only when the digest differs, so a make rule that
depends on it runs again when its inputs' content changes and not when a
fresh checkout only gives them new dates. A missing input is an error.
"""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: content_stamp.py STAMP FILE...", file=sys.stderr)
        return 2
    stamp, inputs = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            print("content_stamp: missing input %s" % path, file=sys.stderr)
            return 1
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
        digest.update(b"\0")
    text = digest.hexdigest() + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
