"""Overview picture of the routed top with the contents of its slices.

The slices are abstracts in the top's layout and the SRAMs have no drawn layout, so the
picture is drawn from the placements in the two DEFs and the cell sizes in the LEFs: the
die, the eight slices, the ten SRAMs of each slice, the logic cells of the slices and of the
spine (tap, filler and decap cells left out), and a mark at each signal pin of the top.

Run with the Python that has the klayout module:
    TOP_DEF=... SLICE_DEF=... LEFS="..." IMAGE=out.png python overview.py
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
MACRO_SIZE = re.compile(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', re.M | re.S)
SIZE = re.compile(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', re.M)
COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', re.M)
PIN = re.compile(r'^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);\s*$', re.M | re.S)
PIN_PLACE = re.compile(r'\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')


def read(path):
    with open(path) as source:
        return source.read()


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        for name, body in MACRO_SIZE.findall(read(path)):
            found = SIZE.search(body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def section(text, name):
    start = text.index('\n%s ' % name)
    return text[start:text.index('\nEND %s' % name, start)]


def components(def_text):
    units = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', def_text).group(1))
    for name, master, x, y, orient in COMPONENT.findall(section(def_text, 'COMPONENTS')):
        yield name, master, int(x) / units, int(y) / units, orient


def die(def_text):
    units = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', def_text).group(1))
    values = [int(v) / units for v in re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                                 def_text).groups()]
    return values


def placed_box(x, y, orient, width, height):
    """Box of a cell at (x, y) in the orientation that DEF gives, whose lower left is at (x, y)."""
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x, y, x + width, y + height


def in_parent(box, x, y, orient, width, height):
    """A box inside a placed macro, moved into the parent's coordinates."""
    x0, y0, x1, y1 = box
    if orient == 'N':
        return x + x0, y + y0, x + x1, y + y1
    if orient == 'FN':
        return x + width - x1, y + y0, x + width - x0, y + y1
    if orient == 'S':
        return x + width - x1, y + height - y1, x + width - x0, y + height - y0
    if orient == 'FS':
        return x + x0, y + height - y1, x + x1, y + height - y0
    raise ValueError('slice orientation %s is not drawn' % orient)


def main():
    top_text = read(os.environ['TOP_DEF'])
    slice_text = read(os.environ['SLICE_DEF'])
    sizes = macro_sizes(os.environ['LEFS'].split())
    image = os.environ['IMAGE']
    pixels = int(os.environ.get('WIDTH', '420'))

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell('overview')
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(['die', 'slice', 'sram', 'slice_logic', 'spine_logic', 'pin'], start=1)}

    def add(layer, box):
        cell.shapes(layers[layer]).insert(db.DBox(*box))

    def size_of(master):
        if master not in sizes:
            raise SystemExit('no LEF size for %s' % master)
        return sizes[master]

    x0, y0, x1, y1 = die(top_text)
    add('die', (x0, y0, x1, y1))

    # what each slice holds, in the slice's own coordinates
    slice_srams, slice_logic = [], []
    for name, master, x, y, orient in components(slice_text):
        if PHYSICAL.match(master):
            continue
        box = placed_box(x, y, orient, *size_of(master))
        (slice_srams if master.startswith('fake') else slice_logic).append(box)
    if len(slice_srams) != 10:
        raise SystemExit('the slice DEF holds %d SRAMs, not 10' % len(slice_srams))

    slices = spine = 0
    for name, master, x, y, orient in components(top_text):
        if PHYSICAL.match(master):
            continue
        width, height = size_of(master)
        if master == 'qm_slice':
            slices += 1
            add('slice', placed_box(x, y, orient, width, height))
            for box in slice_srams:
                add('sram', in_parent(box, x, y, orient, width, height))
            for box in slice_logic:
                add('slice_logic', in_parent(box, x, y, orient, width, height))
        else:
            spine += 1
            add('spine_logic', placed_box(x, y, orient, width, height))
    if slices != 8:
        raise SystemExit('the top DEF places %d slices, not 8' % slices)

    # a mark of 1.5 um at every signal pin, so that the pin ends show at this scale
    units = float(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', top_text).group(1))
    pins = 0
    for name, body in PIN.findall(section(top_text, 'PINS')):
        if 'USE POWER' in body or 'USE GROUND' in body:
            continue
        place = PIN_PLACE.search(body)
        if not place:
            continue
        px, py = int(place.group(1)) / units, int(place.group(2)) / units
        add('pin', (px - 0.75, py - 0.75, px + 0.75, py + 0.75))
        pins += 1

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    view.set_config('cell-box-visible', 'false')
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = [('die', '#404040', '#ffffff', 1), ('slice_logic', '#7fa7d9', '#7fa7d9', 0),
              ('slice', '#1f3f7f', '#1f3f7f', 1), ('sram', '#d98c1f', '#f2c27a', 0),
              ('spine_logic', '#3f9f3f', '#3f9f3f', 0), ('pin', '#c02020', '#c02020', 0)]
    for name, frame, fill, hollow in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer = layout.get_info(layers[name]).layer
        properties.source_datatype = 0
        properties.source_cellview = index
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0 - 4, y0 - 4, x1 + 4, y1 + 4))
    height = int(pixels * (y1 - y0 + 8) / (x1 - x0 + 8))
    view.save_image(image, pixels, height)
    print('Overview: %d slices with %d SRAMs, %d slice logic cells each, %d spine cells, %d signal pins -> %s'
          % (slices, slices * len(slice_srams), len(slice_logic), spine, pins, image))


if __name__ == '__main__':
    sys.exit(main())
