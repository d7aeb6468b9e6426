#!/usr/bin/env python3
"""Placement picture: every placed cell drawn at its BEL, coloured by the unit
of the design it belongs to. The input is either the JSON that nextpnr writes
with --write, or the placement list that flow/dump_placement.py writes before
routing (one line per cell: name, type, BEL), for runs that do not finish
routing. A cell's unit is taken from its hierarchical name (core.<unit>,
with the port and lane indices dropped); cells that synthesis renamed after a
net carry no hierarchy and are drawn as "renamed"."""

import argparse
import colorsys
import json
import os
import re
import sys
from collections import Counter

BEL = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/(?P<site>\S+)$")
SCALE = 8
LEGEND_WIDTH = 260
LEGEND_ROWS = 24
NO_SOURCE = "renamed"
# distinct colours for the largest units, then evenly spaced hues
PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
           (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
           (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (255, 255, 255)]
TOP_UNITS = ("resets", "pll_a", "pll_b", "lane_rx_bridge", "lane_tx_bridge", "g_port")


def unit_of(name):
    """Design unit of a cell from its hierarchical name."""
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if parts[0] == "core" and len(parts) > 2:
        unit = parts[1]
        if unit == "g_port" and len(parts) > 3:
            unit = parts[2]
        return unit
    if parts[0] in TOP_UNITS and len(parts) > 1:
        return "pins" if parts[0] == "g_port" else parts[0]
    if name.endswith("$tr_io") or name.startswith("$"):
        return "pins, clocks"
    return NO_SOURCE


def read_placement(path):
    """(name, BEL) of every placed cell, from a routed JSON or a placement list."""
    if path.endswith(".tsv"):
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    raise ValueError(f"unreadable line in {path}: {line!r}")
                if fields[2]:
                    yield fields[0], fields[2]
        return
    with open(path) as handle:
        design = json.load(handle)
    top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise ValueError(f"{path} has no single top module")
    for name, cell in top[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel:
            yield name, bel


def site_offset(site):
    """Spread the BELs of one tile over a 2 by 2 grid."""
    slot = sum(ord(ch) for ch in site) % 4
    return (slot % 2) * SCALE // 2, (slot // 2) * SCALE // 2


def main():
    # Import Pillow only here, because flow/unit_regions.py imports unit_of
    # and CI runs the flow self-test on a Python without Pillow.
    from PIL import Image, ImageDraw

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="JSON written by nextpnr --write, or a placement list (.tsv)")
    parser.add_argument("picture", help="PNG to write")
    args = parser.parse_args()

    placed = []
    try:
        for name, bel in read_placement(args.placed):
            match = BEL.match(bel)
            if not match:
                print(f"placement: cannot read BEL '{bel}' of {name}", file=sys.stderr)
                return 1
            placed.append((int(match["x"]), int(match["y"]), match["site"], unit_of(name)))
    except (OSError, ValueError) as error:
        print(f"placement: {error}", file=sys.stderr)
        return 1
    if not placed:
        print(f"placement: {args.placed} has no placed cell", file=sys.stderr)
        return 1

    counts = Counter(unit for _, _, _, unit in placed)
    units = [unit for unit, _ in counts.most_common()]
    shown = units[:LEGEND_ROWS - 1]
    colours = {}
    for index, unit in enumerate(shown):
        if index < len(PALETTE):
            colours[unit] = PALETTE[index]
        else:
            red, green, blue = colorsys.hsv_to_rgb(index / max(len(shown), 1), 0.6, 0.8)
            colours[unit] = (int(red * 255), int(green * 255), int(blue * 255))
    other = (150, 150, 150)
    colours[NO_SOURCE] = (95, 95, 95)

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

    # a 32-colour palette keeps the file small enough to commit with a record
    image.convert("P", palette=Image.ADAPTIVE, colors=32).save(args.picture, optimize=True)
    print(f"placement: {len(placed)} cells in {len(units)} groups drawn to {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
