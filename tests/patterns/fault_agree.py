#!/usr/bin/env python3
"""Faults drawn from the generator's fault list, planted in copies of the netlists, and the judgement of their runs."""

import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import netlist_graph  # noqa: E402

UNDETECTED = ('UD-tied', 'UD-unused', 'UD-blocked', 'UD-redundant', 'AU', 'ND')
SLICE_MODULE = 'qm_slice'
FAULT_MODULE = 'qm_slice_fault'


class PlantError(Exception):
    pass


# ---------------------------------------------------------------- fault list

Fault = collections.namedtuple('Fault', 'path pin stuck kind pattern observe representative')


def read_faults(path):
    faults = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#') or line.startswith('path\t'):
                continue
            fields = line.split('\t')
            if len(fields) < 7 or fields[2] not in ('sa0', 'sa1'):
                raise PlantError('%s line %d is not read: %r' % (path, number, line[:120]))
            pattern = int(fields[4]) if re.fullmatch(r'-?\d+', fields[4]) else -1
            faults.append(Fault(fields[0], fields[1], int(fields[2][2]), fields[3], pattern, fields[5],
                                ' '.join(fields[6:])))
    if not faults:
        raise PlantError('%s holds no fault' % path)
    return faults


def region(fault):
    first = fault.path.split('/')[0]
    return first if re.fullmatch(r'u_slice\d+', first) else 'spine'


def draw(faults, seed, detected, undetected, possible):
    """Detected faults spread over the slices and the spine, a share of them from the chain test."""
    generator = random.Random(seed)
    chosen = []

    def take(pool, count, key):
        groups = collections.defaultdict(list)
        for fault in pool:
            groups[key(fault)].append(fault)
        for members in groups.values():
            generator.shuffle(members)
        names = sorted(groups)
        taken = []
        while len(taken) < count and any(groups.values()):
            for name in names:
                if groups[name] and len(taken) < count:
                    taken.append(groups[name].pop())
        return taken

    dt = [fault for fault in faults if fault.kind == 'DT']
    chain_test = take([fault for fault in dt if fault.pattern == 0], max(2, detected // 6), region)
    chosen += chain_test
    chosen += take([fault for fault in dt if fault.pattern > 0], detected - len(chain_test), region)
    chosen += take([fault for fault in faults if fault.kind in UNDETECTED], undetected, lambda fault: fault.kind)
    # A possibly detected fault is checked at the pattern and strobe it names, so one that names
    # none is not drawn.
    chosen += take([fault for fault in faults if fault.kind == 'PT' and fault.pattern >= 0], possible, region)
    return chosen


# ---------------------------------------------------------------- netlist text

NAME = r'(?:\\\S+\s|[A-Za-z_][\w$]*)'


def reference(name):
    if re.fullmatch(r'[A-Za-z_][\w$]*', name):
        return name
    return '\\' + name + ' '


def module_span(text, name):
    match = re.search(r'^\s*module\s+%s\s*\(' % re.escape(name), text, re.M)
    if not match:
        raise PlantError('no module %s' % name)
    end = text.find('\nendmodule', match.end())
    if end < 0:
        raise PlantError('module %s does not end' % name)
    return match.start(), end


def skip_escaped(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def statement_span(text, start):
    """End of the instance statement that begins at START, after its closing ;."""
    depth = 0
    position = text.index('(', start)
    while position < len(text):
        mark = text[position]
        if mark == '\\':
            position = skip_escaped(text, position)
            continue
        if mark == '(':
            depth += 1
        elif mark == ')':
            depth -= 1
            if depth == 0:
                end = text.index(';', position)
                return end + 1
        position += 1
    raise PlantError('instance statement does not end')


def find_instance(text, span, name):
    pattern = re.compile(r'^[ \t]*([A-Za-z_][\w$]*)[ \t]+%s\s*\(' % re.escape(reference(name)).replace(r'\ ', r'\s'), re.M)
    match = pattern.search(text, span[0], span[1])
    if not match:
        raise PlantError('no instance %s' % name)
    return match.start(), statement_span(text, match.start()), match.group(1)


def pin_connections(statement):
    """(pin, start, end) of each connection's expression inside an instance statement."""
    found = []
    position = statement.index('(') + 1
    depth = 1
    while position < len(statement):
        mark = statement[position]
        if mark == '\\':
            position = skip_escaped(statement, position)
            continue
        if mark == '.' and depth == 1:
            match = re.compile(r'\.\s*([A-Za-z_][\w$]*)\s*\(').match(statement, position)
            start = match.end()
            inner = 1
            position = start
            while inner:
                if statement[position] == '\\':
                    position = skip_escaped(statement, position)
                    continue
                inner += {'(': 1, ')': -1}.get(statement[position], 0)
                position += 1
            found.append((match.group(1), start, position - 1))
            continue
        if mark == '(':
            depth += 1
        elif mark == ')':
            depth -= 1
        position += 1
    return found


def split_elements(expression):
    """Single-bit elements of a connection, most significant first, as text."""
    body = expression.strip()
    if not body:
        return []
    if not body.startswith('{'):
        return [body]
    body = body[1:body.rindex('}')]
    elements = []
    current = ''
    position = 0
    while position < len(body):
        mark = body[position]
        if mark == '\\':
            end = skip_escaped(body, position)
            current += body[position:end] + ' '
            position = end
            continue
        if mark == ',':
            elements.append(current.strip())
            current = ''
        elif mark == '{':
            raise PlantError('nested concatenation %s' % expression[:80])
        else:
            current += mark
        position += 1
    elements.append(current.strip())
    return elements


def check_single_bit(element, ranges):
    element = element.strip()
    if re.fullmatch(r"\d*'[bB][01]|\\\S+|[A-Za-z_][\w$]*\s*\[\s*\d+\s*\]", element):
        return
    if re.fullmatch(r'[A-Za-z_][\w$]*', element) and element not in ranges:
        return
    raise PlantError('connection %s is not one bit' % element)


class Planter:
    def __init__(self, top_path, slice_path, liberty):
        with open(top_path) as text:
            self.top_text = text.read()
        with open(slice_path) as text:
            self.slice_text = text.read()
        self.top_path = top_path
        self.slice_path = slice_path
        self.cells = netlist_graph.read_liberty(liberty)
        modules = netlist_graph.read_verilog([top_path, slice_path])
        self.top = modules['qm_top']
        self.slice = modules[SLICE_MODULE]
        self.slices = {instance.name for instance in self.top.instances if instance.type == SLICE_MODULE}
        self.top_names = {instance.name for instance in self.top.instances}
        self.slice_names = {instance.name for instance in self.slice.instances}

    def direction(self, type_name, pin):
        cell = self.cells.get(type_name)
        if cell is None:
            raise PlantError('no Liberty cell %s' % type_name)
        base = pin.split('[')[0]
        way = cell.direction.get(pin) or cell.direction.get(base)
        if way not in ('input', 'output'):
            raise PlantError('%s has no input or output pin %s' % (type_name, pin))
        return way

    def plant(self, fault, folder):
        """Copies of the netlists with the fault, and the files the simulation reads."""
        constant = "1'b%d" % fault.stuck
        os.makedirs(folder, exist_ok=True)
        top_text = self.top_text
        slice_file = None
        if fault.path == '<port>':
            top_text = self.plant_port(top_text, 'qm_top', self.top, fault.pin, constant)
            where = 'port %s' % fault.pin
        elif fault.path in self.top_names:
            top_text = self.plant_pin(top_text, 'qm_top', self.top, fault.path, fault.pin, constant)
            where = 'top cell'
        else:
            first, _, rest = fault.path.partition('/')
            if first not in self.slices or rest not in self.slice_names:
                raise PlantError('no cell %s' % fault.path)
            start, end = module_span(self.slice_text, SLICE_MODULE)
            copy = self.slice_text[start:end] + '\nendmodule\n'
            copy = re.sub(r'^(\s*module\s+)%s\b' % SLICE_MODULE, r'\g<1>%s' % FAULT_MODULE, copy, count=1, flags=re.M)
            copy = self.plant_pin(copy, FAULT_MODULE, self.slice, rest, fault.pin, constant)
            slice_file = os.path.join(folder, '%s.v' % FAULT_MODULE)
            with open(slice_file, 'w') as output:
                output.write(copy)
            line = re.compile(r'^([ \t]*)%s(\s+%s\s*\()' % (SLICE_MODULE, re.escape(first)), re.M)
            top_text, count = line.subn(r'\g<1>%s\g<2>' % FAULT_MODULE, top_text, count=1)
            if count != 1:
                raise PlantError('instance %s of %s is not found' % (first, SLICE_MODULE))
            where = '%s in %s' % (first, FAULT_MODULE)
        top_file = os.path.join(folder, 'qm_top.v')
        with open(top_file, 'w') as output:
            output.write(top_text)
        files = [top_file, self.slice_path] + ([slice_file] if slice_file else [])
        return files, where

    def plant_pin(self, text, module_name, module, instance_name, pin, constant):
        span = module_span(text, module_name)
        start, end, type_name = find_instance(text, span, instance_name)
        way = self.direction(type_name, pin)
        statement = text[start:end]
        base, _, index = pin.partition('[')
        connections = {name: (first, last) for name, first, last in pin_connections(statement)}
        if base not in connections:
            if way == 'output':
                return text
            new = statement[:statement.rindex(')')] + ',\n    .%s(%s))' % (pin, constant)
            return text[:start] + new + statement[statement.rindex(')') + 1:] + text[end:]
        first, last = connections[base]
        elements = split_elements(statement[first:last])
        if index:
            bit = int(index.rstrip(']'))
            if len(elements) <= bit:
                raise PlantError('%s.%s has %d bits' % (instance_name, base, len(elements)))
            position = len(elements) - 1 - bit
        else:
            if len(elements) > 1:
                raise PlantError('%s.%s is a bus' % (instance_name, base))
            position = 0
        if not elements:
            if way == 'output':
                return text
            elements = [constant]
        old = elements[position]
        check_single_bit(old, module.ranges)
        extra_wire = ''
        extra_assign = ''
        if way == 'input':
            elements[position] = constant
        elif old.startswith(("1'b", "1'B")):
            raise PlantError('%s.%s drives a constant' % (instance_name, pin))
        else:
            elements[position] = 'fault_net'
            extra_wire = ' wire fault_net;\n'
            extra_assign = ' assign %s = %s;\n' % (old, constant)
        # An escaped name ends at white space, which must stay before the next comma.
        elements = [element + ' ' if element.startswith('\\') else element for element in elements]
        joined = elements[0] if len(elements) == 1 and not statement[first:last].strip().startswith('{') \
            else '{' + ',\n    '.join(elements) + '}'
        statement = statement[:first] + joined + statement[last:]
        text = text[:start] + statement + text[end:]
        return self.add_lines(text, module_name, extra_wire, extra_assign)

    def add_lines(self, text, module_name, wire, assign):
        if not wire and not assign:
            return text
        start, end = module_span(text, module_name)
        header_end = text.index(');', start) + 2
        text = text[:end] + '\n' + assign + text[end:]
        return text[:header_end] + '\n' + wire + text[header_end:]

    def plant_port(self, text, module_name, module, port_bit, constant):
        base, _, index = port_bit.partition('[')
        if base not in module.ports:
            raise PlantError('no port %s' % port_bit)
        if bool(index) != (base in module.ranges):
            raise PlantError('port %s is not one bit of %s' % (port_bit, base))
        start, end = module_span(text, module_name)
        header_end = text.index(');', start) + 2
        body_start = header_end
        for match in re.finditer(r'^\s*(?:input|output|inout|wire)\b[^;]*;', text[header_end:end], re.M):
            body_start = header_end + match.end()
        body = text[body_start:end]
        if index:
            target = r'%s\s*\[\s*%d\s*\]' % (re.escape(base), int(index.rstrip(']')))
        else:
            target = re.escape(base) + r'(?![\w$\[])'
        whole = re.compile(r'\\\S+|(?<![\w$.])%s(?![\w$])(?!\s*\[)' % re.escape(base))
        if index and any(match.group(0) == base for match in whole.finditer(body)):
            raise PlantError('port %s is used as a whole bus' % base)
        uses = re.compile(r'(\\\S+)|(?<![\w$.])%s' % target)
        replacement = constant if module.ports[base] == 'input' else 'fault_net'
        changed = []

        def substitute(match):
            if match.group(1):
                return match.group(1)
            changed.append(match.start())
            return replacement
        body = uses.sub(substitute, body)
        if not changed:
            raise PlantError('port %s is not used' % port_bit)
        text = text[:body_start] + body + text[end:]
        if module.ports[base] == 'input':
            return text
        return self.add_lines(text, module_name, ' wire fault_net;\n', ' assign %s = %s;\n' % (port_bit, constant))


# ---------------------------------------------------------------- plant and report

def plant(arguments):
    faults = read_faults(arguments.faults)
    chosen = draw(faults, arguments.seed, arguments.detected, arguments.undetected, arguments.possible)
    counts = collections.Counter('DT' if fault.kind == 'DT' else 'PT' if fault.kind == 'PT' else 'UD'
                                 for fault in chosen)
    if counts['DT'] < arguments.detected or counts['UD'] < arguments.undetected:
        print('fault_agree: the list holds too few faults to draw %d detected and %d undetected (drew %d and %d)'
              % (arguments.detected, arguments.undetected, counts['DT'], counts['UD']), file=sys.stderr)
        return 1
    planter = Planter(arguments.netlist[0], arguments.netlist[1], arguments.liberty)
    vectors = os.path.join(arguments.out, 'vectors')
    os.makedirs(vectors, exist_ok=True)
    selections = {}
    rows = []
    for number, fault in enumerate(chosen):
        name = 'f%02d' % number
        folder = os.path.join(arguments.out, name)
        try:
            files, where = planter.plant(fault, folder)
        except PlantError as problem:
            print('fault_agree: %s %s %s: %s' % (fault.path, fault.pin, fault.stuck, problem), file=sys.stderr)
            return 1
        plusargs = ['+report_limit=5']
        if fault.kind in ('DT', 'PT'):
            selection = 'p%d' % fault.pattern
            selections[selection] = str(fault.pattern)
            plusargs += ['+watch=%s' % fault.observe, '+watch_pattern=%d' % fault.pattern]
        else:
            selection = 'select'
            selections[selection] = arguments.select
        plusargs.append('+vectors=%s' % os.path.join(vectors, selection))
        with open(os.path.join(folder, 'sim.f'), 'w') as output:
            output.write('\n'.join(files + plusargs) + '\n')
        rows.append([name, fault.path, fault.pin, 'sa%d' % fault.stuck, fault.kind, str(fault.pattern), fault.observe,
                     region(fault), where])
    with open(os.path.join(arguments.out, 'faults.tsv'), 'w') as output:
        output.write('run\tpath\tpin\tstuck\tclass\tpattern\tobserve\tregion\tplanted\n')
        for row in rows:
            output.write('\t'.join(row) + '\n')
    with open(os.path.join(arguments.out, 'vectors.args'), 'w') as output:
        output.write(' '.join('--write %s=%s' % (os.path.join(vectors, name), selection)
                              for name, selection in sorted(selections.items())) + '\n')
    print('fault_agree: %d faults planted (%d detected, %d undetected, %d possible), seed %d'
          % (len(rows), counts['DT'], counts['UD'], counts['PT'], arguments.seed))
    unnamed = len([fault for fault in faults if fault.kind == 'PT' and fault.pattern < 0])
    if unnamed:
        print('fault_agree: %d possibly detected faults name no pattern and were not drawn' % unnamed)
    return 0


PASS = re.compile(r'pattern_tb: PASS, (\d+) patterns')
FAIL = re.compile(r'pattern_tb: FAIL, (\d+) miscompares \((\d+) against x\)')
WATCHED = re.compile(r'pattern_tb: WATCHED pattern (\d+) (\S+) expected (\S) got (\S), (agrees|miscompares)')
FIRST = re.compile(r'pattern_tb: MISCOMPARE (.*)')


def judge(row, log):
    """Agreement of one run with its fault's class, and what the run showed."""
    name, path, pin, stuck, kind, pattern, observe = row[:7]
    if not os.path.exists(log):
        return False, 'no simulation log'
    with open(log, errors='replace') as text:
        content = text.read()
    passed = PASS.search(content)
    failed = FAIL.search(content)
    watched = WATCHED.search(content)
    first = FIRST.search(content)
    if not passed and not failed:
        return False, 'the simulation did not finish'
    if kind in UNDETECTED:
        if passed:
            return True, 'passes %s patterns' % passed.group(1)
        return False, 'detected: %s' % (first.group(1) if first else 'fails')
    if not watched:
        return False, 'pattern %s, %s never strobed' % (pattern, observe)
    seen = '%s expected %s got %s' % (watched.group(2), watched.group(3), watched.group(4))
    if kind == 'DT':
        if watched.group(5) == 'miscompares' and watched.group(4) in '01':
            return True, 'fails pattern %s at %s' % (pattern, seen)
        if watched.group(5) == 'miscompares':
            return False, 'only X at pattern %s, %s' % (pattern, seen)
        return False, 'pattern %s %s at %s%s' % (pattern, 'fails elsewhere, agrees' if failed else 'passes', seen,
                                                  ', first %s' % first.group(1) if first else '')
    if watched.group(5) == 'miscompares':
        return True, 'X or mismatch at pattern %s, %s' % (pattern, seen)
    return False, 'pattern %s agrees at %s' % (pattern, seen)


def report(arguments):
    with open(os.path.join(arguments.out, 'faults.tsv')) as text:
        rows = [line.rstrip('\n').split('\t') for line in text][1:]
    disagreements = 0
    kinds = collections.Counter()
    for row in rows:
        agrees, text = judge(row, os.path.join(arguments.out, row[0], 'sim.log'))
        kinds['DT' if row[4] == 'DT' else 'PT' if row[4] == 'PT' else 'UD'] += 1
        if not agrees:
            disagreements += 1
        print('%s %s %-12s %s %s %s (%s): %s' % ('agree   ' if agrees else 'DISAGREE', row[0], row[4], row[1], row[2],
                                                 row[3], row[7], text))
    summary = '%d faults (%d DT, %d UD/AU/ND, %d PT)' % (len(rows), kinds['DT'], kinds['UD'], kinds['PT'])
    if disagreements or not rows:
        print('pattern-agree: FAIL, %d of %s disagree, %d s' % (disagreements, summary, arguments.seconds))
        return 1
    print('pattern-agree: PASS, all of %s agree, %d s' % (summary, arguments.seconds))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    planting = commands.add_parser('plant')
    planting.add_argument('--faults', required=True)
    planting.add_argument('--seed', type=int, default=1)
    planting.add_argument('--detected', type=int, default=24)
    planting.add_argument('--undetected', type=int, default=12)
    planting.add_argument('--possible', type=int, default=4)
    planting.add_argument('--select', default='all', help='patterns simulated for an undetected fault')
    planting.add_argument('--netlist', action='append', required=True, help='top netlist, then the slice netlist')
    planting.add_argument('--liberty', nargs='+', required=True)
    planting.add_argument('--out', required=True)
    reporting = commands.add_parser('report')
    reporting.add_argument('--out', required=True)
    reporting.add_argument('--seconds', type=int, default=0)
    arguments = parser.parse_args()
    try:
        return plant(arguments) if arguments.command == 'plant' else report(arguments)
    except (PlantError, OSError) as problem:
        print('fault_agree: %s' % problem, file=sys.stderr)
        return 1


if __name__ == '__main__':
    sys.exit(main())
