#!/usr/bin/env python3
"""Draw the placement of a routed jbuf netlist as a small PNG (runs/jbuf-ooc.png)."""
import json
import re
import struct
import sys
import zlib

SCALE = 3
COLOURS = {
    'group0': (40, 90, 220), 'group1': (0, 170, 170), 'group2': (130, 60, 200),
    'group3': (30, 150, 60), 'ctrl': (220, 50, 40), 'data': (240, 170, 0),
}


def kind(name, cell_type):
    group = re.search(r'g_group\[(\d)\]', name)
    if cell_type == 'DP16KD' and group:
        return 'group' + group.group(1)
    if 'u_ctrl' in name:
        return 'ctrl'
    return 'data'


def main(routed, png):
    cells = next(iter(json.load(open(routed))['modules'].values()))['cells']
    spots = {}
    for name, cell in cells.items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL', '')
        found = re.match(r'X(\d+)/Y(\d+)/', bel)
        if found:
            spot = (int(found.group(1)), int(found.group(2)))
            label = kind(name, cell['type'])
            if cell['type'] == 'DP16KD' or spot not in spots:
                spots[spot] = label
    width = (max(x for x, _ in spots) + 2) * SCALE
    height = (max(y for _, y in spots) + 2) * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), label in spots.items():
        size = SCALE * 2 if label.startswith('group') else SCALE
        for dy in range(size):
            for dx in range(size):
                if y * SCALE + dy < height and x * SCALE + dx < width:
                    pixels[y * SCALE + dy][x * SCALE + dx] = COLOURS[label]
    raw = b''.join(b'\x00' + bytes(c for p in row for c in p) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body))

    with open(png, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2])
