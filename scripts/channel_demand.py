#!/usr/bin/env python3
"""Signal nets and horizontal tracks that cross cuts through the channels of the ring field, from a routed DEF.

usage: channel_demand.py ROUTED.def MACRO.lef [x_um,x_um,...]
"""
import re
import sys
from collections import defaultdict

if len(sys.argv) < 3:
    sys.exit(__doc__)
def_path, lef_path = sys.argv[1], sys.argv[2]

size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(lef_path).read())
if not size:
    sys.exit(f'no SIZE in {lef_path}')
macro_width, macro_height = float(size.group(1)), float(size.group(2))

units = None
macros = []
rows_y = []
nets = defaultdict(set)
tracks = defaultdict(int)
segment = re.compile(r'(met[1-4])\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)')
section = None
net = None
cuts = None
channels = None

def channel_of(y):
    for index, (south, north) in enumerate(channels):
        if south <= y <= north:
            return index
    return None

with open(def_path) as source:
    for line in source:
        text = line.strip()
        if text.startswith('UNITS DISTANCE MICRONS'):
            units = float(text.split()[3])
        elif text.startswith('ROW '):
            rows_y.append(float(text.split()[4]) / units)
        elif text.startswith('COMPONENTS'):
            section = 'components'
        elif text.startswith('NETS '):
            section = 'nets'
            columns = sorted({x for x, y in macros})
            rows = sorted({y for x, y in macros})
            if len(columns) != 2 or len(rows) != 4:
                sys.exit(f'expected a macro field of two columns and four rows, found {len(columns)} and {len(rows)}')
            core_south = min(rows_y)
            core_north = max(rows_y) + 2.72
            edges = [core_south] + [value for y in rows for value in (y, y + macro_height)] + [core_north]
            channels = [(edges[2 * i], edges[2 * i + 1]) for i in range(5)]
            west, east = columns[0], columns[1] + macro_width
            cuts = [float(value) for value in sys.argv[3].split(',')] if len(sys.argv) > 3 else \
                [west + 1.0, west + (east - west) / 4, (west + east) / 2, east - (east - west) / 4, east - 5.0]
        elif text.startswith('END '):
            section = None
        elif section == 'components' and 'sky130_sram' in text:
            placed = re.search(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
            if not placed:
                sys.exit(f'unplaced macro: {text}')
            macros.append((int(placed.group(1)) / units, int(placed.group(2)) / units))
        elif section == 'nets':
            if text.startswith('- '):
                net = text.split()[1]
            for match in segment.finditer(text):
                layer, x1, y1, x2, y2 = match.groups()
                x1, y1 = int(x1) / units, int(y1) / units
                x2 = x1 if x2 == '*' else int(x2) / units
                y2 = y1 if y2 == '*' else int(y2) / units
                if y1 != y2 or x1 == x2:
                    continue
                index = channel_of(y1)
                if index is None:
                    continue
                for cut in cuts:
                    if min(x1, x2) < cut < max(x1, x2):
                        nets[(index, cut)].add(net)
                        tracks[(index, cut, layer)] += 1

if channels is None:
    sys.exit('no NETS section')
names = ['write, below row 0', 'read, rows 0 and 1', 'write, rows 1 and 2', 'read, rows 2 and 3', 'write, above row 3']
print('channel              height_um  busiest_cut_um  nets  met1_segments  met3_segments  met3_tracks')
for index, name in enumerate(names):
    height = channels[index][1] - channels[index][0]
    cut = max(cuts, key=lambda value: len(nets[(index, value)]))
    print(f'{name:20s} {height:9.1f} {cut:15.0f} {len(nets[(index, cut)]):5d} {tracks[(index, cut, "met1")]:14d}'
          f' {tracks[(index, cut, "met3")]:14d} {int(height / 0.68):12d}')
