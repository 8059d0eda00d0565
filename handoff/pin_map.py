#!/usr/bin/env python3
"""Test pin map of qm_top for the test team: pins, scan chains, BIST and test modes."""

import argparse
import csv
import io
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'scripts'))
import netlist_graph  # noqa: E402
import netlist_scan_chains  # noqa: E402

TOP = 'qm_top'
SLICE = 'qm_slice'
SLICES = 8
SLICE_CHAINS = 8

TEST_PORTS = ('scan_in', 'scan_out', 'scan_en', 'scan_mode', 'bist_mode', 'bist_done', 'bist_fail',
              'clk_core', 'clk_reg', 'rst_core_n', 'rst_reg_n',
              'reg_req', 'reg_write', 'reg_addr', 'reg_wdata', 'reg_ack', 'reg_rdata')

# Specification, Levels and floorplan: clk_core and rst_core_n at the south end of the spine, the
# register port and the test pins at its north end.
SOUTH_PORTS = ('clk_core', 'rst_core_n')

# Interface, Register port, Slice registers: slice registers at bits 15:12 = slice + 1. The
# slice decodes them in a case statement, so they have no localparam to read.
SLICE_STATUS = 0x000
SLICE_BIST_RESULT = 0x400
MEMORIES = (('u_pool0', 'descriptor pool, bank 0', 'fakeram_256x64'),
            ('u_pool1', 'descriptor pool, bank 1', 'fakeram_256x64'),
            ('u_link0', 'link nodes, bank 0', 'fakeram7_256x32'),
            ('u_link1', 'link nodes, bank 1', 'fakeram7_256x32'),
            ('u_link2', 'link nodes, bank 2', 'fakeram7_256x32'),
            ('u_link3', 'link nodes, bank 3', 'fakeram7_256x32'),
            ('u_qstate0', 'queue state, bank 0', 'fakeregfile_128x64'),
            ('u_qstate1', 'queue state, bank 1', 'fakeregfile_128x64'),
            ('u_remain', 'remaining copies', 'fakeregfile_64x64'),
            ('u_counts', 'accepted and dropped counts', 'fakeram_256x64'))

# Commands of the mode constraints that set no clock and no constant. A clock or a case
# value hidden in one of their bodies would be missed, so such a body fails.
SDC_IGNORED = {'set_clock_uncertainty', 'set_input_delay', 'set_output_delay', 'set_false_path',
               'set_max_delay', 'set_min_delay', 'set_multicycle_path', 'set_driving_cell', 'set_load',
               'set_timing_derate', 'set_clock_groups', 'set_propagated_clock', 'set_clock_latency',
               'set_clock_transition', 'set_input_transition', 'foreach', 'if'}


class MapError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--chains-report', required=True)
    parser.add_argument('--bist-log', required=True)
    parser.add_argument('--shift-sdc', required=True)
    parser.add_argument('--capture-sdc', required=True)
    parser.add_argument('--bist-sdc', required=True)
    parser.add_argument('--spine-registers', required=True)
    parser.add_argument('--rst')
    parser.add_argument('--csv')
    parser.add_argument('--make-damaged', metavar='DIRECTORY',
                        help='write the damaged inputs of the pin-map-damaged cases and stop')
    return parser.parse_args()


def read_text(path, what):
    if not os.path.isfile(path):
        raise MapError('%s %s is missing' % (what, path))
    with open(path) as text:
        return text.read()


# ---------------------------------------------------------------- DEF pins

ORIENTATIONS = {'N': (1, 0, 0, 1), 'S': (-1, 0, 0, -1), 'W': (0, -1, 1, 0), 'E': (0, 1, -1, 0),
                'FN': (-1, 0, 0, 1), 'FS': (1, 0, 0, -1), 'FW': (0, 1, 1, 0), 'FE': (0, -1, -1, 0)}


def read_def_pins(path):
    """Units, die area and pins of a DEF, read up to the end of its PINS section."""
    if not os.path.isfile(path):
        raise MapError('DEF %s is missing' % path)
    units = die = declared = None
    section = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if inside:
                if words[:2] == ['END', 'PINS']:
                    break
                section.append(line)
            elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                units = int(words[3])
            elif words[:1] == ['DIEAREA']:
                numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                if len(numbers) != 4:
                    raise MapError('%s: cannot read the DIEAREA line: %s' % (path, line.strip()))
                die = tuple(numbers)
            elif words[:1] == ['PINS']:
                declared = int(words[1])
                inside = True
        else:
            raise MapError('%s has no complete PINS section' % path)
    if units is None or die is None:
        raise MapError('%s has no %s line' % (path, 'UNITS DISTANCE MICRONS' if units is None else 'DIEAREA'))

    pins = {}
    for statement in ' '.join(section).split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] != '-':
            raise MapError('%s: cannot read the PINS statement %s' % (path, ' '.join(words[:8])))
        pin = {'name': words[1], 'direction': None, 'shapes': [], 'location': None}
        position = 2
        while position < len(words):
            if words[position] != '+':
                raise MapError('%s: pin %s: cannot read %s' % (
                    path, pin['name'], ' '.join(words[position:position + 6])))
            keyword = words[position + 1]
            if keyword in ('NET', 'DIRECTION', 'USE'):
                pin[keyword.lower()] = words[position + 2]
                position += 3
            elif keyword in ('SPECIAL', 'PORT'):
                position += 2
            elif keyword == 'LAYER':
                box = words[position + 3:position + 11]
                if [box[index] for index in (0, 3, 4, 7)] != ['(', ')', '(', ')']:
                    raise MapError('%s: pin %s: cannot read the layer shape %s' % (path, pin['name'], ' '.join(box)))
                pin['shapes'].append((words[position + 2], [int(word) for word in box if word not in '()']))
                position += 11
            elif keyword in ('FIXED', 'PLACED', 'COVER'):
                if words[position + 2] != '(' or words[position + 5] != ')':
                    raise MapError('%s: pin %s: cannot read its placement' % (path, pin['name']))
                pin['location'] = (int(words[position + 3]), int(words[position + 4]), words[position + 6])
                position += 7
            else:
                raise MapError('%s: pin %s: cannot read + %s' % (path, pin['name'], keyword))
        pins[pin['name']] = pin
    if len(pins) != declared:
        raise MapError('%s: PINS declares %d pins, the section holds %d' % (path, declared, len(pins)))
    return units, die, pins


def pin_rectangle(pin):
    """The pin's one shape in die coordinates (dbu), and its layer."""
    if pin['location'] is None:
        raise MapError('%s has no placement in the DEF' % pin['name'])
    if len(pin['shapes']) != 1:
        raise MapError('%s has %d shapes in the DEF, the map expects one' % (pin['name'], len(pin['shapes'])))
    layer, (x1, y1, x2, y2) = pin['shapes'][0]
    x, y, orientation = pin['location']
    if orientation not in ORIENTATIONS:
        raise MapError('%s has the unknown orientation %s' % (pin['name'], orientation))
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x1, y1), (x2, y2))]
    xs = sorted(corner[0] for corner in corners)
    ys = sorted(corner[1] for corner in corners)
    return layer, (xs[0], ys[0], xs[1], ys[1])


def pin_edge(rectangle, die):
    x1, y1, x2, y2 = rectangle
    edges = [edge for edge, touches in (('W', x1 == die[0]), ('S', y1 == die[1]),
                                        ('E', x2 == die[2]), ('N', y2 == die[3])) if touches]
    outside = x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]
    return edges, outside


# ---------------------------------------------------------------- test pins

def test_pins(def_path, modules):
    units, die, def_pins = read_def_pins(def_path)
    top = modules[TOP]
    rows = []
    problems = []
    for port in TEST_PORTS:
        if port not in top.ports:
            problems.append('%s is missing from the netlist of %s' % (port, TOP))
            continue
        expected = 'S' if port in SOUTH_PORTS else 'N'
        bits = sorted(top.bits(port), key=lambda bit: int(bit.split('[')[1][:-1]) if '[' in bit else 0)
        for bit in bits:
            pin = def_pins.get(bit)
            if pin is None:
                problems.append('%s is missing from the DEF\'s PINS section' % bit)
                continue
            if (pin['direction'] or '').lower() != top.ports[port]:
                problems.append('%s: DEF direction %s, but the netlist port is an %s' % (
                    bit, pin['direction'], top.ports[port]))
            layer, rectangle = pin_rectangle(pin)
            edges, outside = pin_edge(rectangle, die)
            where = '(%.3f %.3f) to (%.3f %.3f) um' % tuple(value / units for value in rectangle)
            if outside:
                problems.append('%s: shape %s leaves the die' % (bit, where))
            elif len(edges) != 1:
                problems.append('%s: shape %s is not on the die boundary' % (bit, where) if not edges else
                                '%s: shape %s sits in a corner (%s)' % (bit, where, ''.join(edges)))
            elif edges[0] != expected:
                problems.append('%s is on the %s edge, the floorplan puts it on the %s edge' % (
                    bit, edges[0], expected))
            rows.append({'pin': bit, 'port': port, 'direction': top.ports[port], 'edge': ''.join(edges),
                         'layer': layer, 'x': (rectangle[0] + rectangle[2]) / 2 / units,
                         'y': (rectangle[1] + rectangle[3]) / 2 / units})
    return {'units': units, 'die': die, 'rows': rows}, problems


# ---------------------------------------------------------------- scan chains

REPORT_ROW = re.compile(r'^\s*(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)\s+(\S+)\s*(\S*)\s*$')
REPORT_SUMMARY = re.compile(r'^(\d+) chains, (\d+) of (\d+) scan flops chained, lengths (\d+) to (\d+)$')
REPORT_GROUP = re.compile(r'^(chains through \S+|own chains): \d+, \d+ to \d+ flops$')
REPORT_LATCHES = re.compile(r'^(\d+) lockup latches, (\d+) clock domain crossings latched$')
REPORT_CROSSING = re.compile(r'^crossing chain (\d+): (\S+) to (\S+) after \S+, latch (\S+)$')


def read_chains_report(path):
    report = {'chains': {}, 'crossings': []}
    for number, line in enumerate(read_text(path, 'scan chain report').splitlines(), 1):
        row = REPORT_ROW.match(line)
        summary = REPORT_SUMMARY.match(line)
        latches = REPORT_LATCHES.match(line)
        crossing = REPORT_CROSSING.match(line)
        if line.startswith('chain  flops') or not line.strip() or REPORT_GROUP.match(line):
            continue
        if row:
            index, flops, latch_count, inverts, domains, through = row.groups()
            report['chains'][int(index)] = {'flops': int(flops), 'latches': int(latch_count),
                                            'inverted': inverts == 'yes', 'domains': domains,
                                            'through': through}
        elif summary:
            report['count'], report['chained'], report['total'] = (int(value) for value in summary.groups()[:3])
        elif latches:
            report['latches'] = int(latches.group(1))
        elif crossing:
            report['crossings'].append((int(crossing.group(1)), crossing.group(4)))
        elif line.startswith(('ERROR', 'WARNING')):
            raise MapError('%s:%d: the signed-off flush run reports %s' % (path, number, line))
        else:
            raise MapError('%s:%d: cannot read the line: %s' % (path, number, line))
    for key in ('count', 'latches'):
        if key not in report:
            raise MapError('%s has no %s line' % (path, 'summary' if key == 'count' else 'lockup latch'))
    return report


def chain_cells(tracer, chain):
    """Scan flops and lockup latches of one of the top's own chains, in shift order."""
    netlist = tracer.netlist(TOP)
    net = netlist.net('scan_in[%d]' % chain)
    stages = []
    while True:
        kind, where, _ = tracer.next_stage(netlist, net, 'chain %d' % chain)
        if kind == 'out':
            return stages
        if kind == 'module':
            raise MapError('chain %d enters %s, though it traced as a top chain' % (chain, where[0]))
        stages.append((kind, where))
        net = netlist.output_net(where)


def scan_flop_count(modules, cells, module_name):
    return sum(1 for instance in modules[module_name].instances
               if instance.type in cells and cells[instance.type].storage == 'ff'
               and 'SI' in cells[instance.type].direction)


def scan_chains(modules, cells, report_path):
    report = read_chains_report(report_path)
    tracer = netlist_scan_chains.ChainTracer(modules, cells, 'scan_in', 'scan_out')
    top = modules[TOP]
    width = len(top.bits('scan_in'))
    problems = []
    if width != report['count'] or sorted(report['chains']) != list(range(report['count'])):
        problems.append('the netlist has %d chains, the scan flush report %d' % (width, report['count']))

    chains = []
    for index in range(width):
        try:
            traced = tracer.trace(TOP, index)
        except ValueError as problem:
            problems.append(str(problem))
            continue
        chain = {'index': index, 'flops': traced['flops'], 'inverted': traced['inverted'],
                 'domains': '>'.join(stage['domain'] for stage in traced['stages'] if stage['kind'] == 'flop'),
                 'through': ' '.join(traced['through']),
                 'latches': [stage['first'] for stage in traced['stages'] if stage['kind'] == 'latch']}
        slice_index, slice_chain = divmod(index, SLICE_CHAINS)
        if slice_index < SLICES:
            expected = 'u_slice%d.scan_in[%d]' % (slice_index, slice_chain)
            chain['logic'] = 'u_slice%d chain %d' % (slice_index, slice_chain)
        else:
            expected = ''
            modules_on_chain = {}
            for kind, name in chain_cells(tracer, index):
                if kind == 'flop':
                    owner = name.split('.')[0] if '.' in name else 'top level'
                    modules_on_chain[owner] = modules_on_chain.get(owner, 0) + 1
            chain['logic'] = 'top chain %d: %s' % (index - SLICES * SLICE_CHAINS, ', '.join(
                '%s %d' % item for item in sorted(modules_on_chain.items())))
        if chain['through'] != expected:
            problems.append('chain %d passes %s, not %s' % (index, chain['through'] or 'no slice',
                                                            expected or 'no slice'))
        chains.append(chain)

        signed = report['chains'].get(index)
        if signed is None:
            continue
        for key, what in (('flops', 'flops'), ('domains', 'shift clocks'), ('through', 'slice pin'),
                          ('inverted', 'inverts')):
            if chain[key] != signed[key]:
                traced, reported = (('yes' if value else 'no') if key == 'inverted' else value
                                    for value in (chain[key], signed[key]))
                problems.append('chain %d: %s %s traced, %s in the scan flush report' % (
                    index, what, traced, reported))
        if len(chain['latches']) != signed['latches']:
            problems.append('chain %d: %d lockup latches traced, %d in the scan flush report' % (
                index, len(chain['latches']), signed['latches']))
        reported = [name for crossing, name in report['crossings'] if crossing == index]
        if reported and reported != chain['latches']:
            problems.append('chain %d: lockup latches %s traced, %s in the scan flush report' % (
                index, ' '.join(chain['latches']), ' '.join(reported)))

    # length against the cells
    slice_instances = [instance.name for instance in top.instances if instance.type == SLICE]
    own = scan_flop_count(modules, cells, TOP)
    per_slice = scan_flop_count(modules, cells, SLICE)
    counted = own + len(slice_instances) * per_slice
    chained = sum(chain['flops'] for chain in chains)
    if len(slice_instances) != SLICES:
        problems.append('%s holds %d instances of %s, not %d' % (TOP, len(slice_instances), SLICE, SLICES))
    if chained != counted:
        problems.append('%d flops on the traced chains, but %d scan flops by cell type in the netlists '
                        '(%d in %s, %d x %d in %s)' % (chained, counted, own, TOP, len(slice_instances),
                                                      per_slice, SLICE))
    if report['total'] != counted:
        problems.append('%d scan flops by cell type, %d in the scan flush report' % (counted, report['total']))
    latches = sum(len(chain['latches']) for chain in chains)
    if latches != report['latches']:
        problems.append('%d lockup latches traced, %d in the scan flush report' % (latches, report['latches']))
    return {'chains': chains, 'own': own, 'per_slice': per_slice, 'counted': counted}, problems


# ---------------------------------------------------------------- constraints

def tcl_commands(text):
    """Whole commands of a Tcl file, with their line numbers, joined across braces and brackets."""
    commands = []
    pending = ''
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.strip().startswith('#')):
            continue
        if not pending:
            start = number
        pending += line + '\n'
        if pending.count('{') == pending.count('}') and pending.count('[') == pending.count(']') \
                and not line.endswith('\\'):
            commands.append((start, pending.strip()))
            pending = ''
    if pending:
        raise MapError('unbalanced command from line %d' % start)
    return commands


def substitute(word, variables, where):
    def value(match):
        name = match.group(1) or match.group(2)
        if name not in variables or variables[name] is None:
            raise MapError('%s: variable %s has no value the map can read' % (where, name))
        return str(variables[name])
    return re.sub(r'\$\{(\w+)\}|\$(\w+)', value, word)


def evaluate_expression(text, variables, where):
    text = substitute(text, variables, where)
    if not re.fullmatch(r'[-+*/(). 0-9eE]+', text):
        raise MapError('%s: cannot evaluate expr {%s}' % (where, text))
    return eval(text, {'__builtins__': {}})


def read_constraints(path, root, mode=None, variables=None):
    """Clocks (name to period in ps) and constant ports of a mode, following sources in the project."""
    mode = mode if mode is not None else {'clocks': {}, 'constants': {}, 'files': []}
    variables = variables if variables is not None else {}
    text = read_text(path, 'constraint file')
    mode['files'].append(os.path.relpath(path, root))
    for number, command in tcl_commands(text):
        where = '%s:%d' % (os.path.relpath(path, root), number)
        words = command.split()
        name = words[0]
        if name == 'set' and len(words) >= 3:
            value = ' '.join(words[2:])
            expression = re.fullmatch(r'\[expr \{(.*)\}\]', value)
            if expression:
                variables[words[1]] = evaluate_expression(expression.group(1), variables, where)
            elif value.startswith('['):
                # a query of the timer: the map cannot evaluate it, and fails only if a clock uses it
                variables[words[1]] = None
            elif re.fullmatch(r'-?[\d.]+', value):
                variables[words[1]] = float(value)
            else:
                variables[words[1]] = value
        elif name == 'source' and len(words) == 2:
            target = substitute(words[1], variables, where)
            inside = os.path.join(root, target) if not os.path.isabs(target) else target
            # The sign-off kit's procedures, outside the project, set no clock and no constant.
            if os.path.commonpath([os.path.abspath(inside), root]) == root:
                read_constraints(inside, root, mode, variables)
            elif not os.path.isfile(target):
                raise MapError('%s: sourced file %s is missing' % (where, target))
        elif name == 'create_clock':
            match = re.fullmatch(r'create_clock -name (\w+) -period (\S+) \[get_ports (\w+)\]', command)
            if not match:
                raise MapError('%s: cannot read %s' % (where, command))
            period = float(substitute(match.group(2), variables, where))
            mode['clocks'][match.group(1)] = {'period': period, 'port': match.group(3)}
        elif name == 'set_case_analysis':
            match = re.fullmatch(r'set_case_analysis ([01]) \[get_ports (\w+)\]', command)
            if not match:
                raise MapError('%s: cannot read %s' % (where, command))
            mode['constants'][match.group(2)] = int(match.group(1))
        elif name in SDC_IGNORED:
            if 'create_clock' in command or 'set_case_analysis' in command:
                raise MapError('%s: clock or case value inside %s, which the map does not read' % (where, name))
        else:
            raise MapError('%s: cannot read %s' % (where, command.splitlines()[0]))
    return mode


# ---------------------------------------------------------------- registers and BIST run

def spine_addresses(path):
    addresses = {}
    for match in re.finditer(r"localparam\s+logic\s*\[\d+:0\]\s*(ADDR_\w+)\s*=\s*\d+'h([0-9a-fA-F_]+)\s*;",
                             read_text(path, 'spine register file')):
        addresses[match.group(1)] = int(match.group(2).replace('_', ''), 16)
    for name in ('ADDR_BIST_CTRL', 'ADDR_BIST_STATUS'):
        if name not in addresses:
            raise MapError('%s has no localparam %s' % (path, name))
    return addresses


def bist_run(path):
    text = read_text(path, 'BIST netlist run log')
    match = re.search(r'^bist_top_tb: PASS, run of (\d+) cycles, (.*)$', text, re.M)
    if not match:
        raise MapError('%s has no PASS line of bist_top_tb' % path)
    return int(match.group(1)), match.group(2)


# ---------------------------------------------------------------- writing

def list_table(title, header, rows):
    lines = ['.. list-table:: %s' % title, '   :header-rows: 1', '']
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append('   %s %s' % ('* -' if column == 0 else '  -', cell if str(cell) else '\\ '))
    return lines + ['']


def heading(text, mark):
    return [text, mark * len(text), '']


def literal(name):
    return '``%s``' % name


def megahertz(period):
    return '%.2f MHz' % (1e6 / period)


def write_rst(path, sources, pins, scan, modes, addresses, cycles, run_note):
    lines = ['.. Generated by handoff/pin_map.py from %s.' % ', '.join(sources), '']
    lines += heading('qm_top test pin map', '=')
    die = pins['die']
    lines += ['Die %.3f um by %.3f um. Coordinates are pin centres in um from the die origin; the edge is '
              'the die edge that the pin shape touches.' % ((die[2] - die[0]) / pins['units'],
                                                            (die[3] - die[1]) / pins['units']), '']

    lines += heading('Pins', '-')
    lines += list_table('Test and register pins', ['pin', 'direction', 'edge', 'layer', 'x (um)', 'y (um)'],
                        [[literal(row['pin']), row['direction'], row['edge'], row['layer'],
                          '%.3f' % row['x'], '%.3f' % row['y']] for row in pins['rows']])

    lines += heading('Scan chains', '-')
    lines += ['%d chains, %d scan flops: %d in %s and %d in each of the %d slices. Lengths are in flops; '
              'a lockup latch adds no shift cycle.' % (len(scan['chains']), scan['counted'], scan['own'], TOP,
                                                       scan['per_slice'], SLICES), '']
    lines += list_table('Chains', ['chain', 'scan in', 'scan out', 'runs through', 'flops', 'shift clocks',
                                   'lockup latches', 'scan out inverted'],
                        [[chain['index'], literal('scan_in[%d]' % chain['index']),
                          literal('scan_out[%d]' % chain['index']), chain['logic'], chain['flops'],
                          chain['domains'].replace('>', ' > '), ', '.join(chain['latches']) or 'none',
                          'yes' if chain['inverted'] else 'no']
                         for chain in scan['chains']])

    lines += heading('Test modes', '-')
    for mode_name, title in (('shift', 'Scan shift'), ('capture', 'Scan capture'), ('bist', 'Memory BIST')):
        mode = modes[mode_name]
        lines += heading(title, '~')
        lines += ['From %s.' % ', '.join(mode['files']), '']
        if mode_name == 'capture':
            lines += ['Each capture pulses exactly one of the clocks below, ``clk_core`` or ``clk_reg``, never '
                      'both: the tester must drive the two clock pins independently in capture, although they '
                      'come from one source in shift. The patterns hold one capture procedure for each clock.', '']
        lines += list_table('%s constant pins' % title, ['pin', 'value'],
                            [[literal(port), value] for port, value in sorted(mode['constants'].items())])
        lines += list_table('%s clocks' % title, ['clock', 'pin', 'period (ps)', 'frequency'],
                            [[name, literal(clock['port']), '%.1f' % clock['period'], megahertz(clock['period'])]
                             for name, clock in sorted(mode['clocks'].items())])

    lines += heading('BIST registers', '~')
    lines += ['Register addresses count 32-bit words on ``reg_addr[15:0]``; bits 15:12 select the spine (0) '
              'or slice i (i + 1). With ``bist_mode`` high, writing bit 0 of BIST_CTRL as 1 starts BIST in '
              'every slice. The netlist run took %d ``clk_core`` cycles from the write\'s acknowledge to '
              '``bist_done`` at the pin (%s).' % (cycles, run_note), '']
    register_rows = [['0x%04x' % addresses['ADDR_BIST_CTRL'], 'BIST_CTRL', 'spine', 'bit 0: start'],
                     ['0x%04x' % addresses['ADDR_BIST_STATUS'], 'BIST_STATUS', 'spine',
                      'bits 7:0 slice i done, bits 15:8 slice i failed']]
    for index in range(SLICES):
        base = (index + 1) << 12
        register_rows.append(['0x%04x' % (base | SLICE_STATUS), 'STATUS', 'u_slice%d' % index,
                              'bit 1 BIST done, bit 2 BIST failed'])
        register_rows.append(['0x%04x to 0x%04x' % (base | SLICE_BIST_RESULT,
                                                     base | (SLICE_BIST_RESULT + len(MEMORIES) - 1)),
                              'BIST_RESULT', 'u_slice%d' % index, 'memory m at + m: bit 31 failed, '
                              'bits 7:0 first failing address'])
    lines += list_table('BIST start and result registers', ['address', 'register', 'where', 'bits'],
                        register_rows)
    lines += list_table('Memories of BIST_RESULT', ['m', 'instance', 'memory', 'macro'],
                        [[index, name, what, macro] for index, (name, what, macro) in enumerate(MEMORIES)])
    with open(path, 'w') as output:
        output.write('\n'.join(lines).rstrip() + '\n')


def mode_use(mode, port):
    if port in mode['constants']:
        return str(mode['constants'][port])
    for name, clock in sorted(mode['clocks'].items()):
        if clock['port'] == port:
            return '%s %s' % (name, megahertz(clock['period']))
    return ''


def write_csv(path, pins, scan, modes):
    chain_of = {}
    for chain in scan['chains']:
        chain_of['scan_in[%d]' % chain['index']] = chain
        chain_of['scan_out[%d]' % chain['index']] = chain
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator='\n')
    writer.writerow(['pin', 'direction', 'edge', 'layer', 'x_um', 'y_um', 'shift', 'capture', 'bist', 'chain', 'chain_flops',
                     'runs_through'])
    for row in pins['rows']:
        chain = chain_of.get(row['pin'])
        writer.writerow([row['pin'], row['direction'], row['edge'], row['layer'], '%.3f' % row['x'],
                         '%.3f' % row['y'], mode_use(modes['shift'], row['port']),
                         mode_use(modes['capture'], row['port']), mode_use(modes['bist'], row['port']),
                         chain['index'] if chain else '', chain['flops'] if chain else '',
                         chain['logic'] if chain else ''])
    with open(path, 'w') as output:
        output.write(buffer.getvalue())


# ---------------------------------------------------------------- damaged inputs

def def_pin_edit(text, pin, edit):
    """Apply edit to one pin's statement in a DEF's PINS section."""
    match = re.search(r'^    - %s \+ NET .*?;\n' % re.escape(pin), text, re.M | re.S)
    if not match:
        raise MapError('no pin %s to damage' % pin)
    return text[:match.start()] + edit(match.group(0)) + text[match.end():]


def netlist_name(bit, module):
    if re.fullmatch(r'[A-Za-z_]\w*', bit):
        return bit
    if re.fullmatch(r'\w+\[\d+\]', bit) and bit.split('[')[0] in module.ranges:
        return bit
    return '\\%s ' % bit


def make_damaged(arguments, modules, cells, directory):
    os.makedirs(directory, exist_ok=True)
    text = read_text(arguments.def_path, 'DEF')

    def write(name, content):
        with open(os.path.join(directory, name), 'w') as output:
            output.write(content)

    # pin removed
    removed = def_pin_edit(text, 'scan_out[66]', lambda statement: '')
    count = int(re.search(r'^PINS (\d+) ;', removed, re.M).group(1))
    write('pin_removed.def', re.sub(r'^PINS \d+ ;', 'PINS %d ;' % (count - 1), removed, count=1, flags=re.M))

    # pin 5 um inward from the north edge
    def inward(statement):
        return re.sub(r'(FIXED|PLACED) \( (-?\d+) (-?\d+) \)',
                      lambda match: '%s ( %s %d )' % (match.group(1), match.group(2), int(match.group(3)) - 5000),
                      statement)
    write('pin_inward.def', def_pin_edit(text, 'scan_in[3]', inward))

    # clk_reg on the south edge
    def south(statement):
        low = int(re.search(r'LAYER \S+ \( -?\d+ (-?\d+) \)', statement).group(1))
        return re.sub(r'(FIXED|PLACED) \( (-?\d+) (-?\d+) \)',
                      lambda match: '%s ( %s %d )' % (match.group(1), match.group(2), -low), statement)
    write('pin_south.def', def_pin_edit(text, 'clk_reg', south))

    # direction flipped
    write('pin_direction.def', def_pin_edit(text, 'scan_en',
                                            lambda statement: statement.replace('DIRECTION INPUT', 'DIRECTION OUTPUT')))

    # The second flop of chain 66 is bypassed: the third flop's SI takes the second's SI net,
    # and the second's SI is tied low, so that no net branches to two scan stages.
    tracer = netlist_scan_chains.ChainTracer(modules, cells, 'scan_in', 'scan_out')
    flops = [name for kind, name in chain_cells(tracer, 66) if kind == 'flop']
    top = modules[TOP]
    instances = {instance.name: instance for instance in top.instances}
    bypassed_si = netlist_name(instances[flops[1]].pins['SI'][0], top).rstrip()
    top_path = next((path for path in arguments.netlist
                     if re.search(r'^module %s\b' % TOP, read_text(path, 'netlist'), re.M)), None)
    if top_path is None:
        raise MapError('no netlist file holds module %s' % TOP)
    netlist_text = read_text(top_path, 'netlist')
    for flop, net in ((flops[2], bypassed_si), (flops[1], "1'b0")):
        start = netlist_text.index(netlist_name(flop, top).rstrip() + ' ')
        end = netlist_text.index(';', start)
        statement = re.sub(r'\.SI\([^)]*\)', '.SI(%s)' % net, netlist_text[start:end], count=1)
        netlist_text = netlist_text[:start] + statement + netlist_text[end:]
    write('chain_short_%s' % os.path.basename(top_path), netlist_text)

    # unknown command in the shift constraints
    constraints = read_text(arguments.shift_sdc, 'constraint file')
    write('shift_unparsed.sdc', constraints + 'create_generated_clock -name clk_half -divide_by 2 '
                                              '-source [get_ports clk_core] [get_pins u_core_reset/CLK]\n')

    # BIST log without its PASS line
    log = read_text(arguments.bist_log, 'BIST netlist run log')
    write('bist_failed.log', log.replace('bist_top_tb: PASS', 'bist_top_tb: FAIL'))
    print('pin_map: damaged inputs in %s; chain 66 bypasses %s' % (directory, flops[1]))


# ---------------------------------------------------------------- main

def main():
    arguments = parse_arguments()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    sys.setrecursionlimit(100000)
    try:
        for path in arguments.netlist + arguments.liberty:
            if not os.path.isfile(path):
                raise MapError('input %s is missing' % path)
        cells = netlist_graph.read_liberty(arguments.liberty)
        modules = netlist_graph.read_verilog(arguments.netlist)
        for name in (TOP, SLICE):
            if name not in modules:
                raise MapError('no module %s in %s' % (name, ' '.join(arguments.netlist)))
        if arguments.make_damaged:
            make_damaged(arguments, modules, cells, arguments.make_damaged)
            return 0
        if not arguments.rst or not arguments.csv:
            raise MapError('--rst and --csv are needed to write the map')

        modes = {'shift': read_constraints(os.path.abspath(arguments.shift_sdc), root),
                 'capture': read_constraints(os.path.abspath(arguments.capture_sdc), root),
                 'bist': read_constraints(os.path.abspath(arguments.bist_sdc), root)}
        addresses = spine_addresses(arguments.spine_registers)
        cycles, run_note = bist_run(arguments.bist_log)
        pins, problems = test_pins(arguments.def_path, modules)
        scan, chain_problems = scan_chains(modules, cells, arguments.chains_report)
        problems += chain_problems
        for mode_name, mode in modes.items():
            if sorted(mode['clocks']) != ['clk_core', 'clk_reg']:
                problems.append('%s mode has clocks %s, not clk_core and clk_reg' % (
                    mode_name, ' '.join(sorted(mode['clocks'])) or 'none'))
            for port in mode['constants']:
                if port not in TEST_PORTS:
                    problems.append('%s mode holds %s, which is no test pin' % (mode_name, port))
    except MapError as problem:
        print('pin_map: %s' % problem)
        return 1
    if problems:
        print('\n'.join('pin_map: %s' % problem for problem in problems))
        return 1

    sources = [arguments.def_path] + arguments.netlist + [arguments.chains_report, arguments.bist_log,
                                                          arguments.shift_sdc, arguments.capture_sdc, arguments.bist_sdc,
                                                          arguments.spine_registers, 'doc/interface.rst']
    for path in (arguments.rst, arguments.csv):
        os.makedirs(os.path.dirname(path) or '.', exist_ok=True)
    write_rst(arguments.rst, sources, pins, scan, modes, addresses, cycles, run_note)
    write_csv(arguments.csv, pins, scan, modes)
    print('pin_map: %d pin bits, %d chains of %d scan flops, BIST run %d cycles; wrote %s and %s' % (
        len(pins['rows']), len(scan['chains']), scan['counted'], cycles, arguments.rst, arguments.csv))
    return 0


if __name__ == '__main__':
    sys.exit(main())
