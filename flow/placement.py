#!/usr/bin/env python3
"""Placement picture: every placed cell of a routed nextpnr JSON drawn at its
BEL, coloured by the source file it came from."""

import argparse
import colorsys
import json
import os
import re
import sys
from collections import Counter

from PIL import Image, ImageDraw

BEL = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/(?P<site>\S+)$")
SCALE = 8
LEGEND_WIDTH = 260
LEGEND_ROWS = 24
NO_SOURCE = "no source (LUTs, I/O)"


def unit_of(cell):
    """Stem of the first project file in the cell's source list."""
    for entry in cell.get("attributes", {}).get("src", "").split("|"):
        path = entry.rsplit(":", 1)[0]
        if path and not path.startswith("/") and "share/yosys" not in path:
            return os.path.splitext(os.path.basename(path))[0]
    return NO_SOURCE


def site_offset(site):
    """Spread the BELs of one tile over a 2 by 2 grid."""
    slot = sum(ord(ch) for ch in site) % 4
    return (slot % 2) * SCALE // 2, (slot // 2) * SCALE // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("picture", help="PNG to write")
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        print(f"placement: {args.routed} has no single top module", file=sys.stderr)
        return 1

    placed = []
    for name, cell in top[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            print(f"placement: cannot read BEL '{bel}' of {name}", file=sys.stderr)
            return 1
        placed.append((int(match["x"]), int(match["y"]), match["site"], unit_of(cell)))
    if not placed:
        print(f"placement: {args.routed} has no placed cell", file=sys.stderr)
        return 1

    counts = Counter(unit for _, _, _, unit in placed)
    units = [unit for unit, _ in counts.most_common()]
    shown = units[:LEGEND_ROWS - 1]
    colours = {}
    for index, unit in enumerate(shown):
        red, green, blue = colorsys.hsv_to_rgb(index / max(len(shown), 1), 0.75, 0.95)
        colours[unit] = (int(red * 255), int(green * 255), int(blue * 255))
    other = (150, 150, 150)
    colours[NO_SOURCE] = (90, 90, 90)

    width = (max(x for x, _, _, _ in placed) + 2) * SCALE
    height = (max(y for _, y, _, _ in placed) + 2) * SCALE
    image = Image.new("RGB", (width + LEGEND_WIDTH, max(height, 16 * (LEGEND_ROWS + 2))), (20, 20, 20))
    draw = ImageDraw.Draw(image)
    draw.rectangle([0, 0, width - 1, height - 1], outline=(90, 90, 90))

    for x, y, site, unit in placed:
        dx, dy = site_offset(site)
        left, top_edge = x * SCALE + dx, y * SCALE + dy
        draw.rectangle([left, top_edge, left + SCALE // 2 - 1, top_edge + SCALE // 2 - 1],
                       fill=colours.get(unit, other))

    # legend
    for row, unit in enumerate(shown + (["other"] if len(units) > len(shown) else [])):
        colour = colours.get(unit, other)
        count = counts[unit] if unit in counts else sum(counts[u] for u in units[len(shown):])
        y = 8 + 16 * row
        draw.rectangle([width + 10, y, width + 20, y + 10], fill=colour)
        draw.text((width + 26, y - 1), f"{unit} ({count})", fill=(230, 230, 230))

    image.save(args.picture)
    print(f"placement: {len(placed)} cells in {len(units)} groups drawn to {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
