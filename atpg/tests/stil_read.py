"""Reader of the generator's patterns.stil: signal groups, scan chains, and each pattern's load, capture and unload."""

import re


class Unparsed(Exception):
    pass


class Pattern:
    def __init__(self, number, load):
        self.number = number
        self.load = load
        self.capture = None
        self.inputs = None
        self.outputs = None
        self.unload = None


CALL = re.compile(r'(?:"([^"]+)"\s*:\s*)?(Call|Macro)\s+"([^"]+)"\s*(?:\{([^{}]*)\}|;)')
ASSIGNMENT = re.compile(r'"([^"]+)"\s*=\s*([^;]*);')


def block(text, keyword):
    """Body of the first top-level block that opens with keyword, braces matched."""
    match = re.search(r'\b%s(?!\w)[^{;]*\{' % keyword, text)
    if not match:
        raise Unparsed('no %s block' % keyword)
    depth = 1
    for position in range(match.end(), len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    raise Unparsed('the %s block does not close' % keyword)


def assignments(body):
    return {name: re.sub(r'\s+', '', value) for name, value in ASSIGNMENT.findall(body)}


class Stil:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Unparsed('cannot read %s: %s' % (path, error))
        text = re.sub(r'Ann\s*\{\*.*?\*\}', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        if not re.match(r'\s*STIL\s+1\.0\s*;', text):
            raise Unparsed('%s does not begin with STIL 1.0' % path)

        self.groups = {}
        for name, members in re.findall(r'"([^"]+)"\s*=\s*\'([^\']*)\'', block(text, 'SignalGroups')):
            self.groups[name] = re.findall(r'"([^"]+)"', members)

        self.chains = {}
        if re.search(r'\bScanStructures\b', text):
            for name, body in re.findall(r'ScanChain\s+"([^"]+)"\s*\{([^{}]*)\}', block(text, 'ScanStructures')):
                fields = dict(re.findall(r'\b(ScanLength|ScanIn|ScanOut)\s+"?([^";\s]+)"?\s*;', body))
                self.chains[name] = fields

        self.patterns = []
        self.read_patterns(block(text, r'Pattern\s+"[^"]+"'))

    def read_patterns(self, body):
        current = None
        for label, kind, name, values in CALL.findall(body):
            if kind == 'Macro':
                continue
            values = assignments(values)
            if name == 'load_unload':
                unload = {signal: value for signal, value in values.items() if signal in self.groups.get('_so', [])}
                load = {signal: value for signal, value in values.items() if signal in self.groups.get('_si', [])}
                if current is not None:
                    current.unload = unload
                if label == 'end':
                    current = None
                    continue
                number = len(self.patterns)
                found = re.fullmatch(r'pattern\s+(\d+)', label)
                if found:
                    number = int(found.group(1))
                elif label:
                    raise Unparsed('load_unload labelled "%s"' % label)
                current = Pattern(number, load)
                self.patterns.append(current)
            elif name.startswith('capture'):
                if current is None or current.capture is not None:
                    raise Unparsed('%s call without its own load' % name)
                current.capture = name
                current.inputs = values.get('_pi', '')
                current.outputs = values.get('_po', '')
            else:
                raise Unparsed('call of an unknown procedure %s' % name)
        if not self.patterns:
            raise Unparsed('no pattern')

    def pattern(self, number):
        for pattern in self.patterns:
            if pattern.number == number:
                return pattern
        raise Unparsed('no pattern %d' % number)

    def input_value(self, pattern, port):
        """Forced value of a _pi bit in the pattern's capture."""
        order = self.groups.get('_pi', [])
        if port not in order:
            raise Unparsed('%s is not in _pi' % port)
        if pattern.inputs is None or len(pattern.inputs) != len(order):
            raise Unparsed('pattern %d forces no full _pi' % pattern.number)
        return pattern.inputs[order.index(port)]


def loaded_bit(pattern, chain, cell):
    """Stored bit that the pattern loads into cell (index from scan-in) of a chain table entry."""
    data = pattern.load.get(chain['scan_in'])
    if data is None:
        raise Unparsed('pattern %d loads nothing into %s' % (pattern.number, chain['scan_in']))
    position = cell_position(chain, cell)
    if len(data) <= position:
        raise Unparsed('pattern %d loads only %d bits into %s' % (pattern.number, len(data), chain['scan_in']))
    character = data[len(data) - 1 - position]
    if character not in '01':
        raise Unparsed('pattern %d loads %s into %s' % (pattern.number, character, chain['scan_in']))
    return int(character) ^ chain['cells'][cell]['in_inv']


def unloaded_bit(pattern, chain, cell):
    """Expected stored bit of a cell at the pattern's unload, or None where masked."""
    data = pattern.unload.get(chain['scan_out']) if pattern.unload else None
    if data is None:
        raise Unparsed('pattern %d has no unload on %s' % (pattern.number, chain['scan_out']))
    if len(data) < chain['length']:
        raise Unparsed('pattern %d unloads only %d bits on %s' % (pattern.number, len(data), chain['scan_out']))
    character = data[chain['length'] - 1 - cell_position(chain, cell)]
    if character == 'X':
        return None
    if character not in 'LH':
        raise Unparsed('pattern %d strobes %s on %s' % (pattern.number, character, chain['scan_out']))
    return int(character == 'H') ^ chain['cells'][cell]['out_inv']


def cell_position(chain, cell):
    """Bit position of a chain table entry, lockup latches skipped."""
    return sum(1 for entry in chain['cells'][:cell] if not entry.get('latch'))
