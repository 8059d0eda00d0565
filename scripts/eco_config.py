#!/usr/bin/env python3
"""Sign-off configurations and design files of a metal-only ECO, written from the base's.

An ECO of the slice keeps every cell, port, pin and clock tree cell of the base's routed
slice, and the slice's M5 and M6 wiring; the top keeps the base top's netlist, placement and
wiring on every layer and takes the ECO'd slice's views and GDS. The ECO's configurations are
the base's (signoff/qm_slice.toml, signoff/qm_top.toml and their design files) with:

* the design's RTL and bench read from the patched copy under build/eco/src;
* the ECO's netlist, DEF and GDS as the files judged, and the slice's ECO views at the top;
* a [frozen] table against the base's routed DEF of each level;
* the input ports that the change starts to read taken off the slice's unread-input list.

    eco_config.py --out build/eco/signoff [--reads 'reg_wdata[23]' ...]

writes qm_slice_eco.toml, qm_top_eco.toml, qm_slice_eco.json and qm_top_eco.json there.
The generated files are build products and are not committed.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ECO_SRC = 'build/eco/src/'

SLICE_FROZEN = '''
# the routed slice of the base, whose cells, pins, clock tree and M5 and M6 wiring stay;
# the spare cells are wired below M5
[frozen]
start = "build/slice/final/qm_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6"]
reason = "the change is a metal-only ECO on the spare cells of the base's routed slice: every cell, port, pin and clock tree cell stays where it was, and the wiring of M5 and M6, which carries the enqueue and release pins over the SRAMs and the supply straps, is left as it was"
'''

TOP_FROZEN = '''
# the routed top of the base: its netlist, cells, pins, clock tree and wiring stay
[frozen]
start = "build/top/final/qm_top.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "the change lies inside the slices, whose pins do not move; the top keeps the base's netlist, placement, clock tree and wiring on every routing layer, and only takes the slice's ECO views and GDS"
'''


def fail(message):
    print('eco_config: ' + message, file=sys.stderr)
    sys.exit(1)


def patched(path):
    return ECO_SRC + path if path.startswith(('rtl/', 'tb/')) else path


def design_file(base, out):
    data = json.loads(Path(base).read_text())
    data['files'] = [patched(path) for path in data['files']]
    data['bench']['files'] = [patched(path) for path in data['bench']['files']]
    data['model'] = patched(data['model'])
    if not any(path.startswith(ECO_SRC) for path in data['files']):
        fail('%s names no RTL under rtl/' % base)
    Path(out).write_text(json.dumps(data, indent=2) + '\n')


def replace_once(text, old, new, where):
    """Replace exactly one occurrence, or stop: a base configuration that no longer has the
    expected line would otherwise give an ECO configuration that judges the base."""
    if text.count(old) != 1:
        fail('%s: expected one line %r, found %d' % (where, old, text.count(old)))
    return text.replace(old, new)


def with_frozen(text, frozen, where):
    # the [frozen] table goes after the [files] table, before the first mode
    marker = '\n[[mode]]'
    index = text.find(marker)
    if index < 0:
        fail('%s: no [[mode]] table' % where)
    cut = text.rfind('\n\n', 0, index)
    return text[:cut] + '\n' + frozen + text[cut:]


def without_reads(text, reads, where):
    """Take the ports that the change reads off the unread-input list."""
    for port in reads:
        entry = '"%s"' % port
        pattern = re.compile(r'(\[\[allow\]\]\nwhat = "unread_input"\nnames = \[)(.*?)(\]\nreason)', re.S)
        match = pattern.search(text)
        if not match or entry not in match.group(2):
            fail('%s: %s is not on the unread-input list' % (where, port))
        names = [name.strip() for name in match.group(2).replace('\n', ' ').split(',') if name.strip()]
        names.remove(entry)
        text = text[:match.start(2)] + ', '.join(names) + text[match.end(2):]
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--out', required=True)
    parser.add_argument('--reads', nargs='*', default=[])
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    design_file('designs/qm_slice.json', out / 'qm_slice_eco.json')
    design_file('design.json', out / 'qm_top_eco.json')

    where = 'signoff/qm_slice.toml'
    text = Path(where).read_text()
    header = '# The ECO of the slice, written by scripts/eco_config.py from %s\n' % where
    text = replace_once(text, 'design = "designs/qm_slice.json"', 'design = "%s"' % (out / 'qm_slice_eco.json'), where)
    text = replace_once(text, 'synth = "build/slice/synth/qm_slice.v"', 'synth = "build/eco/slice/synth/qm_slice.v"', where)
    text = replace_once(text, 'def = "build/slice/final/qm_slice.def"', 'def = "build/eco/slice/final/qm_slice.def"', where)
    text = replace_once(text, 'gds = "build/slice/final/qm_slice.gds"', 'gds = "build/eco/slice/final/qm_slice.gds"', where)
    text = without_reads(with_frozen(text, SLICE_FROZEN, where), arguments.reads, where)
    (out / 'qm_slice_eco.toml').write_text(header + text)

    where = 'signoff/qm_top.toml'
    text = Path(where).read_text()
    header = '# The ECO of the top, written by scripts/eco_config.py from %s\n' % where
    text = replace_once(text, 'design = "design.json"', 'design = "%s"' % (out / 'qm_top_eco.json'), where)
    text = replace_once(text, 'views = "build/slice/views"', 'views = "build/eco/slice/views"', where)
    text = replace_once(text, 'def = "build/top/final/qm_top.def"', 'def = "build/eco/top/final/qm_top.def"', where)
    text = replace_once(text, 'gds = "build/top/final/qm_top.gds"', 'gds = "build/eco/top/final/qm_top.gds"', where)
    text = replace_once(text, 'gds = "build/slice/final/qm_slice.gds"',
                        'gds = "build/eco/slice/final/qm_slice.gds"\nreport = "build/signoff/qm_slice_eco_full/report.json"', where)
    text = with_frozen(text, TOP_FROZEN, where)
    (out / 'qm_top_eco.toml').write_text(header + text)


if __name__ == '__main__':
    main()
