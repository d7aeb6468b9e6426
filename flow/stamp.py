#!/usr/bin/env python3
"""Content stamp of a flow stage: rewrites STAMP only when the SHA-256 of the
named files and settings changes, so make reruns a stage on content, not dates."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--text", nargs="*", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for path in args.files:
        try:
            with open(path, "rb") as handle:
                content = handle.read()
        except OSError as error:
            print(f"stamp: {error}", file=sys.stderr)
            return 1
        digest.update(path.encode() + b"\0" + hashlib.sha256(content).digest())
    for text in args.text:
        digest.update(b"\1" + text.encode())
    line = digest.hexdigest() + "\n"

    try:
        with open(args.stamp) as handle:
            if handle.read() == line:
                return 0
    except OSError:
        pass

    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(line)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
