#!/usr/bin/env python3
"""BIST collar depth on every SRAM macro pin of a gate-level netlist."""

import re
import argparse
import fnmatch
import itertools
import sys
from collections import Counter, defaultdict

import netlist_graph


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--select', default='bist_mode', help='port that selects the BIST side')
    parser.add_argument('--bist-prefix', default='u_bist.', help='instance prefix of the BIST engine')
    parser.add_argument('--macros', default='fakeram*,fakeregfile*')
    parser.add_argument('--clock-pins', default='clk,rclk,wclk')
    parser.add_argument('--report', required=True)
    return parser.parse_args()


class CollarCheck:
    """Collar cells between a macro input pin and the last functional logic that drives it.

    Every net is labelled with the kinds of start point in its combinational cone: functional
    (registers, ports and macros outside the BIST engine), bist (registers of the BIST engine)
    and select (the select port, through buffers and inverters). Synthesis merges the collar mux
    into the functional logic, so a collar cell is found by its inputs, not by its type. It has
    exactly one functional input, and its other inputs carry BIST signals (a merge) or only the
    select (a select gate). The functional logic has select gates of its own (the walk and run
    enables), and those also feed registers, so a select gate counts only where it feeds
    nothing but macro inputs. Buffers and inverters are reported but not counted. The first
    logic cell behind the pin that is neither ends the count, so a BIST merge folded into a
    functional mux costs no level.

    Counting levels does not show that the BIST side reaches the pin. So every input pin is
    also evaluated with the select port held at 1 and every other start point unknown, one
    cell at a time over its truth table, and the pin must then follow registers of the BIST
    engine and nothing else. A pin held constant in BIST mode, or one that a functional start
    point can still change, fails.
    """

    def __init__(self, netlist, select, bist_prefix):
        self.netlist = netlist
        self.bist_prefix = bist_prefix
        self.select_port = netlist.net(select)
        self.select_nets = self.select_tree(select)
        self.kinds = {}
        self.levels = {}
        self.dedicated = {}
        self.tables = {}
        self.settled = {}
        self.bist_values = {}

    def select_tree(self, port):
        """The select port's net and every net it reaches through buffers and inverters."""
        netlist = self.netlist
        tree = {netlist.net(port)}
        pending = list(tree)
        while pending:
            net = pending.pop()
            for load in netlist.loads.get(net, []):
                if load[0] == 'port' or not self.repeater(load[0]):
                    continue
                output = netlist.output_net(load[0])
                if output is not None and output not in tree:
                    tree.add(output)
                    pending.append(output)
        return tree

    def repeater(self, instance):
        cell = self.netlist.cell(instance)
        return cell.single_input_function() if cell else None

    def logic(self, instance):
        cell = self.netlist.cell(instance)
        return cell is not None and not cell.is_sequential() and bool(cell.function)

    def constant_of(self, net):
        if net in ('0', '1'):
            return int(net)
        driver = self.netlist.driver.get(net)
        if driver and driver[0] != 'port':
            cell = self.netlist.cell(driver[0])
            if cell is not None:
                return cell.constant()
        return None

    def inputs(self, instance):
        return [self.netlist.connected(instance, pin) for pin in self.netlist.input_pins(instance)]

    def kinds_of(self, net):
        netlist = self.netlist
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.kinds:
                continue
            driver = netlist.driver.get(current)
            if current in self.select_nets:
                self.kinds[current] = frozenset(['select'])
            elif self.constant_of(current) is not None:
                self.kinds[current] = frozenset()
            elif driver is None or driver[0] == 'port':
                self.kinds[current] = frozenset(['functional'])
            elif not self.logic(driver[0]):
                kind = 'bist' if driver[0].startswith(self.bist_prefix) else 'functional'
                self.kinds[current] = frozenset([kind])
            elif expanded:
                kinds = set()
                for source in self.inputs(driver[0]):
                    kinds |= self.kinds[source]
                self.kinds[current] = frozenset(kinds)
            else:
                stack.append((current, True))
                stack.extend((source, False) for source in self.inputs(driver[0]) if source not in self.kinds)
        return self.kinds[net]

    def memory_only(self, net):
        """True when a net reaches nothing but macro inputs, through logic."""
        netlist = self.netlist
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.dedicated and not expanded:
                continue
            outputs = []
            result = True
            for load in netlist.loads.get(current, []):
                if load[0] == 'port':
                    result = False
                elif self.logic(load[0]):
                    outputs.append(netlist.output_net(load[0]))
                elif netlist.cell(load[0]) is None or netlist.cell(load[0]).is_sequential():
                    result = False
            if not result or not outputs:
                self.dedicated[current] = result
            elif expanded:
                self.dedicated[current] = all(self.dedicated[output] for output in outputs)
            else:
                # provisional value for reconvergent paths, settled when the entry comes back
                self.dedicated[current] = True
                stack.append((current, True))
                stack.extend((output, False) for output in outputs if output not in self.dedicated)
        return self.dedicated[net]

    def source(self, net):
        """First net behind buffers and inverters, and whether it comes inverted."""
        inverted = False
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == 'port' or not self.repeater(driver[0]):
                return net, inverted
            inverted ^= self.repeater(driver[0]) == 'inverter'
            net = self.netlist.connected(driver[0], self.netlist.cell(driver[0]).inputs[0])

    def collar_role(self, instance):
        """'merge', 'gate' or None for a logic cell."""
        if self.repeater(instance):
            return None
        inputs = self.inputs(instance)
        functional = set(net for net in inputs if 'functional' in self.kinds_of(net))
        # Repair can feed two pins of one cell from two buffers of the same signal.
        if len(set(self.source(net) for net in functional)) != 1:
            return None
        others = [self.kinds_of(net) for net in inputs if net not in functional and self.kinds_of(net)]
        if any('bist' in kinds for kinds in others):
            return 'merge'
        if others and all(kinds == {'select'} for kinds in others) and \
                self.memory_only(self.netlist.output_net(instance)):
            return 'gate'
        return None

    def collar_path(self, net):
        """Collar cells between a net and the last functional logic behind it."""
        if net in self.levels:
            return self.levels[net]
        cells = ()
        driver = self.netlist.driver.get(net)
        if driver is not None and driver[0] != 'port' and self.logic(driver[0]):
            instance = driver[0]
            if self.repeater(instance):
                cells = self.collar_path(self.inputs(instance)[0])
            else:
                role = self.collar_role(instance)
                if role:
                    functional = [source for source in self.inputs(instance)
                                  if 'functional' in self.kinds_of(source)]
                    cells = ((instance, role),) + self.collar_path(functional[0])
        self.levels[net] = cells
        return cells

    # ------------------------------------------------ BIST mode

    def truth_table(self, cell, output):
        key = (cell.name, output)
        if key not in self.tables:
            function = cell.function[output]
            self.tables[key] = [netlist_graph.evaluate_function(function, dict(zip(cell.inputs, bits)))
                                for bits in itertools.product((0, 1), repeat=len(cell.inputs))]
        return self.tables[key]

    def settle(self, cell, output, values):
        """Output of a cell with some inputs unknown (None), and the unknown inputs that can change it."""
        key = (cell.name, output, values)
        if key in self.settled:
            return self.settled[key]
        table = self.truth_table(cell, output)
        width = len(values)
        free = [index for index, value in enumerate(values) if value is None]
        base = sum(1 << (width - 1 - index) for index, value in enumerate(values) if value)
        outputs = []
        for choice in range(1 << len(free)):
            row = base
            for position, index in enumerate(free):
                if choice >> position & 1:
                    row |= 1 << (width - 1 - index)
            outputs.append(table[row])
        live = [index for position, index in enumerate(free)
                if any(outputs[choice] != outputs[choice ^ (1 << position)] for choice in range(len(outputs)))]
        value = outputs[0] if len(set(outputs)) == 1 else None
        self.settled[key] = (value, live)
        return self.settled[key]

    def cell_inputs(self, instance):
        cell = self.netlist.cell(instance)
        return [self.netlist.connected(instance, pin) for pin in cell.inputs]

    def evaluated(self, driver):
        instance, output = driver
        return instance != 'port' and self.logic(instance) and output in self.netlist.cell(instance).function

    def bist_mode_value(self, net):
        """0, 1 or None (unknown) of a net with the select at 1 and every other start point unknown."""
        netlist = self.netlist
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.bist_values:
                continue
            driver = netlist.driver.get(current)
            if current in ('0', '1'):
                self.bist_values[current] = int(current)
            elif current == self.select_port:
                self.bist_values[current] = 1
            elif current is None or driver is None or not self.evaluated(driver):
                self.bist_values[current] = None
            elif expanded:
                values = tuple(self.bist_values.get(source) for source in self.cell_inputs(driver[0]))
                self.bist_values[current] = self.settle(netlist.cell(driver[0]), driver[1], values)[0]
            else:
                stack.append((current, True))
                stack.extend((source, False) for source in self.cell_inputs(driver[0])
                             if source not in self.bist_values)
        return self.bist_values[net]

    def bist_mode_sources(self, net):
        """Start points that can still change a net in BIST mode, as (kind, name)."""
        netlist = self.netlist
        sources = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen or self.bist_mode_value(current) is not None:
                continue
            seen.add(current)
            driver = netlist.driver.get(current)
            if current is None or driver is None:
                sources.add(('undriven', current or 'unconnected input'))
            elif driver[0] == 'port':
                sources.add(('functional', driver[1]))
            elif not self.evaluated(driver):
                kind = 'bist' if driver[0].startswith(self.bist_prefix) else 'functional'
                sources.add((kind, driver[0]))
            else:
                inputs = self.cell_inputs(driver[0])
                values = tuple(self.bist_values.get(source) for source in inputs)
                _, live = self.settle(netlist.cell(driver[0]), driver[1], values)
                pending.extend(inputs[index] for index in live)
        return sources

    def bist_reach(self, net):
        """Summary and findings of one macro input pin in BIST mode."""
        value = self.bist_mode_value(net)
        if value is not None:
            return 'held at %d in BIST mode' % value, ['held at %d in BIST mode: the BIST side does not reach it' % value]
        sources = self.bist_mode_sources(net)
        others = sorted(name for kind, name in sources if kind != 'bist')
        registers = sorted(name for kind, name in sources if kind == 'bist')
        if others:
            shown = ' '.join(others[:3]) + (' and %d more' % (len(others) - 3) if len(others) > 3 else '')
            return 'in BIST mode from %s' % shown, \
                ['in BIST mode it follows %s, not the BIST engine alone' % shown]
        if len(registers) == 1:
            return 'in BIST mode from %s' % registers[0], []
        return 'in BIST mode from %d BIST registers' % len(registers), []

    def repeaters_before(self, net):
        chain = []
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] == 'port' or not self.repeater(driver[0]):
                return chain
            chain.append((driver[0], self.repeater(driver[0])))
            net = self.netlist.connected(driver[0], self.netlist.cell(driver[0]).inputs[0])

    def input_pin(self, instance, pin):
        """Kind, collar level count, repeaters, summary, findings and BIST reach of one macro input pin."""
        net = self.netlist.connected(instance, pin)
        if net is None:
            return 'unconnected', None, 0, 'unconnected', ['unconnected'], False
        repeaters = self.repeaters_before(net)
        kinds = self.kinds_of(net)
        after = ''
        if repeaters:
            after = ', after ' + ' '.join('%s %s' % (kind, name) for name, kind in repeaters)
        reach, findings = self.bist_reach(net)
        reached = not findings
        if not kinds:
            kind, count, summary = 'constant', 0, 'constant' + after
        elif 'functional' not in kinds:
            kind, count, summary = 'constant', 0, 'BIST only (functional side constant)' + after
        elif not kinds & {'bist', 'select'}:
            kind, count, summary = 'missing', None, 'functional only' + after
            findings = ['no BIST path and no select: the collar is missing'] + findings
        else:
            path = self.collar_path(net)
            cells = ' '.join('%s(%s %s)' % (role, self.netlist.instances[name].type, name) for name, role in path)
            kind, count = 'collar', len(path)
            summary = '%d collar level(s)%s%s' % (len(path), ': ' + cells if cells else '', after)
            if 'bist' not in kinds:
                summary += ', BIST side constant'
            if len(path) > 1:
                findings = ['%d collar levels after the functional logic' % len(path)] + findings
        return kind, count, len(repeaters), summary + '; ' + reach, findings, reached

    def read_pin(self, instance, pin, wrapper):
        """Capture flops fed by one macro read data bit, and findings."""
        netlist = self.netlist
        net = netlist.connected(instance, pin)
        findings = []
        flops = []
        buffers = 0
        pending = [net] if net is not None else []
        while pending:
            current = pending.pop()
            for load in netlist.loads.get(current, []):
                if load[0] == 'port':
                    findings.append('reaches port %s' % load[1])
                    continue
                load_instance, load_pin = load
                cell = netlist.cell(load_instance)
                if self.repeater(load_instance) == 'buffer':
                    buffers += 1
                    pending.append(netlist.output_net(load_instance))
                elif cell is not None and cell.storage == 'ff' and load_pin == 'D':
                    flops.append(load_instance)
                    if not re.match(re.escape(wrapper) + r'[./]rdata_q', load_instance):
                        findings.append('captured by %s, not by %s.rdata_q' % (load_instance, wrapper))
                else:
                    findings.append('drives %s %s pin %s' % (netlist.instances[load_instance].type, load_instance, load_pin))
        return findings, flops, buffers


def main():
    arguments = parse_arguments()
    sys.setrecursionlimit(100000)
    cells = netlist_graph.read_liberty(arguments.liberty)
    modules = netlist_graph.read_verilog(arguments.netlist)
    if arguments.top not in modules:
        sys.exit('collar_check: no module %s in %s' % (arguments.top, ' '.join(arguments.netlist)))
    netlist = netlist_graph.Netlist(modules[arguments.top], cells, modules)
    if arguments.select not in netlist.module.ports:
        sys.exit('collar_check: no port %s' % arguments.select)
    check = CollarCheck(netlist, arguments.select, arguments.bist_prefix)

    patterns = arguments.macros.split(',')
    clocks = set(arguments.clock_pins.split(','))
    macros = sorted(instance.name for instance in netlist.module.instances
                    if any(fnmatch.fnmatch(instance.type, pattern) for pattern in patterns))
    if not macros:
        sys.exit('collar_check: no macro matches %s' % arguments.macros)
    pins = defaultdict(list)
    for instance, pin_bit in netlist.pin_net:
        if instance in macros and netlist_graph.pin_base(pin_bit) not in clocks:
            pins[instance].append(pin_bit)

    lines = []
    rows = []
    failing = []
    failures = 0
    for macro in macros:
        wrapper = re.split(r'[./](?=[^./]*$)', macro)[0]
        cell = netlist.cell(macro)
        levels = Counter()
        input_pins = 0
        reached_pins = 0
        repeaters = 0
        constant_pins = 0
        read_bits = 0
        capture_flops = set()
        read_buffers = 0
        macro_failures = 0
        lines.append('%s (%s)' % (macro, netlist.instances[macro].type))
        for pin_bit in sorted(pins[macro]):
            if cell.direction.get(netlist_graph.pin_base(pin_bit)) == 'output':
                read_bits += 1
                findings, flops, buffers = check.read_pin(macro, pin_bit, wrapper)
                capture_flops.update(flops)
                read_buffers += buffers
                summary = '%d capture flop(s), %d buffer(s)' % (len(flops), buffers)
            else:
                input_pins += 1
                kind, count, pin_repeaters, summary, findings, reached = check.input_pin(macro, pin_bit)
                repeaters += pin_repeaters
                reached_pins += reached
                if kind == 'constant':
                    constant_pins += 1
                elif count is not None:
                    levels[count] += 1
            lines.append('  %-4s %-16s %s' % ('FAIL' if findings else 'ok', pin_bit, summary))
            lines.extend('         ' + finding for finding in findings)
            if findings:
                failing.append('%s %s: %s (%s)' % (wrapper, pin_bit, '; '.join(findings), summary))
                macro_failures += 1
        failures += macro_failures
        rows.append((wrapper, input_pins, levels[0], levels[1],
                     sum(count for level, count in levels.items() if level > 1), constant_pins,
                     reached_pins, repeaters, read_bits, len(capture_flops), read_buffers, macro_failures))

    header = ('memory', 'inputs', 'level 0', 'level 1', 'level 2+', 'constant', 'from BIST', 'repeaters',
              'read bits', 'captures', 'rd bufs', 'failing')
    table = ['%-10s' % header[0] + ''.join('%10s' % title for title in header[1:])]
    for row in rows:
        table.append('%-10s' % row[0] + ''.join('%10d' % value for value in row[1:]))
    verdict = 'collar check: %s, %d macros, %d pins failing' % (
        'PASS' if failures == 0 else 'FAIL', len(rows), failures)
    with open(arguments.report, 'w') as report:
        report.write('\n'.join(table + [verdict, ''] + lines) + '\n')
    print('\n'.join(table))
    if failing:
        print('\n'.join(failing[:20]))
        if len(failing) > 20:
            print('... %d more in %s' % (len(failing) - 20, arguments.report))
    print(verdict)
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
