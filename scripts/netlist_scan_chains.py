#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from scan_in to scan_out, for the scan flush bench."""

import argparse
import json
import sys

import netlist_graph


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--through', default='u_slice{s}.scan_in[{k}]:8',
                        help='block pin that chain s*N+k must pass, where such a block exists, and N')
    parser.add_argument('--unlatched-crossings', choices=('fail', 'allow'), default='fail',
                        help='whether a change of clock domain without a lockup latch fails the check')
    parser.add_argument('--chains', required=True, help='SystemVerilog include written with the chain table')
    parser.add_argument('--report', required=True)
    parser.add_argument('--cells', help='JSON file written with each chain\'s flops in shift order, each with '
                        'its instance path and the inversion between the scan-in pin and its stored bit')
    return parser.parse_args()


def add_stage(stages, stage):
    """Append a flop or latch to a chain's stages, joining runs of flops of one clock domain."""
    last = stages[-1] if stages else None
    if last and stage['kind'] == 'flop' and last['kind'] == 'flop' and last['domain'] == stage['domain']:
        last['count'] += stage['count']
        last['last'] = stage['last']
    else:
        stages.append(dict(stage))


def crossings(stages):
    """Changes of clock domain along a chain, and those without a lockup latch of the launching domain."""
    found = []
    unlatched = []
    launch = None
    latch = None
    for stage in stages:
        if stage['kind'] == 'latch':
            latch = stage
            continue
        if launch is not None and stage['domain'] != launch['domain']:
            text = '%s to %s after %s' % (launch['domain'], stage['domain'], launch['last'])
            if latch is None:
                unlatched.append('no lockup latch from ' + text)
            elif latch['domain'] != launch['domain']:
                unlatched.append('lockup latch %s from %s is clocked by %s' % (latch['first'], text, latch['domain']))
            else:
                found.append('%s, latch %s' % (text, latch['first']))
        launch = stage
        latch = None
    return found, unlatched


class ChainTracer:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.netlists = {}
        self.chains = {}

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = netlist_graph.Netlist(self.modules[name], self.cells, self.modules)
        return self.netlists[name]

    def stage_inversion(self, cell):
        """Whether a scan flop or lockup latch inverts its scan data, from its Liberty function."""
        inputs = {pin: 0 for pin in cell.inputs}
        outputs = []
        for value in (0, 1):
            if cell.storage == 'ff':
                inputs.update({'SE': 1, 'SI': value})
            else:
                inputs.update({'D': value})
            state = netlist_graph.evaluate_function(cell.next_state, inputs)
            states = {cell.state_names[0]: state}
            if len(cell.state_names) > 1:
                states[cell.state_names[1]] = 1 - state
            output = cell.outputs[0]
            outputs.append(netlist_graph.evaluate_function(cell.function[output], states))
        if outputs == [0, 1]:
            return False
        if outputs == [1, 0]:
            return True
        raise ValueError('%s passes no scan data' % cell.name)

    def net_domain(self, netlist, net, what):
        """Input port of the module that a clock net comes from, through buffers, inverters and clock gates."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver is None:
                raise ValueError('the clock of %s has no driver' % what)
            instance, pin = driver
            if instance == 'port':
                return netlist_graph.pin_base(pin)
            cell = netlist.cell(instance)
            if cell is not None and cell.single_input_function():
                net = netlist.connected(instance, cell.inputs[0])
            elif cell is not None and cell.storage == 'clock_gate':
                net = netlist.connected(instance, cell.clock_pin)
            else:
                raise ValueError('the clock of %s comes from %s.%s' % (what, instance, pin))
        raise ValueError('the clock of %s runs in a loop' % what)

    def stage_domain(self, netlist, instance):
        cell = netlist.cell(instance)
        net = netlist.connected(instance, cell.clock_pin)
        if net is None:
            raise ValueError('%s has no clock' % instance)
        return self.net_domain(netlist, net, instance)

    def next_stage(self, netlist, net, chain_name):
        """The one scan stage a net reaches through buffers and inverters, with their inversion."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in netlist.loads.get(current, []):
                if load[0] == 'port':
                    if netlist_graph.pin_base(load[1]) == self.scan_out:
                        found.append(('out', load[1], inverted))
                    continue
                instance, pin = load
                type_name = netlist.instances[instance].type
                if type_name in self.modules:
                    if netlist_graph.pin_base(pin) == self.scan_in:
                        found.append(('module', (instance, pin), inverted))
                    continue
                cell = netlist.cell(instance)
                kind = cell.single_input_function() if cell else None
                if kind:
                    pending.append((netlist.output_net(instance), inverted ^ (kind == 'inverter')))
                elif cell is not None and cell.storage == 'ff' and pin == 'SI':
                    found.append(('flop', instance, inverted))
                elif cell is not None and cell.storage == 'latch' and pin == 'D':
                    found.append(('latch', instance, inverted))
        if not found:
            raise ValueError('%s: the chain ends at net %s, which reaches no scan stage' % (chain_name, net))
        if len(found) > 1:
            raise ValueError('%s: net %s branches to %d scan stages: %s' % (
                chain_name, net, len(found), ', '.join(str(item[1]) for item in found[:6])))
        return found[0]

    def trace(self, module_name, chain):
        """Flops and inversion of one chain of a module, from scan_in[chain] to its scan_out."""
        key = (module_name, chain)
        if key in self.chains:
            return self.chains[key]
        netlist = self.netlist(module_name)
        chain_name = '%s %s[%d]' % (module_name, self.scan_in, chain)
        net = netlist.net('%s[%d]' % (self.scan_in, chain))
        flops = 0
        latches = 0
        inverted = False
        visited = set()
        through = []
        stages = []
        cells = []
        while True:
            kind, where, repeater_inversion = self.next_stage(netlist, net, chain_name)
            inverted ^= repeater_inversion
            if kind == 'out':
                break
            if where in visited:
                raise ValueError('%s: loop at %s' % (chain_name, where))
            visited.add(where)
            if kind == 'module':
                instance, pin = where
                type_name = netlist.instances[instance].type
                index = int(pin.split('[')[1].rstrip(']')) if '[' in pin else 0
                inner = self.trace(type_name, index)
                through.append('%s.%s' % (instance, pin))
                flops += inner['flops']
                latches += inner['latches']
                for inner_cell in inner['cells']:
                    cells.append({'path': [instance] + inner_cell['path'], 'kind': inner_cell['kind'],
                                  'in_inv': inner_cell['in_inv'] ^ inverted,
                                  'clock': netlist.connected(instance, inner_cell['clock'])
                                  and self.net_domain(netlist, netlist.connected(instance, inner_cell['clock']),
                                                      '%s.%s' % (instance, inner_cell['clock']))})
                inverted ^= inner['inverted']
                for stage in inner['stages']:
                    clock = netlist.connected(instance, stage['domain'])
                    if clock is None:
                        raise ValueError('%s: %s.%s is open' % (chain_name, instance, stage['domain']))
                    domain = self.net_domain(netlist, clock, '%s.%s' % (instance, stage['domain']))
                    add_stage(stages, dict(stage, domain=domain, first='%s/%s' % (instance, stage['first']),
                                           last='%s/%s' % (instance, stage['last'])))
                out_pin = pin.replace(self.scan_in, self.scan_out, 1)
                net = netlist.connected(instance, out_pin)
                if net is None:
                    raise ValueError('%s: %s.%s is open' % (chain_name, instance, out_pin))
                continue
            cell = netlist.cell(where)
            cells.append({'path': [where], 'kind': kind, 'in_inv': inverted,
                          'clock': self.stage_domain(netlist, where)})
            inverted ^= self.stage_inversion(cell)
            if kind == 'flop':
                flops += 1
            else:
                latches += 1
            add_stage(stages, {'kind': kind, 'domain': self.stage_domain(netlist, where), 'count': 1,
                               'first': where, 'last': where})
            net = netlist.output_net(where)
        end = where
        expected_end = '%s[%d]' % (self.scan_out, chain)
        if end != expected_end:
            raise ValueError('%s ends at %s, not at %s' % (chain_name, end, expected_end))
        self.chains[key] = {'flops': flops, 'latches': latches, 'inverted': inverted, 'through': through,
                            'stages': stages, 'cells': cells}
        return self.chains[key]

    def scan_flops(self, module_name):
        """Number of scan flops in a module and below it."""
        total = 0
        for instance in self.modules[module_name].instances:
            if instance.type in self.modules:
                total += self.scan_flops(instance.type)
            else:
                cell = self.cells.get(instance.type)
                if cell is not None and cell.storage == 'ff' and 'SI' in cell.direction:
                    total += 1
        return total


def main():
    arguments = parse_arguments()
    sys.setrecursionlimit(100000)
    cells = netlist_graph.read_liberty(arguments.liberty)
    modules = netlist_graph.read_verilog(arguments.netlist)
    if arguments.top not in modules:
        sys.exit('netlist_scan_chains: no module %s' % arguments.top)
    top = modules[arguments.top]
    for port in (arguments.scan_in, arguments.scan_out):
        if port not in top.ports:
            sys.exit('netlist_scan_chains: %s has no port %s' % (arguments.top, port))
    width = len(top.bits(arguments.scan_in))
    if len(top.bits(arguments.scan_out)) != width:
        sys.exit('netlist_scan_chains: %s and %s differ in width' % (arguments.scan_in, arguments.scan_out))

    tracer = ChainTracer(modules, cells, arguments.scan_in, arguments.scan_out)
    chains = []
    problems = []
    for chain in range(width):
        try:
            chains.append(tracer.trace(arguments.top, chain))
        except ValueError as problem:
            problems.append(str(problem))
            chains.append(None)
    pattern, _, group = arguments.through.rpartition(':')
    top_instances = {instance.name: instance for instance in top.instances}
    names = set(top_instances)
    for index, chain in enumerate(chains):
        if chain is None or not pattern:
            continue
        expected = pattern.format(s=index // int(group), k=index % int(group))
        wanted = [expected] if expected.split('.')[0] in names else []
        if chain['through'] != wanted:
            problems.append('chain %d passes %s, not %s' % (index, ' '.join(chain['through']) or 'no block',
                                                            ' '.join(wanted) or 'no block'))
    chained = sum(chain['flops'] for chain in chains if chain)
    total = tracer.scan_flops(arguments.top)
    if not problems and chained != total:
        problems.append('%d scan flops, but %d on the chains' % (total, chained))

    # clock domain crossings
    latched = []
    warnings = []
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        found, unlatched = crossings(chain['stages'])
        latched += ['chain %d: %s' % (index, text) for text in found]
        unlatched = ['chain %d: %s' % (index, text) for text in unlatched]
        if arguments.unlatched_crossings == 'fail':
            problems += unlatched
        else:
            warnings += unlatched

    # Chains through one kind of block, and the chains of the module's own flops, are
    # balanced within one flop.
    groups = {}
    for index, chain in enumerate(chains):
        if chain is not None:
            block = chain['through'][0].split('.')[0] if chain['through'] else None
            kind = 'chains through %s' % top_instances[block].type if block else 'own chains'
            groups.setdefault(kind, []).append(chain['flops'])
    balance = []
    for kind, lengths in groups.items():
        balance.append('%s: %d, %d to %d flops' % (kind, len(lengths), min(lengths), max(lengths)))
        if max(lengths) - min(lengths) > 1:
            problems.append('%s are not balanced, %d to %d flops' % (kind, min(lengths), max(lengths)))

    lines = ['chain  flops  latches  inverts  domains  through']
    for index, chain in enumerate(chains):
        if chain:
            domains = '>'.join(stage['domain'] for stage in chain['stages'] if stage['kind'] == 'flop')
            lines.append('%5d  %5d  %7d  %7s  %s  %s' % (index, chain['flops'], chain['latches'],
                                                     'yes' if chain['inverted'] else 'no', domains,
                                                     ' '.join(chain['through'])))
        else:
            lines.append('%5d  broken' % index)
    lines.append('')
    lengths = [chain['flops'] for chain in chains if chain]
    latches = sum(chain['latches'] for chain in chains if chain)
    summary = ['%d chains, %d of %d scan flops chained, lengths %d to %d' % (
        width, chained, total, min(lengths, default=0), max(lengths, default=0))]
    summary += balance
    summary.append('%d lockup latches, %d clock domain crossings latched' % (latches, len(latched)))
    summary += ['crossing ' + text for text in latched]
    summary += ['WARNING ' + text for text in warnings]
    summary += ['ERROR ' + problem for problem in problems]
    with open(arguments.report, 'w') as report:
        report.write('\n'.join(lines + summary) + '\n')
    print('\n'.join(summary))
    if problems:
        return 1

    # Each lockup latch is transparent while the clock is low, so it adds no shift cycle.
    with open(arguments.chains, 'w') as include:
        include.write('// Scan chains of %s, written by netlist_scan_chains.py\n' % arguments.top)
        include.write('localparam int CHAINS = %d;\n' % width)
        include.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ', '.join(str(chain['flops']) for chain in chains))
        include.write("localparam bit INVERTS [CHAINS] = '{%s};\n" % ', '.join(
            "1'b1" if chain['inverted'] else "1'b0" for chain in chains))

    # The inversion table: each chain's flops in shift order from its scan-in pin, each with the
    # inversion between the scan-in pin and its stored bit (in_inv) and between its stored bit
    # and the scan-out pin (out_inv). Lockup latches are listed but hold no bit of the load.
    if arguments.cells:
        table = {'top': arguments.top, 'written_by': 'scripts/netlist_scan_chains.py', 'chains': []}
        for index, chain in enumerate(chains):
            flops = []
            for cell in chain['cells']:
                entry = {'path': cell['path'], 'in_inv': int(cell['in_inv']),
                         'out_inv': int(cell['in_inv'] ^ chain['inverted']), 'clock': cell['clock']}
                if cell['kind'] != 'flop':
                    entry['latch'] = 1
                flops.append(entry)
            table['chains'].append({'index': index, 'scan_in': '%s[%d]' % (arguments.scan_in, index),
                                    'scan_out': '%s[%d]' % (arguments.scan_out, index), 'length': chain['flops'],
                                    'inverted': int(chain['inverted']), 'cells': flops})
        with open(arguments.cells, 'w') as output:
            json.dump(table, output, indent=0)
    return 0


if __name__ == '__main__':
    sys.exit(main())
