#!/usr/bin/env python3
"""A picture of the ECO layout's placement: standard-cell density in grey, SRAMs in blue, and each
cell that the ECO adds as a red square, so that where the new cells found room can be seen. For the
metal-only revision (--spares-used) the spares that the ECO took are red and the unused spares green.

Writes a PPM image; make turns it into the PNG in doc/.
"""
import argparse
import re

import numpy as np

WIDTH = 900
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.M)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'MACRO\s+(\S+)(.*?)END\s+\1', text, re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='definition', required=True)
    parser.add_argument('--edits', required=True, help='the patch, whose make_instance lines name the new cells')
    parser.add_argument('--spares-used', help='the metal-only stage\'s list of the spares that it took')
    parser.add_argument('--macro-lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    text = open(arguments.definition).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) for value in re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)', text)
           .groups()]
    width_um = (die[2] - die[0]) / units
    height_um = (die[3] - die[1]) / units
    scale = WIDTH / width_um
    height = int(round(height_um * scale))

    new = set()
    in_spare_flops = False
    for line in open(arguments.edits):
        if line.startswith('make_instance') and not arguments.spares_used:
            new.add(line.split()[1].strip('{}').replace('\\', ''))
        # the spare flops that new registers take
        if line.startswith('set eco_spare_flops'):
            in_spare_flops = True
        elif in_spare_flops and line.startswith('}'):
            in_spare_flops = False
        elif in_spare_flops and arguments.spares_used:
            new.add(line.split()[-1].strip('{}').replace('\\', ''))
    if arguments.spares_used:
        for line in open(arguments.spares_used):
            if not line.startswith('#') and line.strip():
                new.add(line.split()[1])
    unused = []

    sizes = macro_sizes(arguments.macro_lef)
    density = np.zeros((height, WIDTH))
    macros = []
    added = []
    for match in COMPONENT.finditer(text):
        name = match.group(1).replace('\\', '')
        master = match.group(2)
        x = (int(match.group(3)) - die[0]) / units
        y = (int(match.group(4)) - die[1]) / units
        if master in sizes:
            macros.append((x, y) + sizes[master])
            continue
        if master.startswith(('sg13g2_fill', 'sg13g2_decap')):
            continue
        column = min(WIDTH - 1, int(x * scale))
        row = min(height - 1, int((height_um - y) * scale))
        density[row, column] += 1
        # the readback's hand-written cells are eco_readback_*_cell
        if name in new or (name.startswith('eco_readback_') and name.endswith('_cell')):
            added.append((row, column))
        elif arguments.spares_used and '.spare_' in name and '.spare_tie_' not in name and 'tie' not in master:
            unused.append((row, column))
    if not added:
        raise SystemExit('no ECO cell found in %s' % arguments.definition)

    # density over 3 x 3 pixels (about 10 um), so that rows of single cells read as an area
    padded = np.pad(density, 1)
    density = sum(padded[1 + down:1 + down + height, 1 + right:1 + right + WIDTH]
                  for down in (-1, 0, 1) for right in (-1, 0, 1))
    image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)
    grey = 255 - np.clip(density / max(1.0, np.percentile(density[density > 0], 95)) * 160, 0, 160)
    image[:, :, 0] = grey
    image[:, :, 1] = grey
    image[:, :, 2] = grey
    for x, y, width, depth in macros:
        left = int(x * scale)
        right = int((x + width) * scale)
        top = int((height_um - y - depth) * scale)
        bottom = int((height_um - y) * scale)
        image[top:bottom, left:right] = (150, 170, 215)
    for row, column in unused:
        image[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = (30, 150, 60)
    # spares stand close, so a used one is drawn as small as an unused one
    half = 1 if arguments.spares_used else 2
    for row, column in added:
        image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = (220, 20, 20)
    with open(arguments.out, 'wb') as handle:
        handle.write(b'P6\n%d %d\n255\n' % (WIDTH, height))
        handle.write(image.tobytes())
    print('%s: %d ECO cells drawn, %d unused spares, %d SRAMs' % (arguments.out, len(added), len(unused),
                                                                  len(macros)))


if __name__ == '__main__':
    main()
