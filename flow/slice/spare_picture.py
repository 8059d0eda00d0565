"""Picture of the slice's spare islands, drawn from a routed slice DEF.

The die, the SRAMs and the logic cells (tap, filler and decap cells left out) are drawn from
their placements and LEF sizes, the spare cells over them: those that the ECO wired in red,
the others in green. A spare gate is wired when its output drives a net, a spare flop when its
D input is off its island's tie net.

Run with the Python that has the klayout module:
    SLICE_DEF=... LEFS="..." IMAGE=out.png python spare_picture.py
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', 'top'))
from overview import components, die, macro_sizes, placed_box, read, section  # noqa: E402

PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
SPARE = re.compile(r'^spare_\d+_(\w+)$')
NET = re.compile(r'^\s*-\s+(\S+)(.*?);', re.M | re.S)
NET_PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def wired_spares(def_text):
    wired = set()
    for net, body in NET.findall(section(def_text, 'NETS')):
        if re.match(r'^spare_\d+_tie_lo$', net):
            continue
        for instance, pin in NET_PIN.findall(body.split('+')[0]):
            match = SPARE.match(instance)
            if not match or match.group(1) == 'tie':
                continue
            if match.group(1) == 'flop' and pin != 'D':
                continue
            wired.add(instance)
    return wired


def main():
    text = read(os.environ['SLICE_DEF'])
    sizes = macro_sizes(os.environ['LEFS'].split())
    image = os.environ['IMAGE']
    pixels = int(os.environ.get('WIDTH', '420'))
    wired = wired_spares(text)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell('spares')
    names = ['die', 'sram', 'logic', 'spare', 'wired']
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names, start=1)}

    x0, y0, x1, y1 = die(text)
    cell.shapes(layers['die']).insert(db.DBox(x0, y0, x1, y1))
    counts = dict.fromkeys(names, 0)
    for name, master, x, y, orient in components(text):
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise SystemExit('no LEF size for %s' % master)
        box = placed_box(x, y, orient, *sizes[master])
        if SPARE.match(name):
            kind = 'wired' if name in wired else 'spare'
            # a spare is about 1 um wide, so it is drawn 1.5 um square to show at this scale
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            box = (cx - 0.75, cy - 0.75, cx + 0.75, cy + 0.75)
        else:
            kind = 'sram' if master.startswith('fake') else 'logic'
        cell.shapes(layers[kind]).insert(db.DBox(*box))
        counts[kind] += 1

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    view.set_config('cell-box-visible', 'false')
    index = view.show_layout(layout, False)
    view.clear_layers()
    styles = [('die', '#404040', '#ffffff', 1), ('logic', '#c8d4e4', '#c8d4e4', 0),
              ('sram', '#d98c1f', '#f2c27a', 0), ('spare', '#2f8f2f', '#2f8f2f', 0),
              ('wired', '#c02020', '#c02020', 0)]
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
    view.zoom_box(db.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
    height = int(pixels * (y1 - y0 + 4) / (x1 - x0 + 4))
    view.save_image(image, pixels, height)
    print('Spare picture: %d logic cells, %d SRAMs, %d spare cells of which %d wired -> %s'
          % (counts['logic'], counts['sram'], counts['spare'] + counts['wired'], counts['wired'], image))


if __name__ == '__main__':
    sys.exit(main())
