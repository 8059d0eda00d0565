#!/usr/bin/env python3
"""Damaged copies of a top and slice netlist, each of which one of the netlist checks must refuse.

With --collar only the slice netlist is damaged, in one SRAM input's collar, for the collar check.
"""

import argparse
import os
import re
import shutil
import sys

import netlist_graph
from collar_check import CollarCheck
from netlist_scan_chains import ChainTracer


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top-netlist')
    parser.add_argument('--slice-netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--top', default='qm_top')
    parser.add_argument('--slice', default='qm_slice')
    parser.add_argument('--collar', action='store_true',
                        help='damage the collar of one slice SRAM input; the top netlist, if given, is copied unchanged')
    parser.add_argument('--collar-memory', default='u_link2')
    parser.add_argument('--collar-pin', default='we_in')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()
    if not arguments.collar and not arguments.top_netlist:
        parser.error('--top-netlist is needed without --collar')
    return arguments


# ---------------------------------------------------------------- text edits

def verilog_name(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else '\\' + name + ' '


def module_span(text, module):
    start = re.search(r'^module %s\b' % re.escape(module), text, re.M)
    if not start:
        raise ValueError('no module %s' % module)
    return start.start(), text.index('endmodule', start.start())


def closing(text, position):
    """Index of the parenthesis that closes the one at position, skipping escaped names."""
    depth = 0
    index = position
    while index < len(text):
        mark = text[index]
        if mark == '\\':
            while not text[index].isspace():
                index += 1
        elif mark == '(':
            depth += 1
        elif mark == ')':
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError('unbalanced parentheses at %d' % position)


def statement(text, module, instance):
    """Span of the connection list of one instance."""
    begin, end = module_span(text, module)
    match = re.compile(r'\n\s*\S+\s+%s\s*\(' % re.escape(verilog_name(instance))).search(text, begin, end)
    if not match:
        raise ValueError('no instance %s in %s' % (instance, module))
    opening = match.end() - 1
    return opening, closing(text, opening)


def pin_span(text, module, instance, pin):
    opening, close = statement(text, module, instance)
    match = re.compile(r'\.%s\s*\(' % re.escape(pin)).search(text, opening, close)
    if not match:
        raise ValueError('%s has no pin %s' % (instance, pin))
    return match.end(), closing(text, match.end() - 1)


def get_pin(text, module, instance, pin):
    start, end = pin_span(text, module, instance, pin)
    return text[start:end]


def set_pin(text, module, instance, pin, value):
    start, end = pin_span(text, module, instance, pin)
    return text[:start] + value + text[end:]


def add_cells(text, module, wires, cells):
    begin, end = module_span(text, module)
    header = text.index(';', begin) + 1
    text = text[:header] + ''.join('\n wire %s;' % wire for wire in wires) + text[header:]
    end = text.index('endmodule', begin)
    return text[:end] + ''.join(' %s\n' % cell for cell in cells) + text[end:]


# ---------------------------------------------------------------- netlist walks

def chain_stages(tracer, module, chain, count):
    """The first count scan stages of one chain of a module, in shift order."""
    netlist = tracer.netlist(module)
    net = netlist.net('%s[%d]' % (tracer.scan_in, chain))
    stages = []
    while len(stages) < count:
        kind, where, _ = tracer.next_stage(netlist, net, 'chain %d' % chain)
        if kind != 'flop':
            raise ValueError('chain %d of %s reaches %s %s' % (chain, module, kind, where))
        stages.append(where)
        net = netlist.output_net(where)
    return stages


def driving_flop(netlist, port):
    net = netlist.net(port)
    while True:
        instance, pin = netlist.driver[net]
        cell = netlist.cell(instance) if instance != 'port' else None
        if cell is None:
            raise ValueError('%s is not driven by a flop' % port)
        if cell.storage == 'ff':
            return instance, pin
        if not cell.single_input_function():
            raise ValueError('%s is driven by %s' % (port, instance))
        net = netlist.connected(instance, cell.inputs[0])


def collar_cases(arguments, cells, modules, top_text, slice_text):
    """The collar of one SRAM input left out, and its BIST input fed the functional signal."""
    netlist = netlist_graph.Netlist(modules[arguments.slice], cells, modules)
    check = CollarCheck(netlist, 'bist_mode', 'u_bist.')
    macros = [name for name in netlist.instances
              if re.fullmatch(re.escape(arguments.collar_memory) + r'[./]u_macro', name)]
    if len(macros) != 1:
        raise ValueError('no single macro in %s: %s' % (arguments.collar_memory, macros))
    macro = macros[0]
    pin = arguments.collar_pin
    net = netlist.connected(macro, pin)
    if net is None:
        raise ValueError('%s.%s is not connected' % (macro, pin))

    # the collar cell behind the pin, and its functional and BIST inputs
    collar_net, inverted = check.source(net)
    collar = netlist.driver.get(collar_net, ('port', None))[0]
    if inverted or collar == 'port' or check.collar_role(collar) != 'merge':
        raise ValueError('%s.%s is not driven by a BIST merge cell' % (macro, pin))
    inputs = netlist.input_pins(collar)
    functional = [name for name in inputs if 'functional' in check.kinds_of(netlist.connected(collar, name))]
    bist = [name for name in inputs if 'bist' in check.kinds_of(netlist.connected(collar, name))]
    if len(bist) != 1 or set(functional) & set(bist):
        raise ValueError('%s has BIST inputs %s and functional inputs %s' % (collar, bist, functional))
    functional_text = get_pin(slice_text, arguments.slice, collar, functional[0]).strip()
    cell_type = netlist.instances[collar].type

    cases = {}
    damaged = set_pin(slice_text, arguments.slice, macro, pin, functional_text)
    cases['collar_missing'] = (top_text, damaged, '%s.%s takes %s, the functional side of %s (%s)'
                               % (macro, pin, functional_text, collar, cell_type))
    damaged = set_pin(slice_text, arguments.slice, collar, bist[0], functional_text)
    cases['collar_bist_input'] = (top_text, damaged, '%s (%s), collar of %s.%s, takes %s on its BIST input %s'
                                  % (collar, cell_type, macro, pin, functional_text, bist[0]))
    return cases


def write_cases(arguments, cases):
    shutil.rmtree(arguments.out, ignore_errors=True)
    for case, (top_copy, slice_copy, description) in cases.items():
        folder = os.path.join(arguments.out, case)
        os.makedirs(folder)
        if top_copy is not None:
            with open(os.path.join(folder, os.path.basename(arguments.top_netlist)), 'w') as copy:
                copy.write(top_copy)
        with open(os.path.join(folder, os.path.basename(arguments.slice_netlist)), 'w') as copy:
            copy.write(slice_copy)
        print('%-18s %s' % (case, description))


def main():
    arguments = parse_arguments()
    cells = netlist_graph.read_liberty(arguments.liberty)
    netlists = [arguments.top_netlist, arguments.slice_netlist] if arguments.top_netlist else [arguments.slice_netlist]
    modules = netlist_graph.read_verilog(netlists)
    top_text = None
    if arguments.top_netlist:
        with open(arguments.top_netlist) as source:
            top_text = source.read()
    with open(arguments.slice_netlist) as source:
        slice_text = source.read()
    if arguments.collar:
        write_cases(arguments, collar_cases(arguments, cells, modules, top_text, slice_text))
        return 0

    tracer = ChainTracer(modules, cells, 'scan_in', 'scan_out')
    top_netlist = tracer.netlist(arguments.top)
    top = arguments.top
    cases = {}

    # scan: a chain cut at its tenth flop, and a flop that never shifts
    flop = chain_stages(tracer, top, 65, 10)[-1]
    cases['scan_cut'] = (set_pin(top_text, top, flop, 'SI', "1'b0"), slice_text, 'chain 65 cut at %s' % flop)
    flop = chain_stages(tracer, top, 66, 10)[-1]
    cases['scan_enable'] = (set_pin(top_text, top, flop, 'SE', "1'b0"), slice_text,
                            'scan enable of %s tied low' % flop)

    # scan: two flops taken out of chain 3 of the slice, so that it is two flops short
    first, _, after = chain_stages(tracer, arguments.slice, 3, 23)[-3:]
    damaged = set_pin(slice_text, arguments.slice, after, 'SI', get_pin(slice_text, arguments.slice, first, 'SI'))
    damaged = set_pin(damaged, arguments.slice, first, 'SI', "1'b0")
    cases['scan_unbalanced'] = (top_text, damaged, 'slice chain 3 skips the two flops from %s' % first)

    # scan: the first lockup latch of chain 64 replaced by a buffer
    latch = 'scan_lockup_64_0'
    opening, close = statement(top_text, top, latch)
    line_start = top_text.rindex('\n', 0, opening) + 1
    buffer = ' BUFx2_ASAP7_75t_R %s (.A(%s), .Y(%s))' % (latch, get_pin(top_text, top, latch, 'D'),
                                                      get_pin(top_text, top, latch, 'Q'))
    damaged = top_text[:line_start] + buffer + top_text[close + 1:]
    for case in ('lockup_missing', 'lockup_skew'):
        cases[case] = (damaged, slice_text, '%s replaced by a buffer' % latch)

    # reset: the flop behind reg_ack holds its own value
    flop, output = driving_flop(top_netlist, 'reg_ack')
    held = get_pin(top_text, top, flop, output)
    if output != 'QN':
        raise ValueError('reg_ack comes from %s.%s, not from QN' % (flop, output))
    damaged = set_pin(top_text, top, flop, 'D', 'damage_hold')
    damaged = add_cells(damaged, top, ['damage_hold'],
                        ['INVx1_ASAP7_75t_R damage_hold_inverter (.A(%s), .Y(damage_hold));' % held])
    cases['reset_hold'] = (damaged, slice_text, '%s holds its own value' % flop)

    # BIST: slice 3's fail flag is lost on its way into the spine
    fail = get_pin(top_text, top, 'u_slice3', 'bist_fail').strip()
    begin, end = module_span(top_text, top)
    slice_opening, slice_close = statement(top_text, top, 'u_slice3')
    pattern = re.compile(r'\(\s*%s\s*\)' % re.escape(fail))
    loads = [match for match in pattern.finditer(top_text, begin, end)
             if not slice_opening < match.start() < slice_close]
    uses = len(re.compile(r'(?<![\w$\\])%s(?![\w$])' % re.escape(fail)).findall(top_text, begin, end))
    if not loads or uses != len(loads) + 2:
        raise ValueError('net %s of u_slice3.bist_fail is used in ways this edit does not cover' % fail)
    damaged = top_text
    for match in reversed(loads):
        damaged = damaged[:match.start()] + "(1'b0)" + damaged[match.end():]
    cases['bist_hidden'] = (damaged, slice_text,
                            'u_slice3.bist_fail (%s) never reaches the spine, %d loads' % (fail, len(loads)))

    # a line that no netlist reader takes, and the netlists unchanged for a run that is cut short
    begin, _ = module_span(top_text, top)
    header = top_text.index(';', begin) + 1
    cases['unparsed'] = (top_text[:header] + '\n this line is no netlist;' + top_text[header:], slice_text,
                         'a line that is no Verilog')
    cases['timeout'] = (top_text, slice_text, 'unchanged')

    write_cases(arguments, cases)
    return 0


if __name__ == '__main__':
    sys.exit(main())
