#!/usr/bin/env python3
"""Damaged copies of a STIL pattern file, each of which the pattern testbench must refuse."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil_vectors  # noqa: E402
from stil_vectors import netlist_graph  # noqa: E402


def memory_fed_cells(netlists, top):
    """Paths of the flops whose D pin is wired to a memory's read data."""
    modules = netlist_graph.read_verilog(netlists)
    found = set()

    def walk(name, prefix):
        module = modules[name]
        read_nets = set()
        for instance in module.instances:
            if instance.type in stil_vectors.MEMORIES:
                for pin in ('rd_out', 'rdata_out'):
                    read_nets.update(instance.pins.get(pin, []))
        for instance in module.instances:
            if instance.type in modules:
                walk(instance.type, prefix + [instance.name])
            elif instance.pins.get('D') and instance.pins['D'][0] in read_nets:
                found.add('/'.join(prefix + [instance.name]))
    walk(top, [])
    return found


def replace_strobe(text, number, chain, cycle, character):
    """The STIL text with one character of the unload of pattern NUMBER replaced."""
    label = re.compile(r'"(?:pattern %d|end)"\s*:' % (number + 1)).search(text)
    if not label:
        raise SystemExit('damage_stil: the unload of pattern %d is not found' % number)
    start = label.end()
    match = re.compile(r'"scan_out\[%d\]"\s*=([^;]*);' % chain).search(text, start)
    if not match:
        raise SystemExit('damage_stil: scan_out[%d] of pattern %d is not found' % (chain, number))
    data = list(stil_vectors.expand_data(match.group(1), 'pattern %d' % number))
    data[cycle] = character
    return text[:match.start(1)] + ''.join(data) + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--stil', required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--top', default='qm_top')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        patterns = stil_vectors.Patterns(arguments.stil)
        count = patterns.split()
    except stil_vectors.StilError as problem:
        print('damage_stil: %s: %s' % (arguments.stil, problem), file=sys.stderr)
        return 1
    with open(arguments.stil) as text:
        original = text.read()
    fed = memory_fed_cells(arguments.netlist, arguments.top)
    chains = patterns.chains
    generator = random.Random(arguments.seed)
    numbers = list(range(1, count))
    generator.shuffle(numbers)

    # an X strobe on a memory-fed flop after a capture of its clock
    unmasked = None
    for number in numbers:
        capture = patterns.captures[number]
        if capture is None or capture[0] != 'capture_clk_core':
            continue
        for index, chain in enumerate(chains):
            if chain['cells'] is None:
                raise SystemExit('damage_stil: chain %s lists no scan cells' % chain['name'])
            unload = patterns.unloads[number][chain['ScanOut']]
            for cycle in range(chain['length']):
                cell = chain['cells'][chain['length'] - 1 - cycle].lstrip('!')
                if unload[cycle] == 'X' and cell in fed:
                    unmasked = (number, index, cycle, chain['length'] - 1 - cycle, cell)
                    break
            if unmasked:
                break
        if unmasked:
            break
    if unmasked is None:
        raise SystemExit('damage_stil: no masked strobe of a memory-fed flop after a clk_core capture')

    # a known strobe
    inverted = None
    for number in numbers:
        index = generator.randrange(len(chains))
        chain = chains[index]
        unload = patterns.unloads[number][chain['ScanOut']]
        known = [cycle for cycle in range(chain['length']) if unload[cycle] in 'LH']
        if known:
            cycle = generator.choice(known)
            cell = chain['cells'][chain['length'] - 1 - cycle].lstrip('!') if chain['cells'] else '?'
            inverted = (number, index, cycle, chain['length'] - 1 - cycle, cell, unload[cycle])
            break
    if inverted is None:
        raise SystemExit('damage_stil: no known strobe to invert')

    # a clk_core capture that pulses clk_reg too
    both = next((number for number in numbers
                 if patterns.captures[number] and patterns.captures[number][0] == 'capture_clk_core'), None)
    pulse = re.compile(r'("capture_clk_core"\s*\{.*?V\s*\{\s*"clk_core"=P;\s*"clk_reg"=)0(;)', re.S)
    if both is None or not pulse.search(original):
        raise SystemExit('damage_stil: no clk_core capture whose pulse could be doubled')

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, 'both_clocks.stil'), 'w') as output:
        output.write(pulse.sub(r'\1P\2', original, count=1))
    with open(os.path.join(arguments.out, 'both_clocks.args'), 'w') as output:
        output.write('%d\n' % both)
    print('both_clocks: capture_clk_core pulses clk_reg too, pattern %d' % both)

    number, index, cycle, place, cell = unmasked
    with open(os.path.join(arguments.out, 'memory_unmasked.stil'), 'w') as output:
        output.write(replace_strobe(original, number, index, cycle, 'H'))
    with open(os.path.join(arguments.out, 'memory_unmasked.args'), 'w') as output:
        output.write('%d +watch=chain%d:%d +watch_pattern=%d\n' % (number, index, place, number))
    print('memory_unmasked: pattern %d, %s cycle %d (%s) X made H' % (number, chains[index]['ScanOut'], cycle, cell))

    number, index, cycle, place, cell, old = inverted
    new = 'L' if old == 'H' else 'H'
    with open(os.path.join(arguments.out, 'inverted.stil'), 'w') as output:
        output.write(replace_strobe(original, number, index, cycle, new))
    with open(os.path.join(arguments.out, 'inverted.args'), 'w') as output:
        output.write('%d +watch=chain%d:%d +watch_pattern=%d\n' % (number, index, place, number))
    print('inverted: pattern %d, %s cycle %d (%s) %s made %s' % (number, chains[index]['ScanOut'], cycle, cell, old, new))
    return 0


if __name__ == '__main__':
    sys.exit(main())
