"""Stuck-at fault universe of a flat netlist, from its ports and the Liberty pin directions."""

import gzip
import re


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    try:
        with opener(path, 'rt') as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable('cannot read %s: %s' % (path, error))


# Liberty

TYPE_GROUP = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')
CELL_TOKEN = re.compile(r'\b(pin|bus|pg_pin)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
                        r'|\b(direction|bus_type)\s*:\s*"?(\w+)"?\s*;'
                        r'|([{}])')


def bus_bits(body):
    values = dict(re.findall(r'\b(bit_from|bit_to)\s*:\s*(\d+)\s*;', body))
    if 'bit_from' not in values or 'bit_to' not in values:
        return None
    first, last = int(values['bit_from']), int(values['bit_to'])
    step = 1 if last >= first else -1
    return list(range(first, last + step, step))


def cell_pins(text, start, types):
    """Signal pins of the cell group opening at start, buses expanded to bits, with directions."""
    pins = {}
    stack = []
    position = start
    for match in CELL_TOKEN.finditer(text, start):
        kind, name, attribute, value, brace = match.groups()
        if brace == '{':
            stack.append(None)
        elif brace == '}':
            if not stack:
                raise Unreadable('unbalanced braces in a cell group')
            group = stack.pop()
            if group is not None and group['kind'] in ('pin', 'bus') and len(stack) == 1:
                names = [part.strip() for part in group['name'].split(',')]
                if group['kind'] == 'bus':
                    bits = types.get(group.get('bus_type'))
                    if bits is None:
                        raise Unreadable('bus %s has no known bus_type' % group['name'])
                    names = ['%s[%d]' % (names[0], bit) for bit in bits]
                for pin in names:
                    pins[pin] = group.get('direction')
            if not stack:
                return pins
        elif kind:
            stack.append({'kind': kind, 'name': name})
        elif attribute and stack and stack[-1] is not None:
            stack[-1][attribute] = value
        position = match.end()
    raise Unreadable('cell group at offset %d does not close' % position)


LIBRARIES = {}


def library(path):
    """Text, bus types and cell offsets of a Liberty file, read once per run."""
    if path not in LIBRARIES:
        text = read_text(path)
        types = {name: bus_bits(body) for name, body in TYPE_GROUP.findall(text)}
        cells = {}
        for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            cells.setdefault(match.group(1), match.start())
        LIBRARIES[path] = (text, types, cells)
    return LIBRARIES[path]


def liberty_pins(paths, wanted):
    """Pin directions of the wanted cells, from the first file that defines each."""
    found = {}
    for path in paths:
        text, types, cells = library(path)
        for name in wanted:
            if name not in found and name in cells:
                found[name] = cell_pins(text, cells[name], types)
    return found


# Netlist

def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
DECLARATION = re.compile(r'^(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$', re.S)
INSTANCE = re.compile(r'^(%s)\s+(%s)\s*\((.*)\)$' % (IDENTIFIER, IDENTIFIER), re.S)
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}


def read_netlist(path):
    """Port bits and cell instances of a flat structural netlist."""
    text = strip_comments(read_text(path))
    if len(re.findall(r'\bmodule\b', text)) != 1:
        raise Unreadable('%s must hold exactly one module' % path)
    ports = []
    instances = {}
    body = re.sub(r'\bendmodule\b', ';', text)
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(('module', 'wire', 'assign', 'supply')):
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, first, last, names = declaration.groups()
            for name in (part.strip() for part in names.split(',')):
                if first is None:
                    ports.append((name, direction))
                else:
                    low, high = sorted((int(first), int(last)))
                    ports.extend(('%s[%d]' % (name, bit), direction) for bit in range(low, high + 1))
            continue
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in KEYWORDS:
            name = instance.group(2).lstrip('\\')
            if name in instances:
                raise Unreadable('%s: instance %s appears twice' % (path, name))
            instances[name] = instance.group(1).lstrip('\\')
            continue
        raise Unreadable('%s: cannot read the statement "%s"' % (path, ' '.join(statement.split())[:80]))
    return ports, instances


# Universe

SIGNAL_DIRECTIONS = ('input', 'output', 'inout')


def fault_universe(netlist, liberty):
    """Every (path, pin, sa0|sa1) of the netlist: each port bit and each signal pin of each cell."""
    ports, instances = read_netlist(netlist)
    pins = liberty_pins(liberty, sorted(set(instances.values())))
    unknown = sorted(set(instances.values()) - set(pins))
    if unknown:
        raise Unreadable('no Liberty cell for %s' % ', '.join(unknown))
    sites = [('<port>', name) for name, _ in ports]
    for instance, cell in sorted(instances.items()):
        for pin, direction in sorted(pins[cell].items()):
            if direction in SIGNAL_DIRECTIONS:
                sites.append((instance, pin))
            elif direction != 'internal':
                raise Unreadable('pin %s of %s has direction %s' % (pin, cell, direction))
    return [(path, pin, value) for path, pin in sites for value in ('sa0', 'sa1')]
