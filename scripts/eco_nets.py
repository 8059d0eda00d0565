#!/usr/bin/env python3
"""Nets of a gate-level netlist that carry given logic functions, for writing an ECO change list.

Every signal source (input port, flop output, macro output) gets random values, the listed
variables all their combinations, and each net is simulated bit-parallel. A net that equals a
target or its complement in two rounds with different random values is listed.

    eco_nets.py --netlist qm_slice.v --top qm_slice --liberty LIB... \
        --var a0=port:reg_addr[0] --var s0=flop:u_registers.state[0]$_SDFFE_PP0P_ \
        --target "write_settle=~s2 & s1 & ~s0"
"""

import argparse
import random
import re
import sys

import netlist_graph


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--var', action='append', default=[], help='NAME=port:PORT or NAME=flop:INSTANCE')
    parser.add_argument('--target', action='append', default=[], help='NAME=EXPRESSION over the variables')
    parser.add_argument('--limit', type=int, default=8, help='nets listed for each target')
    return parser.parse_args()


def python_function(expression):
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    if re.search(r"[^A-Za-z0-9_ ()~&|^]", text):
        raise ValueError('cannot read the function %r' % expression)
    return text


def topological_cells(netlist):
    """Combinational instances in an order in which every input is known before its cell."""
    pending = {}
    ready = []
    for name, instance in netlist.instances.items():
        cell = netlist.cells.get(instance.type)
        if cell is None or cell.is_sequential() or not cell.outputs:
            continue
        inputs = [netlist.connected(name, pin) for pin in cell.inputs]
        pending[name] = set(net for net in inputs if net is not None)
    waiting = {}
    for name, nets in pending.items():
        nets -= set(net for net in nets if netlist.driver.get(net, ('',))[0] not in pending)
        if not nets:
            ready.append(name)
        for net in nets:
            waiting.setdefault(net, []).append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for pin in netlist.cell(name).outputs:
            output = netlist.connected(name, pin)
            for load in waiting.pop(output, []):
                pending[load].discard(output)
                if not pending[load]:
                    ready.append(load)
    if len(order) != len(pending):
        raise SystemExit('eco_nets: %d cells lie on combinational loops' % (len(pending) - len(order)))
    return order


def simulate(netlist, order, variables, width, seed):
    generator = random.Random(seed)
    mask = (1 << width) - 1
    values = {'0': 0, '1': mask, 'x': 0, 'z': 0}

    # sources, then the listed variables in all combinations
    for net, driver in netlist.driver.items():
        if net not in values:
            values[net] = generator.getrandbits(width)
    variable_values = {}
    for index, (name, (kind, source, net)) in enumerate(variables.items()):
        pattern = 0
        for bit in range(width):
            if (bit >> index) & 1:
                pattern |= 1 << bit
        if index >= 16:
            pattern = generator.getrandbits(width)
        variable_values[name] = pattern
        values[net] = pattern if kind == 'port' else pattern ^ mask

    for name in order:
        cell = netlist.cell(name)
        arguments = {pin: values.get(netlist.connected(name, pin), 0) for pin in cell.inputs}
        for pin, function in cell.python_functions.items():
            net = netlist.connected(name, pin)
            if net is not None:
                values[net] = eval(function, {}, arguments) & mask
    return values, variable_values, mask


def main():
    arguments = parse_arguments()
    cells = netlist_graph.read_liberty(arguments.liberty)
    for cell in cells.values():
        if cell.outputs and not cell.is_sequential():
            cell.python_functions = {pin: python_function(cell.function.get(pin, '0')) for pin in cell.outputs}
    modules = netlist_graph.read_verilog([arguments.netlist])
    netlist = netlist_graph.Netlist(modules[arguments.top], cells, modules)
    order = topological_cells(netlist)

    variables = {}
    for item in arguments.var:
        name, source = item.split('=', 1)
        kind, where = source.split(':', 1)
        if kind == 'port':
            net = netlist.net(where)
            if netlist.driver.get(net) != ('port', where):
                raise SystemExit('eco_nets: no input port %s' % where)
        elif kind == 'flop':
            if where not in netlist.instances:
                raise SystemExit('eco_nets: no instance %s' % where)
            net = netlist.connected(where, 'QN')
        else:
            raise SystemExit('eco_nets: variable %s is neither port nor flop' % name)
        variables[name] = (kind, where, net)
    width = 1 << min(len(variables), 16)
    width = max(width, 4096)

    rounds = [simulate(netlist, order, variables, width, seed) for seed in (1, 2)]
    failed = False
    for item in arguments.target:
        name, expression = item.split('=', 1)
        found = []
        for net in netlist.driver:
            polarity = None
            for values, variable_values, mask in rounds:
                target = eval(expression, {}, dict(variable_values)) & mask
                value = values.get(net)
                if value == target:
                    this = 'true'
                elif value == target ^ mask:
                    this = 'inverted'
                else:
                    polarity = None
                    break
                if polarity not in (None, this):
                    polarity = None
                    break
                polarity = this
            if polarity:
                driver = netlist.driver[net]
                found.append((polarity, net, driver, len(netlist.loads.get(net, []))))
        print('%s = %s: %d nets' % (name, expression, len(found)))
        for polarity, net, driver, loads in sorted(found, key=lambda entry: -entry[3])[:arguments.limit]:
            print('    %-8s %-40s driven by %s/%s, %d loads' % (polarity, net, driver[0], driver[1], loads))
        if not found:
            failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
