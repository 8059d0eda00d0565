#!/usr/bin/env python3
"""Vector file and harness for the pattern testbench, from the generator's STIL patterns."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import netlist_graph  # noqa: E402


class StilError(Exception):
    pass


# ---------------------------------------------------------------- syntax

class Statement:
    text = ''

    def __init__(self, label, head, value=None, body=None, position=0):
        self.label = label
        self.head = head
        self.value = value
        self.body = body
        self.position = position

    def keyword(self):
        return self.head[0] if self.head else None

    @property
    def line(self):
        return Statement.text.count('\n', 0, self.position) + 1

    def where(self):
        return Where(self)


class Where:
    """Line of a statement for a message, counted only when the message is printed."""

    def __init__(self, statement):
        self.statement = statement

    def __str__(self):
        return 'line %d' % self.statement.line


SPACE = re.compile(r'(?:\s+|//[^\n]*|/\*.*?\*/)+', re.S)
WORD = re.compile(r'"[^"]*"|\'[^\']*\'|[^\s{};=:"\']+|:')


class Reader:
    def __init__(self, text):
        self.text = text
        self.position = 0
        Statement.text = text

    def line(self, position=None):
        position = self.position if position is None else position
        return self.text.count('\n', 0, position) + 1

    def fail(self, message, position=None):
        raise StilError('line %d: %s' % (self.line(position), message))

    def skip(self):
        match = SPACE.match(self.text, self.position)
        if match:
            self.position = match.end()

    def annotation(self):
        self.skip()
        if self.text.startswith('Ann', self.position):
            after = self.position + 3
            match = SPACE.match(self.text, after)
            if match:
                after = match.end()
            if self.text.startswith('{*', after):
                end = self.text.find('*}', after + 2)
                if end < 0:
                    self.fail('annotation is not closed')
                self.position = end + 2
                return True
        return False

    def statements(self, closing):
        result = []
        while True:
            while self.annotation():
                pass
            self.skip()
            if self.position >= len(self.text):
                if closing:
                    self.fail('end of file inside a block')
                return result
            if self.text[self.position] == '}':
                if not closing:
                    self.fail('unmatched }')
                self.position += 1
                return result
            result.append(self.statement())

    def statement(self):
        start = self.position
        label = None
        head = []
        while True:
            self.skip()
            if self.position >= len(self.text):
                self.fail('end of file inside a statement', start)
            mark = self.text[self.position]
            if mark == ';':
                self.position += 1
                return Statement(label, head, position=start)
            if mark == '{':
                self.position += 1
                body = self.statements(True)
                self.skip()
                if self.position < len(self.text) and self.text[self.position] == ';':
                    self.position += 1
                return Statement(label, head, body=body, position=start)
            if mark == '=':
                end = self.text.find(';', self.position)
                if end < 0:
                    self.fail('assignment without ;', start)
                value = self.text[self.position + 1:end]
                self.position = end + 1
                if not head:
                    self.fail('assignment without a name', start)
                return Statement(label, head, value=value, position=start)
            if mark == '}':
                self.fail('} inside a statement', start)
            match = WORD.match(self.text, self.position)
            if not match:
                self.fail('unexpected %r' % mark)
            word = match.group(0)
            self.position = match.end()
            if word == ':':
                if len(head) != 1 or label is not None or not head[0].startswith('"'):
                    self.fail('misplaced label', start)
                label = head.pop()[1:-1]
                continue
            head.append(word)


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def expand_data(value, where):
    """Waveform characters of an assignment, with \\rN repeats expanded and white space dropped."""
    if '\\' not in value:
        return ''.join(value.split())
    result = []
    parts = value.split()
    index = 0
    while index < len(parts):
        part = parts[index]
        match = re.fullmatch(r'\\r(\d+)', part)
        if match:
            if index + 1 >= len(parts):
                raise StilError('%s: \\r without data' % where)
            result.append(parts[index + 1] * int(match.group(1)))
            index += 2
            continue
        if '\\' in part:
            raise StilError('%s: data escape %r is not read' % (where, part))
        result.append(part)
        index += 1
    return ''.join(result)


def time_ns(word, where):
    match = re.fullmatch(r"'\s*([0-9.]+)\s*(ns|ps)?\s*'", word)
    if not match:
        raise StilError('%s: time %s is not read' % (where, word))
    value = float(match.group(1))
    return value / 1000.0 if match.group(2) == 'ps' else value


# ---------------------------------------------------------------- meaning

class Patterns:
    def __init__(self, path, chains_path=None):
        with open(path) as text:
            reader = Reader(text.read())
        top = reader.statements(False)
        self.signals = {}
        self.order = []
        self.groups = {}
        self.chains = []
        self.waveforms = {}
        self.procedures = {}
        self.macros = {}
        self.calls = []
        self.read(top)
        if chains_path:
            self.compare_chains(chains_path)

    # -- blocks

    def read(self, top):
        if not top or top[0].head != ['STIL', '1.0']:
            raise StilError('the file does not begin with STIL 1.0;')
        seen = set()
        for statement in top[1:]:
            keyword = statement.keyword()
            seen.add(keyword)
            if keyword == 'Header':
                continue
            if keyword == 'Signals':
                self.read_signals(statement)
            elif keyword == 'SignalGroups':
                self.read_groups(statement)
            elif keyword == 'ScanStructures':
                self.read_scan(statement)
            elif keyword == 'Timing':
                self.read_timing(statement)
            elif keyword in ('PatternBurst', 'PatternExec'):
                continue
            elif keyword == 'Procedures':
                self.procedures.update(self.read_definitions(statement))
            elif keyword == 'MacroDefs':
                self.macros.update(self.read_definitions(statement))
            elif keyword == 'Pattern':
                self.read_pattern(statement)
            else:
                raise StilError('%s: block %s is not read' % (statement.where(), keyword))
        for needed in ('Signals', 'SignalGroups', 'ScanStructures', 'Timing', 'Procedures', 'MacroDefs', 'Pattern'):
            if needed not in seen:
                raise StilError('no %s block' % needed)

    def read_signals(self, block):
        for statement in block.body:
            if len(statement.head) != 2 or statement.head[1] not in ('In', 'Out'):
                raise StilError('%s: signal %s is not read' % (statement.where(), ' '.join(statement.head)))
            name = unquote(statement.head[0])
            if name in self.signals:
                raise StilError('%s: signal %s given twice' % (statement.where(), name))
            self.signals[name] = statement.head[1]
            self.order.append(name)

    def signal_list(self, expression, where):
        names = []
        for part in expression.split('+'):
            name = unquote(part.strip())
            if name in self.groups:
                names += self.groups[name]
            elif name in self.signals:
                names.append(name)
            else:
                raise StilError('%s: no signal or group %s' % (where, name))
        return names

    def read_groups(self, block):
        for statement in block.body:
            if statement.value is None or len(statement.head) != 1:
                raise StilError('%s: signal group is not read' % statement.where())
            expression = statement.value.strip()
            if expression.startswith("'") and expression.endswith("'"):
                expression = expression[1:-1]
            self.groups[unquote(statement.head[0])] = self.signal_list(expression, statement.where())
        for name in ('_pi', '_po', '_si', '_so'):
            if name not in self.groups:
                raise StilError('no signal group %s' % name)

    def read_scan(self, block):
        for statement in block.body:
            if statement.keyword() != 'ScanChain' or statement.body is None:
                raise StilError('%s: scan structure %s is not read' % (statement.where(), statement.keyword()))
            chain = {'name': unquote(statement.head[1]), 'cells': None}
            for item in statement.body:
                keyword = item.keyword()
                if keyword == 'ScanLength':
                    chain['length'] = int(item.head[1])
                elif keyword in ('ScanIn', 'ScanOut'):
                    chain[keyword] = unquote(item.head[1])
                elif keyword == 'ScanInversion':
                    chain['inversion'] = int(item.head[1])
                elif keyword == 'ScanCells':
                    chain['cells'] = []
                    inverted = False
                    for word in item.head[1:]:
                        if word == '!':
                            inverted = True
                            continue
                        chain['cells'].append(('!' if inverted else '') + unquote(word))
                        inverted = False
                elif keyword in ('ScanMasterClock', 'ScanSlaveClock'):
                    continue
                else:
                    raise StilError('%s: %s is not read' % (item.where(), keyword))
            for needed in ('length', 'ScanIn', 'ScanOut'):
                if needed not in chain:
                    raise StilError('%s: chain %s has no %s' % (statement.where(), chain['name'], needed))
            self.chains.append(chain)
        if [chain['ScanIn'] for chain in self.chains] != self.groups['_si'] or \
           [chain['ScanOut'] for chain in self.chains] != self.groups['_so']:
            raise StilError('the scan chains are not listed in the order of _si and _so')
        for chain in self.chains:
            if chain['cells'] is not None and len(chain['cells']) != chain['length']:
                raise StilError('chain %s lists %d cells for a length of %d'
                                % (chain['name'], len(chain['cells']), chain['length']))

    def read_timing(self, block):
        tables = [item for item in block.body if item.keyword() == 'WaveformTable']
        if len(tables) != 1 or len(tables[0].head) != 2:
            raise StilError('%s: one waveform table is read, no more' % block.where())
        table = tables[0]
        self.table = unquote(table.head[1])
        self.period = None
        for item in table.body:
            if item.keyword() == 'Period':
                self.period = time_ns(item.head[1], item.where())
            elif item.keyword() == 'Waveforms':
                for entry in item.body:
                    signals = self.signal_list(' '.join(entry.head), entry.where())
                    for shape in entry.body or []:
                        if len(shape.head) != 1 or shape.body is None:
                            raise StilError('%s: waveform is not read' % shape.where())
                        characters = shape.head[0]
                        events = []
                        for event in shape.body:
                            if len(event.head) != 2:
                                raise StilError('%s: waveform event is not read' % event.where())
                            events.append((time_ns(event.head[0], event.where()), event.head[1].split('/')))
                        for index, character in enumerate(characters):
                            timed = []
                            for moment, kinds in events:
                                if len(kinds) not in (1, len(characters)):
                                    raise StilError('%s: %d events for %d characters'
                                                    % (shape.where(), len(kinds), len(characters)))
                                timed.append((moment, kinds[index] if len(kinds) > 1 else kinds[0]))
                            for signal in signals:
                                self.waveforms.setdefault(signal, {})[character] = timed
            else:
                raise StilError('%s: %s is not read' % (item.where(), item.keyword()))
        if self.period is None:
            raise StilError('waveform table %s has no period' % self.table)

    def read_definitions(self, block):
        definitions = {}
        for statement in block.body:
            if len(statement.head) != 1 or statement.body is None:
                raise StilError('%s: definition is not read' % statement.where())
            definitions[unquote(statement.head[0])] = statement.body
        return definitions

    def read_pattern(self, block):
        for statement in block.body:
            keyword = statement.keyword()
            if keyword == 'W':
                self.check_table(statement)
            elif keyword in ('Call', 'Macro'):
                arguments = {}
                for argument in statement.body or []:
                    if argument.value is None or len(argument.head) != 1:
                        raise StilError('%s: argument is not read' % argument.where())
                    arguments[unquote(argument.head[0])] = expand_data(argument.value, argument.where())
                self.calls.append((statement.label, keyword, unquote(statement.head[1]), arguments, statement))
            else:
                raise StilError('%s: %s in the pattern is not read' % (statement.where(), keyword))

    def check_table(self, statement):
        if len(statement.head) != 2 or unquote(statement.head[1]) != self.table:
            raise StilError('%s: waveform table %s is not defined' % (statement.where(), ' '.join(statement.head[1:])))

    # -- checks of the file against the chain table

    def compare_chains(self, path):
        with open(path) as text:
            table = json.load(text)['chains']
        if len(table) != len(self.chains):
            raise StilError('%d chains, the chain table has %d' % (len(self.chains), len(table)))
        for chain, entry in zip(self.chains, table):
            flops = [cell for cell in entry['cells'] if not cell.get('latch')]
            if chain['length'] != len(flops):
                raise StilError('chain %s has length %d, the chain table %d' % (chain['name'], chain['length'], len(flops)))
            if chain['cells'] is None:
                continue
            previous = 0
            for index, (name, cell) in enumerate(zip(chain['cells'], flops)):
                wanted = '/'.join(cell['path'])
                inverted = cell['in_inv'] ^ previous
                previous = cell['in_inv']
                if name != ('!' if inverted else '') + wanted:
                    raise StilError('chain %s cell %d is %s, the chain table has %s%s'
                                    % (chain['name'], index, name, '!' if inverted else '', wanted))

    # -- the pattern sequence

    def split(self):
        """Per pattern its load, capture call and unload, checked against the format's order."""
        calls = list(self.calls)
        if not calls or calls[0][1] != 'Macro' or calls[0][2] not in self.macros:
            raise StilError('the pattern does not begin with a known macro')
        self.setup = calls[0]
        width = max(chain['length'] for chain in self.chains)
        loads, captures, unloads = [], [], []
        index = 1
        while index < len(calls):
            label, kind, name, arguments, call = calls[index]
            line = call.where()
            if kind != 'Call' or name not in self.procedures:
                raise StilError('%s: call of %s is not known' % (line, name))
            if name != 'load_unload':
                raise StilError('%s: %s where load_unload was due' % (line, name))
            number = len(loads)
            loading = label != 'end'
            if loading and label != 'pattern %d' % number:
                raise StilError('%s: label %r where "pattern %d" was due' % (line, label, number))
            for signal, data in arguments.items():
                if signal not in self.groups['_si'] and signal not in self.groups['_so']:
                    raise StilError('%s: load_unload argument %s is no scan pin' % (line, signal))
                if len(data) != width:
                    raise StilError('%s: %s has %d characters, not %d' % (line, signal, len(data), width))
            load = {signal: arguments.get(signal) for signal in self.groups['_si']}
            unload = {signal: arguments.get(signal) for signal in self.groups['_so']}
            if loading and None in load.values():
                raise StilError('%s: pattern %d does not load every chain' % (line, number))
            if not loading and any(load.values()):
                raise StilError('%s: the last unload loads a chain' % line)
            if number == 0 and any(unload.values()):
                raise StilError('%s: the chain test unloads before any load' % line)
            if number > 0 and None in unload.values():
                raise StilError('%s: pattern %d is not unloaded from every chain' % (line, number - 1))
            for chain in self.chains:
                fill = width - chain['length']
                if loading and set(load[chain['ScanIn']][:fill]) - {'0'}:
                    raise StilError('%s: fill of %s is not 0' % (line, chain['ScanIn']))
                if number > 0 and set(unload[chain['ScanOut']][chain['length']:]) - {'X'}:
                    raise StilError('%s: %s strobes past the chain length' % (line, chain['ScanOut']))
                if loading and set(load[chain['ScanIn']]) - {'0', '1'}:
                    raise StilError('%s: load of %s is not 0 and 1' % (line, chain['ScanIn']))
                if number > 0 and set(unload[chain['ScanOut']]) - {'L', 'H', 'X'}:
                    raise StilError('%s: unload of %s is not L, H and X' % (line, chain['ScanOut']))
            if number > 0:
                unloads.append(unload)
            if not loading:
                if index != len(calls) - 1:
                    raise StilError('%s: calls after the end' % line)
                break
            loads.append(load)
            index += 1
            if number == 0:
                captures.append(None)
                continue
            if index >= len(calls):
                raise StilError('pattern %d has no capture' % number)
            label, kind, name, arguments, call = calls[index]
            line = call.where()
            if kind != 'Call' or not name.startswith('capture') or name not in self.procedures:
                raise StilError('%s: %s where the capture of pattern %d was due' % (line, name, number))
            if label is not None:
                raise StilError('%s: capture is labelled %s' % (line, label))
            captures.append((name, arguments))
            index += 1
        else:
            raise StilError('the pattern ends without the last unload')
        if len(unloads) != len(loads):
            raise StilError('%d loads and %d unloads' % (len(loads), len(unloads)))
        self.loads, self.captures, self.unloads = loads, captures, unloads
        return len(loads)


# ---------------------------------------------------------------- expansion into cycles

class Expander:
    """Runs the procedures of the file on a sequence of calls and writes one line per cycle."""

    def __init__(self, patterns, output):
        self.patterns = patterns
        self.output = output
        self.inputs = [name for name in patterns.order if patterns.signals[name] == 'In']
        self.pi = patterns.groups['_pi']
        self.po = patterns.groups['_po']
        self.si = patterns.groups['_si']
        self.so = patterns.groups['_so']
        taken = set(self.pi) | set(self.si)
        self.controls = [name for name in self.inputs if name not in taken]
        if set(self.po) | set(self.so) != {name for name in patterns.order if patterns.signals[name] == 'Out'}:
            raise StilError('_po and _so do not cover the outputs')
        self.state = {name: None for name in self.inputs}
        self.written_pi = None
        self.timing = self.derive_timing()
        self.cycles = 0

    def derive_timing(self):
        """Input, clock pulse and strobe times, which must be the same for every signal of a kind."""
        waves = self.patterns.waveforms
        found = {'input': set(), 'pulse': set(), 'strobe': set()}
        self.clocks = []
        for name in self.inputs:
            shapes = waves.get(name)
            if not shapes:
                raise StilError('signal %s has no waveform' % name)
            for character, events in shapes.items():
                kinds = [kind for _, kind in events]
                if character in '01' and kinds == ['D' if character == '0' else 'U']:
                    found['input'].add(events[0][0])
                elif character == 'P' and kinds == ['D', 'U', 'D']:
                    found['pulse'].add(tuple(moment for moment, _ in events))
                    if name not in self.clocks:
                        self.clocks.append(name)
                else:
                    raise StilError('waveform %s of %s is not read' % (character, name))
        for name in self.po + self.so:
            for character, events in waves.get(name, {}).items():
                kinds = [kind for _, kind in events]
                if len(kinds) == 2 and kinds[0] == 'Z' and kinds[1] == {'L': 'L', 'H': 'H', 'X': 'X'}.get(character):
                    found['strobe'].add(events[1][0])
                else:
                    raise StilError('waveform %s of %s is not read' % (character, name))
            if set(waves.get(name, {})) != {'L', 'H', 'X'}:
                raise StilError('output %s has no L, H and X waveforms' % name)
        if len(found['input']) != 1 or len(found['pulse']) != 1 or len(found['strobe']) != 1:
            raise StilError('waveform times differ between signals: %s' % found)
        input_time = found['input'].pop()
        start, rise, fall = found['pulse'].pop()
        strobe = found['strobe'].pop()
        if not (input_time == start == 0 and strobe < rise < fall <= self.patterns.period):
            raise StilError('inputs at %g ns, pulse %g to %g ns and strobe at %g ns in a %g ns period are not simulated'
                            % (input_time, rise, fall, strobe, self.patterns.period))
        return [self.patterns.period, rise, fall, strobe]

    # -- one statement of a procedure

    def values(self, statement, arguments, where):
        """Waveform characters of an assignment, with # and % taken from the call's arguments."""
        names = self.patterns.signal_list(' '.join(statement.head), where)
        data = expand_data(statement.value, where)
        if len(data) != len(names):
            raise StilError('%s: %d characters for %d signals' % (where, len(data), len(names)))
        result = {}
        for index, (name, character) in enumerate(zip(names, data)):
            if character in '#%':
                queue = arguments.get(name)
                if queue is None or queue[1] >= len(queue[0]):
                    raise StilError('%s: no argument left for %s' % (where, name))
                character = queue[0][queue[1]]
                queue[1] += 1
            result[name] = character
        return result

    def apply(self, assigned, where, vector):
        strobes = {}
        for name, character in assigned.items():
            direction = self.patterns.signals[name]
            if direction == 'In':
                if character not in self.patterns.waveforms[name]:
                    raise StilError('%s: %s has no waveform %s' % (where, name, character))
                if name in self.fixed and self.fixed[name] != character:
                    raise StilError('%s: %s is fixed' % (where, name))
                self.state[name] = character
            else:
                if not vector:
                    raise StilError('%s: output %s outside a vector' % (where, name))
                if character not in 'LHX':
                    raise StilError('%s: %s is strobed as %s' % (where, name, character))
                strobes[name] = character
        return strobes

    def cycle(self, strobes, where):
        pi = ''.join(self.state[name] or 'x' for name in reversed(self.pi))
        if pi != self.written_pi:
            self.output.write('I %s\n' % pi)
            self.written_pi = pi
        po = [strobes.get(name, 'X') for name in reversed(self.po)]
        if any(character != 'X' for character in po):
            self.output.write('O %s\n' % ''.join(po).translate(STROBE))
        controls = ''.join(self.control(name) for name in reversed(self.controls))
        si = ''.join(self.state[name] or 'x' for name in reversed(self.si))
        so = ''.join(strobes.get(name, 'X') for name in reversed(self.so)).translate(STROBE)
        self.output.write('V %s %s %s\n' % (controls, si, so))
        self.cycles += 1

    def control(self, name):
        character = self.state[name]
        return 'x' if character is None else ('1' if character in '1P' else '0')

    def shift(self, body, arguments, where):
        """Shift vectors, repeated while their arguments last, written a column at a time."""
        if len(body) != 1 or body[0].keyword() != 'V' or body[0].body is None:
            raise StilError('%s: a Shift block of one vector is read, no more' % where)
        substituted = {}
        constant = {}
        for statement in body[0].body:
            names = self.patterns.signal_list(' '.join(statement.head), statement.where())
            data = expand_data(statement.value, statement.where())
            if len(data) != len(names):
                raise StilError('%s: %d characters for %d signals' % (statement.where(), len(data), len(names)))
            for name, character in zip(names, data):
                if character in '#%':
                    substituted[name] = arguments.get(name)
                else:
                    constant[name] = character
        lengths = {len(queue[0]) - queue[1] for queue in substituted.values() if queue is not None}
        if len(lengths) != 1:
            raise StilError('%s: shift arguments of different lengths' % where)
        count = lengths.pop()
        if any(name not in self.so and name not in self.si for name in substituted):
            raise StilError('%s: only scan pins are shifted' % where)
        self.apply(constant, where, True)
        columns = []
        for name in reversed(self.si):
            queue = substituted.get(name, 0)
            if name in substituted and queue is None:
                columns.append('0' * count)
            elif name in substituted:
                columns.append(queue[0][queue[1]:])
            else:
                columns.append((self.state[name] or 'x') * count)
        si_rows = [''.join(row) for row in zip(*columns)]
        columns = []
        for name in reversed(self.so):
            queue = substituted.get(name)
            columns.append(queue[0][queue[1]:].translate(STROBE) if queue else 'x' * count)
        so_rows = [''.join(row) for row in zip(*columns)]
        for name, queue in substituted.items():
            if queue is not None:
                queue[1] = len(queue[0])
                if name in self.si:
                    self.state[name] = queue[0][-1]
            elif name in self.si:
                self.state[name] = '0'
        controls = ''.join(self.control(name) for name in reversed(self.controls))
        pi = ''.join(self.state[name] or 'x' for name in reversed(self.pi))
        if pi != self.written_pi:
            self.output.write('I %s\n' % pi)
            self.written_pi = pi
        for si, so in zip(si_rows, so_rows):
            if set(si) - {'0', '1'}:
                raise StilError('%s: scan input is not 0 or 1' % where)
            self.output.write('V %s %s %s\n' % (controls, si, so))
        self.cycles += count

    def run(self, definitions, name, arguments, where):
        body = definitions.get(name)
        if body is None:
            raise StilError('%s: %s is not defined' % (where, name))
        queues = {}
        for signal, data in arguments.items():
            names = self.patterns.signal_list('"%s"' % signal, where)
            if len(names) == 1:
                queues[names[0]] = [data, 0]
            else:
                if len(data) % len(names):
                    raise StilError('%s: %s has %d characters for %d signals' % (where, signal, len(data), len(names)))
                for index, member in enumerate(names):
                    queues[member] = [data[index::len(names)], 0]
        self.fixed = {}
        for statement in body:
            keyword = statement.keyword()
            here = '%s, %s %s' % (where, name, statement.where())
            if keyword == 'W':
                self.patterns.check_table(statement)
            elif keyword in ('C', 'F'):
                assigned = {}
                for item in statement.body or []:
                    assigned.update(self.values(item, queues, here))
                self.apply(assigned, here, False)
                if keyword == 'F':
                    self.fixed.update(assigned)
            elif keyword == 'V':
                assigned = {}
                for item in statement.body or []:
                    assigned.update(self.values(item, queues, here))
                self.cycle(self.apply(assigned, here, True), here)
            elif keyword == 'Shift':
                self.shift(statement.body or [], queues, here)
            else:
                raise StilError('%s: %s is not read' % (here, keyword))
        for signal, queue in queues.items():
            if queue[1] != len(queue[0]):
                raise StilError('%s: %d characters of %s left over' % (where, len(queue[0]) - queue[1], signal))
        self.fixed = {}

    def write(self, selection):
        patterns = self.patterns
        write = self.output.write
        write('qm_patterns 1\n')
        write('timing %s\n' % ' '.join('%d' % round(value * 1000) for value in self.timing))
        write('sizes %d %d %d %d %d\n' % (len(self.pi), len(self.po), len(self.si), len(self.controls),
                                          max(chain['length'] for chain in patterns.chains)))
        write('patterns %d\n' % len(selection))
        self.fixed = {}
        write('S\n')
        self.run(patterns.macros, patterns.setup[2], patterns.setup[3], patterns.setup[4].where())
        previous = -1
        for number in selection + [None]:
            arguments = {}
            if previous >= 0:
                arguments.update(patterns.unloads[previous])
            if number is not None:
                arguments.update(patterns.loads[number])
            write('B %d %d\n' % (previous, -1 if number is None else number))
            self.run(patterns.procedures, 'load_unload', arguments, 'pattern %s' % number)
            if number is not None and patterns.captures[number] is not None:
                name, capture_arguments = patterns.captures[number]
                write('C %d %s\n' % (number, name))
                self.run(patterns.procedures, name, capture_arguments, 'pattern %d' % number)
            previous = -1 if number is None else number
        write('E\n')


STROBE = str.maketrans('LHX', '01x')
MEMORIES = ('fakeram_256x64', 'fakeram7_256x32', 'fakeregfile_128x64', 'fakeregfile_64x64')


# ---------------------------------------------------------------- harness

def escaped(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name):
        return name
    return '\\' + name + ' '


def write_harness(patterns, expander, netlist, top, chains_path, path):
    """Harness around the netlist's top, and the tables the testbench needs, checked against the netlist."""
    modules = netlist_graph.read_verilog(netlist)
    if top not in modules:
        raise StilError('the netlist has no module %s' % top)
    module = modules[top]
    memories = []

    def walk(name, prefix):
        for instance in modules[name].instances:
            if instance.type in modules:
                walk(instance.type, prefix + [instance.name])
            elif instance.type in MEMORIES:
                memories.append(prefix + [instance.name])
    walk(top, [])
    ports = []
    for port in module.port_order:
        ports += module.bits(port)
    directions = {}
    for port in module.port_order:
        for bit in module.bits(port):
            directions[bit] = 'In' if module.ports[port] == 'input' else 'Out'
    if set(directions) != set(patterns.signals):
        missing = sorted(set(directions) - set(patterns.signals))[:5]
        extra = sorted(set(patterns.signals) - set(directions))[:5]
        raise StilError('signals differ from the ports of %s: missing %s, extra %s' % (top, missing, extra))
    for name, direction in directions.items():
        if patterns.signals[name] != direction:
            raise StilError('%s is %s in the file and %s in the netlist' % (name, patterns.signals[name], direction))

    # group order: declaration order, each bus from bit 0 up
    def ordered(kind, excluded):
        names = []
        for port in module.port_order:
            if (module.ports[port] == 'input') != (kind == 'In') or port in excluded:
                continue
            names += list(reversed(module.bits(port))) if port in module.ranges and \
                module.ranges[port][0] >= module.ranges[port][1] else module.bits(port)
        return names
    controls = set(expander.controls)
    if patterns.groups['_pi'] != ordered('In', controls | {'scan_in'}):
        raise StilError('_pi is not in the order of the ports')
    if patterns.groups['_po'] != ordered('Out', {'scan_out'}):
        raise StilError('_po is not in the order of the ports')

    position = {}
    for group, vector in (('_pi', 'pi'), ('_po', 'po'), ('_si', 'si'), ('_so', 'so')):
        for index, name in enumerate(patterns.groups[group]):
            position[name] = '%s[%d]' % (vector, index)
    for index, name in enumerate(expander.controls):
        position[name] = 'controls[%d]' % index

    with open(chains_path) as text:
        table = json.load(text)['chains']
    # Every flop of a clock with few flops is watched, and the first and last of each chain of the others.
    per_clock = {}
    for chain in table:
        for cell in chain['cells']:
            if not cell.get('latch'):
                per_clock[cell['clock']] = per_clock.get(cell['clock'], 0) + 1
    watched = []
    for index, chain in enumerate(table):
        flops = [cell for cell in chain['cells'] if not cell.get('latch')]
        for place, cell in enumerate(flops):
            if per_clock[cell['clock']] <= 1000 or place in (0, len(flops) - 1):
                watched.append(dict(cell, chain=index, place=place))
    if {cell['clock'] for cell in watched} - set(expander.clocks):
        raise StilError('the chain table names clocks %s, the file pulses %s' % (sorted(per_clock), expander.clocks))

    with open(path, 'w') as harness:
        harness.write('// Harness of %s for the pattern testbench, written by stil_vectors.py\n' % top)
        harness.write('module pattern_harness (\n')
        harness.write('  input  logic [%d:0] controls,\n' % (len(expander.controls) - 1))
        harness.write('  input  logic [%d:0] pi,\n' % (len(patterns.groups['_pi']) - 1))
        harness.write('  output logic [%d:0] po,\n' % (len(patterns.groups['_po']) - 1))
        harness.write('  input  logic [%d:0] si,\n' % (len(patterns.groups['_si']) - 1))
        harness.write('  output logic [%d:0] so,\n' % (len(patterns.groups['_so']) - 1))
        harness.write('  output logic [%d:0] flop_clocks,\n' % (len(watched) - 1))
        harness.write('  output logic [%d:0] flop_states\n);\n\n' % (len(watched) - 1))
        harness.write('  %s u_dut (\n' % top)
        lines = []
        for port in module.port_order:
            bits = module.bits(port)
            if port in module.ranges:
                lines.append('    .%s({%s})' % (port, ', '.join(position[bit] for bit in bits)))
            else:
                lines.append('    .%s(%s)' % (port, position[bits[0]]))
        harness.write(',\n'.join(lines) + '\n  );\n\n')
        for index, cell in enumerate(watched):
            reference = '.'.join(escaped(part) for part in cell['path'])
            harness.write('  assign flop_clocks[%d] = u_dut.%s.CLK;\n' % (index, reference))
            harness.write('  assign flop_states[%d] = u_dut.%s.QN;\n' % (index, reference))
        harness.write('\n  task automatic forget_memories();\n')
        for memory in memories:
            harness.write('    u_dut.%s.forget();\n' % '.'.join(escaped(part) for part in memory))
        harness.write('  endtask\n')
        harness.write('\nendmodule\n')

    include = os.path.join(os.path.dirname(path), 'pattern_tables.svh')
    with open(include, 'w') as tables:
        tables.write('// Tables of the pattern testbench, written by stil_vectors.py\n')
        tables.write('localparam int PI_BITS = %d;\n' % len(patterns.groups['_pi']))
        tables.write('localparam int PO_BITS = %d;\n' % len(patterns.groups['_po']))
        tables.write('localparam int CHAINS = %d;\n' % len(patterns.groups['_si']))
        tables.write('localparam int CONTROLS = %d;\n' % len(expander.controls))
        tables.write('localparam int CHAIN_LENGTH [CHAINS] = \'{%s};\n'
                     % ', '.join(str(chain['length']) for chain in patterns.chains))
        tables.write('localparam bit CONTROL_IS_CLOCK [CONTROLS] = \'{%s};\n'
                     % ', '.join("1'b1" if name in expander.clocks else "1'b0" for name in expander.controls))
        tables.write('localparam string CONTROL_NAMES [CONTROLS] = \'{%s};\n'
                     % ', '.join('"%s"' % name for name in expander.controls))
        tables.write('localparam string PO_NAMES [PO_BITS] = \'{%s};\n'
                     % ', '.join('"%s"' % name for name in patterns.groups['_po']))
        tables.write('localparam string SO_NAMES [CHAINS] = \'{%s};\n'
                     % ', '.join('"%s"' % name for name in patterns.groups['_so']))
        clocks = expander.clocks
        tables.write('localparam string CLOCK_NAMES [%d] = \'{%s};\n' % (len(clocks), ', '.join('"%s"' % clock for clock in clocks)))
        tables.write('localparam int CLOCKS = %d;\n' % len(clocks))
        tables.write('localparam int CLOCK_CONTROL [CLOCKS] = \'{%s};\n'
                     % ', '.join(str(expander.controls.index(clock)) for clock in clocks))
        tables.write('localparam int FLOPS = %d;\n' % len(watched))
        tables.write('localparam int FLOP_CLOCK [FLOPS] = \'{%s};\n'
                     % ', '.join(str(clocks.index(cell['clock'])) for cell in watched))
        tables.write('localparam int FLOP_CHAIN [FLOPS] = \'{%s};\n' % ', '.join(str(cell['chain']) for cell in watched))
        tables.write('localparam int FLOP_CELL [FLOPS] = \'{%s};\n' % ', '.join(str(cell['place']) for cell in watched))
        tables.write('localparam bit FLOP_IN_INV [FLOPS] = \'{%s};\n'
                     % ', '.join("1'b1" if cell['in_inv'] else "1'b0" for cell in watched))
        tables.write('localparam int MEMORIES = %d;\n' % len(memories))
        tables.write('localparam string FLOP_NAMES [FLOPS] = \'{%s};\n'
                     % ', '.join('"%s"' % '/'.join(cell['path']) for cell in watched))


# ---------------------------------------------------------------- selection

def parse_selection(text, count):
    """Pattern numbers from a list such as 0-63,500,1000-; 'sample:N' takes N from the start, middle and end."""
    text = text.strip()
    if text in ('', 'all'):
        return list(range(count))
    match = re.fullmatch(r'sample:(\d+)', text)
    if match:
        wanted = int(match.group(1))
        if wanted >= count:
            return list(range(count))
        third = wanted // 3
        middle = count // 2 - third // 2
        chosen = set(range(wanted - 2 * third)) | set(range(middle, middle + third)) | set(range(count - third, count))
        return sorted(chosen)
    chosen = set()
    for part in text.split(','):
        match = re.fullmatch(r'(\d+)(?:-(\d*))?', part.strip())
        if not match:
            raise StilError('pattern selection %r is not read' % part)
        first = int(match.group(1))
        last = first if match.group(2) is None else (int(match.group(2)) if match.group(2) else count - 1)
        if last >= count or first > last:
            raise StilError('pattern selection %s is outside 0 to %d' % (part, count - 1))
        chosen.update(range(first, last + 1))
    return sorted(chosen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--stil', required=True)
    parser.add_argument('--patterns', default='all', help='all, sample:N or a list such as 0-63,500,1000-')
    parser.add_argument('--jobs', type=int, default=1, help='vector files the selection is split into')
    parser.add_argument('--out', help='vector file, or its prefix when split')
    parser.add_argument('--write', action='append', default=[], metavar='PATH=PATTERNS',
                        help='one more vector file, of its own selection')
    parser.add_argument('--netlist', action='append', help='netlist whose top the harness wraps, and its modules')
    parser.add_argument('--top', default='qm_top')
    parser.add_argument('--chains', help='chain table, for the check of the scan cells and the watched flops')
    parser.add_argument('--harness', help='harness written beside the tables include')
    arguments = parser.parse_args()
    try:
        patterns = Patterns(arguments.stil, arguments.chains)
        count = patterns.split()
        selection = parse_selection(arguments.patterns, count)
        if arguments.harness:
            if not (arguments.netlist and arguments.chains):
                raise StilError('the harness needs --netlist and --chains')
            with open(os.devnull, 'w') as nothing:
                write_harness(patterns, Expander(patterns, nothing), arguments.netlist, arguments.top,
                              arguments.chains, arguments.harness)
        jobs = max(1, min(arguments.jobs, len(selection)))
        size = -(-len(selection) // jobs)
        files = []
        if arguments.out:
            for job in range(jobs):
                part = selection[job * size:(job + 1) * size]
                files.append((arguments.out if arguments.jobs == 1 else '%s.%d' % (arguments.out, job), part))
        for item in arguments.write:
            path, _, text = item.partition('=')
            files.append((path, parse_selection(text, count)))
        cycles = 0
        for path, part in files:
            with open(path, 'w') as output:
                expander = Expander(patterns, output)
                expander.write(part)
                cycles += expander.cycles
    except (StilError, OSError, ValueError, KeyError, IndexError) as problem:
        print('stil_vectors: %s: %s' % (arguments.stil, problem), file=sys.stderr)
        return 1
    print('stil_vectors: %d patterns in the file, %d selected (%s), %d vector files, %d cycles'
          % (count, len(selection), arguments.patterns, len(files), cycles))
    return 0


if __name__ == '__main__':
    sys.exit(main())
