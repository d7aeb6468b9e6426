#!/usr/bin/env python3
"""Fails a synthesis whose yosys log shows an aborted or failed step, such as
an ABC assertion that yosys survives by keeping an earlier mapping."""

import argparse
import re
import sys

# yosys carries on after some of these, so its exit code alone is not enough
FAULTS = (
    ("assertion", re.compile(r"Assertion .* failed")),
    ("abort", re.compile(r"^(ABC: )?Aborted\b")),
    ("crash", re.compile(r"Segmentation fault|core dumped")),
    ("tool exit", re.compile(r"execution of command .* failed: return code -?\d+")),
    ("error", re.compile(r"^(ABC: )?ERROR\b")),
)
END = re.compile(r"^End of script\. ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="yosys log written with -l")
    args = parser.parse_args()

    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"synth check: no log: {error}", file=sys.stderr)
        return 1

    found = []
    finished = False
    for number, line in enumerate(lines, 1):
        finished = finished or bool(END.match(line))
        for kind, pattern in FAULTS:
            if pattern.search(line):
                found.append(f"{args.log}:{number}: {kind}: {line.strip()}")
                break
    if not finished:
        found.append(f"{args.log}: no 'End of script' line, so yosys did not finish")

    for line in found[:20]:
        print(f"synth check: {line}", file=sys.stderr)
    if found:
        print(f"synth check: FAIL, {len(found)} problem lines in {args.log}", file=sys.stderr)
        return 1
    print(f"synth check: {args.log} shows no aborted or failed step")
    return 0


if __name__ == "__main__":
    sys.exit(main())
