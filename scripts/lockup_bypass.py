#!/usr/bin/env python3
"""A damaged copy of the top netlist whose first scan chain crosses from clk_core to clk_reg
without its lockup latch: the latch becomes a buffer of the same name. Flat timing in shift
mode must find the hold violation that this leaves at the first clk_reg flop."""

import argparse

from netlist_damage import get_pin, statement


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--top', default='qm_top')
    parser.add_argument('--latch', default='scan_lockup_64_0')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    with open(arguments.top_netlist) as source:
        text = source.read()
    opening, close = statement(text, arguments.top, arguments.latch)
    line_start = text.rindex('\n', 0, opening) + 1
    if not text[line_start:opening].split()[0].startswith('DLL'):
        raise SystemExit('%s is no latch in %s' % (arguments.latch, arguments.top_netlist))
    buffer = ' BUFx2_ASAP7_75t_R %s (.A(%s), .Y(%s))' % (
        arguments.latch, get_pin(text, arguments.top, arguments.latch, 'D'),
        get_pin(text, arguments.top, arguments.latch, 'Q'))
    with open(arguments.out, 'w') as copy:
        copy.write(text[:line_start] + buffer + text[close + 1:])
    print('%s replaced by a buffer in %s' % (arguments.latch, arguments.out))


if __name__ == '__main__':
    main()
