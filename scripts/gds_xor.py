#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one design, for a metal-only ECO.

    gds_xor.py BASE.gds ECO.gds --top CELL --lyp LAYERS.lyp [--frozen M5,M6] [--own]

Lists every layer whose shapes differ, with the area of the difference. Fails where a base
layer differs (every layer but the metals and the vias above V0: wells, fins, gates, active,
local interconnect, V0, cell boundaries), or one named by --frozen (ALL for every layer). With --own
only the top cell's own shapes count, not those of the cells placed in it.

    gds_xor.py BASE.gds --moved-copy OUT.gds --top CELL

writes a copy of BASE with one standard cell moved by one placement site, to see the
comparison fail.
"""

import argparse
import re
import sys

import klayout.db as db

ROUTING = re.compile(r'^(M\d|V[1-9])(\.|$)')
SITE_WIDTH_UM = 0.054


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('eco', nargs='?')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lyp')
    parser.add_argument('--frozen', default='')
    parser.add_argument('--own', action='store_true')
    parser.add_argument('--moved-copy')
    return parser.parse_args()


def layer_names(path):
    names = {}
    with open(path) as lyp:
        for match in re.finditer(r'<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)', lyp.read()):
            layer, datatype, name, purpose = match.groups()
            names[(int(layer), int(datatype))] = name if purpose == 'drawing' else '%s.%s' % (name, purpose)
    return names


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit('gds_xor: no cell %s in %s' % (top, path))
    return layout, cell


def region(layout, cell, info, own):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    if own:
        return db.Region(cell.shapes(index))
    return db.Region(cell.begin_shapes_rec(index))


def moved_copy(arguments):
    layout, cell = read(arguments.base, arguments.top)
    step = int(round(SITE_WIDTH_UM / layout.dbu))
    for instance in cell.each_inst():
        child = instance.cell
        if child.name.startswith(('TAPCELL', 'FILLER', 'DECAP')) or '_ASAP7_' not in child.name:
            continue
        instance.transform(db.Trans(step, 0))
        print('gds_xor: moved %s one site east' % child.name)
        break
    else:
        raise SystemExit('gds_xor: no standard cell in %s' % arguments.top)
    layout.write(arguments.moved_copy)
    return 0


def main():
    arguments = parse_arguments()
    if arguments.moved_copy:
        return moved_copy(arguments)
    if not arguments.eco or not arguments.lyp:
        raise SystemExit('gds_xor: give BASE, ECO and --lyp')
    names = layer_names(arguments.lyp)
    base_layout, base_cell = read(arguments.base, arguments.top)
    eco_layout, eco_cell = read(arguments.eco, arguments.top)
    frozen = set(filter(None, arguments.frozen.split(',')))

    layers = set()
    for layout in (base_layout, eco_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    changed = []
    failed = []
    for layer, datatype in sorted(layers):
        info = db.LayerInfo(layer, datatype)
        difference = region(base_layout, base_cell, info, arguments.own) ^ region(eco_layout, eco_cell, info, arguments.own)
        if difference.is_empty():
            continue
        name = names.get((layer, datatype), '%d/%d' % (layer, datatype))
        area = difference.area() * base_layout.dbu * base_layout.dbu
        changed.append(name)
        verdict = ''
        if not ROUTING.match(name):
            verdict = 'FAIL base layer'
        elif 'ALL' in frozen or name.split('.')[0] in frozen:
            verdict = 'FAIL frozen'
        if verdict:
            failed.append(name)
        print('%-14s %6d/%-3d %10.3f um2 %6d shapes  %s' % (name, layer, datatype, area, difference.count(), verdict))
    print('changed layers: %s' % (' '.join(changed) if changed else 'none'))
    if failed:
        print('gds_xor: FAIL, %s changed' % ' '.join(failed))
        return 1
    print('gds_xor: pass')
    return 0


if __name__ == '__main__':
    sys.exit(main())
