#!/usr/bin/env python3
"""Write one mode's constraints as a single SDC file for chip integration."""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r'^\s*source\s+(.+?)\s*$')
SCRIPT_DIR = re.compile(r'^\[file join \[file dirname \[info script\]\] (\S+)\]$')
ARRIVAL = re.compile(r'\[at_mean_arrival (\w+)\]')
ARRIVAL_PROCEDURES = '/opt/signoff/sdc.tcl'


def fail(message):
    print('mode_sdc: ' + message, file=sys.stderr)
    sys.exit(1)


def read_references(path):
    references = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == 'reference':
            if len(words) != 3:
                fail('%s: cannot read %r' % (path, line))
            references[words[1]] = words[2]
    return references


def inline(path, references, used, depth=0):
    if depth > 4:
        fail('%s: sources nest too deep' % path)
    if not path.is_file():
        fail('missing constraint file %s' % path)
    lines = ['# from %s' % path]
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            target = match.group(1)
            if target == ARRIVAL_PROCEDURES:
                lines.append('# Port delays count from the clock arrival at one register clock pin, the one')
                lines.append('# nearest the mean arrival of the routed tree at SS.')
                continue
            relative = SCRIPT_DIR.match(target)
            if relative:
                child = path.parent / relative.group(1)
            elif target.startswith('constraints/'):
                child = Path(target)
            else:
                fail('%s: cannot resolve %r' % (path, line))
            lines.extend(inline(child, references, used, depth + 1))
            lines.append('# end of %s' % child)
            continue

        def resolve(match):
            clock = match.group(1)
            if clock not in references:
                fail('%s: no reference pin measured for %s' % (path, clock))
            used.add(clock)
            return '[list -clock %s -reference_pin [get_pins {%s}]]' % (clock, references[clock])
        line = ARRIVAL.sub(resolve, line)
        if 'at_mean_arrival' in line or 'mean_clock_arrival' in line:
            fail('%s: cannot resolve %r' % (path, line))
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sdc', required=True, help="the project's constraints of the mode")
    parser.add_argument('--references', required=True, help='clock pins measured on the routed level')
    parser.add_argument('--title', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    references = read_references(arguments.references)
    used = set()
    body = inline(Path(arguments.sdc), references, used)
    if set(references) - used:
        fail('%s: measured clocks %s are not used' % (arguments.sdc, ' '.join(sorted(set(references) - used))))
    header = ['# %s' % arguments.title,
              '# Written by handoff/mode_sdc.py from %s and the files it sources, with the' % arguments.sdc,
              '# register clock pins that the port budgets count from measured on the routed layout.',
              '']
    Path(arguments.out).write_text('\n'.join(header + body) + '\n')


if __name__ == '__main__':
    main()
