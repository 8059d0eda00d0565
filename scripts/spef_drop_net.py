#!/usr/bin/env python3
"""A damaged copy of a SPEF file with the parasitics of one net taken out: the first net,
in file order, whose connection list has a driver and at least one load. Prints the net's
name as the netlist gives it."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    with open(arguments.spef) as source:
        text = source.read()
    names = dict(re.findall(r'^(\*\d+)\s+(\S+)\s*$', text[:text.find('*D_NET')], re.M))
    for block in re.finditer(r'^\*D_NET\s+(\S+)\s.*?^\*END\s*$\n?', text, re.M | re.S):
        connections = re.search(r'^\*CONN\s*$(.*?)^\*(CAP|RES|END)', block.group(0), re.M | re.S)
        pins = re.findall(r'^\*[IP]\s+(\S+)\s+([IOB])', connections.group(1), re.M) if connections else []
        if any(kind == 'O' for _, kind in pins) and any(kind == 'I' for _, kind in pins):
            with open(arguments.out, 'w') as copy:
                copy.write(text[:block.start()] + text[block.end():])
            print(names.get(block.group(1), block.group(1)).replace('\\', ''))
            return
    raise SystemExit('no net with a driver and a load in %s' % arguments.spef)


if __name__ == '__main__':
    main()
