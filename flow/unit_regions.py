#!/usr/bin/env python3
"""Region of every design unit in a placed design, as a reST table."""

import argparse
import json
import os
import sys

from placement import BEL, read_placement, unit_of

LOW = 0.05
HIGH = 0.95


def percentile(values, share):
    """Value at a share of the sorted list, nearest rank."""
    return values[int(share * (len(values) - 1) + 0.5)]


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="JSON written by nextpnr --write, or a placement list (.tsv)")
    args = parser.parse_args()

    if not os.path.isfile(args.placed):
        print(f"unit_regions: no such file: {args.placed}", file=sys.stderr)
        return 1

    positions = {}
    try:
        for name, bel in read_placement(args.placed):
            match = BEL.match(bel)
            if not match:
                print(f"unit_regions: cannot read BEL '{bel}' of {name} in {args.placed}", file=sys.stderr)
                return 1
            positions.setdefault(unit_of(name), []).append((int(match["x"]), int(match["y"])))
    except json.JSONDecodeError as error:
        print(f"unit_regions: {args.placed} is not valid JSON: {error}", file=sys.stderr)
        return 1
    except (OSError, ValueError) as error:
        print(f"unit_regions: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError, AttributeError) as error:
        print(f"unit_regions: {args.placed} is not a routed nextpnr JSON ({error!r})", file=sys.stderr)
        return 1
    if not positions:
        print(f"unit_regions: {args.placed} has no placed cell", file=sys.stderr)
        return 1

    rows = []
    for unit, cells in sorted(positions.items(), key=lambda item: (-len(item[1]), item[0])):
        xs = sorted(x for x, _ in cells)
        ys = sorted(y for _, y in cells)
        region = (f"x {percentile(xs, LOW)}-{percentile(xs, HIGH)}, "
                  f"y {percentile(ys, LOW)}-{percentile(ys, HIGH)}")
        centroid = f"x {sum(xs) / len(xs):.0f}, y {sum(ys) / len(ys):.0f}"
        rows.append((unit, f"{len(cells):,}", region, centroid))

    print("\n".join(simple_table(("Unit", "Cells", "Region (90%)", "Centroid"), rows)))
    total = sum(len(cells) for cells in positions.values())
    print(f"unit_regions: {total} cells in {len(rows)} units from {args.placed}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
