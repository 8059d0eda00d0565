"""Gate-level netlist reader for the netlist checks: Liberty cells and structural Verilog."""

import gzip
import re

# ---------------------------------------------------------------- Liberty

LIBERTY_LINE = re.compile(
    r'^\s*(?:(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)'
    r'|(direction|function|clock_gating_integrated_cell|next_state|data_in|clocked_on|enable|clock)'
    r'\s*:\s*"?([^";]*)"?\s*;)')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.storage = None
        self.state_names = []
        self.next_state = None
        self.clock_pin = None

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == 'input']

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == 'output']

    def is_sequential(self):
        return self.storage is not None

    def single_input_function(self):
        """'buffer' or 'inverter' for a one-input cell that passes or inverts it, else None."""
        if self.storage or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = self.function.get(self.outputs[0], '').replace(' ', '')
        pin = self.inputs[0]
        while function.startswith('(') and function.endswith(')'):
            function = function[1:-1]
        if function == pin:
            return 'buffer'
        if function in ('!' + pin, '!(' + pin + ')', pin + "'"):
            return 'inverter'
        return None

    def constant(self):
        """0 or 1 for a tie cell, else None."""
        if self.inputs or len(self.outputs) != 1:
            return None
        function = self.function.get(self.outputs[0], '').strip()
        if function in ('0', '1'):
            return int(function)
        return None


def evaluate_function(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return 1 - primary()
        if token == '(':
            value = disjunction()
            take()
        elif token in ('0', '1'):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            value &= primary()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ('+', '|', '^'):
            operator = take()
            other = conjunction()
            value = value ^ other if operator == '^' else value | other
        return value

    return disjunction()


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as text:
            for line in text:
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                group, name, attribute, value = match.groups()
                if group == 'cell':
                    cell = cells.setdefault(name, Cell(name))
                    pin = None
                elif cell is None:
                    continue
                elif group in ('pin', 'bus'):
                    pin = name
                elif group in ('ff', 'latch', 'statetable'):
                    cell.storage = group
                    cell.state_names = [state.strip() for state in name.split(',')]
                elif attribute == 'clock_gating_integrated_cell':
                    cell.storage = 'clock_gate'
                elif attribute in ('next_state', 'data_in'):
                    cell.next_state = value
                elif attribute in ('clocked_on', 'enable'):
                    cell.clock_pin = value.strip().lstrip('!').strip('() ')
                elif attribute == 'clock' and pin is not None and value.strip() == 'true':
                    cell.clock_pin = cell.clock_pin or pin
                elif attribute == 'direction' and pin is not None:
                    cell.direction.setdefault(pin, value.strip())
                elif attribute == 'function' and pin is not None:
                    cell.function.setdefault(pin, value.strip())
    return cells


# ---------------------------------------------------------------- Verilog

VERILOG_TOKEN = re.compile(
    r"\\(\S+)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(\S)")


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, number, name, decimal, mark = match.groups()
        if escaped is not None:
            tokens.append(('name', escaped))
        elif number is not None:
            tokens.append(('number', number))
        elif name is not None:
            tokens.append(('name', name))
        elif decimal is not None:
            tokens.append(('number', decimal))
        else:
            tokens.append(('mark', mark))
    return tokens


def constant_bits(number):
    size, _, rest = number.partition("'")
    base = rest.lstrip('sS')[0].lower()
    digits = rest.lstrip('sS')[1:].replace('_', '').lower()
    width = {'b': 1, 'o': 3, 'h': 4}.get(base)
    if width is None:
        value = int(digits)
        size = int(size) if size else 32
        return [str((value >> i) & 1) for i in reversed(range(size))]
    bits = ''
    for digit in digits:
        if digit in 'xz?':
            bits += (digit if digit != '?' else 'z') * width
        else:
            bits += format(int(digit, 16), '0%db' % width)
    size = int(size) if size else len(bits)
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in 'xz' else '0')
    return list(bits)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, i) for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, name, type_name):
        self.name = name
        self.type = type_name
        self.pins = {}


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ('end', None)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError('expected %s, found %s' % (expected, token[1]))
        self.position += 1
        return token

    def parse(self):
        modules = {}
        while self.peek()[0] != 'end':
            if self.peek() != ('name', 'module'):
                raise ValueError('%s outside a module' % self.peek()[1])
            module = self.module()
            modules[module.name] = module
        return modules

    def range(self):
        if self.peek()[1] != '[':
            return None
        self.take('[')
        msb = int(self.take()[1])
        self.take(':')
        lsb = int(self.take()[1])
        self.take(']')
        return msb, lsb

    def module(self):
        self.take('module')
        module = Module(self.take()[1])
        if self.peek()[1] == '#':
            self.skip_parenthesized()
        if self.peek()[1] == '(':
            self.take('(')
            direction = None
            bounds = None
            while self.peek()[1] != ')':
                token = self.take()
                if token[1] in ('input', 'output', 'inout'):
                    direction = token[1]
                    while self.peek()[1] in ('wire', 'logic'):
                        self.take()
                    bounds = self.range()
                elif token[0] == 'name':
                    module.port_order.append(token[1])
                    if direction:
                        module.ports[token[1]] = direction
                    if bounds:
                        module.ranges[token[1]] = bounds
            self.take(')')
        self.take(';')
        while True:
            keyword = self.peek()[1]
            if keyword == 'endmodule':
                self.take()
                return module
            if keyword in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                self.declaration(module)
            elif keyword == 'assign':
                self.take()
                left = self.expression(module)
                self.take('=')
                right = self.expression(module)
                self.take(';')
                module.assigns.append((left, right))
            elif self.peek()[0] == 'name':
                self.instance(module)
            elif keyword == ';':
                self.take()
            else:
                raise ValueError('%s in module %s' % (keyword, module.name))

    def skip_parenthesized(self):
        self.take('#')
        depth = 0
        while True:
            mark = self.take()[1]
            if mark == '(':
                depth += 1
            elif mark == ')':
                depth -= 1
                if depth == 0:
                    return

    def declaration(self, module):
        kind = self.take()[1]
        while self.peek()[1] in ('wire', 'logic', 'reg'):
            self.take()
        bounds = self.range()
        while True:
            name = self.take()[1]
            if kind in ('input', 'output', 'inout'):
                module.ports[name] = kind
            if bounds:
                module.ranges[name] = bounds
            if self.take()[1] == ';':
                return

    def instance(self, module):
        type_name = self.take()[1]
        if self.peek()[1] == '#':
            self.skip_parenthesized()
        instance = Instance(self.take()[1], type_name)
        self.take('(')
        while self.peek()[1] != ')':
            if self.peek()[1] == ',':
                self.take()
                continue
            self.take('.')
            pin = self.take()[1]
            self.take('(')
            bits = [] if self.peek()[1] == ')' else self.expression(module)
            self.take(')')
            instance.pins[pin] = bits
        self.take(')')
        self.take(';')
        module.instances.append(instance)

    def expression(self, module):
        token = self.peek()
        if token[1] == '{':
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == '}':
                    return bits
        self.take()
        if token[0] == 'number':
            return constant_bits(token[1])
        name = token[1]
        if self.peek()[1] == '[':
            self.take('[')
            high = int(self.take()[1])
            if self.peek()[1] == ':':
                self.take(':')
                low = int(self.take()[1])
                self.take(']')
                step = -1 if high >= low else 1
                return ['%s[%d]' % (name, i) for i in range(high, low + step, step)]
            self.take(']')
            return ['%s[%d]' % (name, high)]
        return module.bits(name)


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as text:
            parser = Parser(tokenize(text.read()))
        try:
            modules.update(parser.parse())
        except (ValueError, IndexError) as problem:
            raise SystemExit('%s: cannot read the netlist near token %d: %s' % (path, parser.position, problem))
    return modules


# ---------------------------------------------------------------- connectivity

CONSTANTS = ('0', '1', 'x', 'z')


class Netlist:
    """Bit-level connectivity of one module whose instances are Liberty cells or other modules."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.cells = cells
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                net = self.net(bit)
                if direction == 'input':
                    self.driver[net] = ('port', bit)
                else:
                    self.loads.setdefault(net, []).append(('port', bit))
        self.instances = {instance.name: instance for instance in module.instances}
        for instance in module.instances:
            directions = self.directions(instance.type)
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance.type, pin, len(bits))
                for pin_bit, bit in zip(names, bits):
                    net = self.net(bit)
                    self.pin_net[(instance.name, pin_bit)] = net
                    direction = directions.get(pin, 'input')
                    if direction == 'output':
                        self.driver[net] = (instance.name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))

    def join(self, target, source):
        target = self.net(target)
        source = self.net(source)
        if target != source:
            if target in CONSTANTS:
                target, source = source, target
            self.alias[target] = source

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def directions(self, type_name):
        if type_name in self.cells:
            return self.cells[type_name].direction
        if type_name in self.modules:
            return self.modules[type_name].ports
        raise KeyError('no cell or module %s' % type_name)

    def pin_bits(self, type_name, pin, width):
        if type_name in self.modules:
            bits = self.modules[type_name].bits(pin)
            if len(bits) == width:
                return bits
        if width == 1:
            return [pin]
        return ['%s[%d]' % (pin, i) for i in reversed(range(width))]

    def cell(self, instance_name):
        return self.cells.get(self.instances[instance_name].type)

    def connected(self, instance_name, pin):
        return self.pin_net.get((instance_name, pin))

    def input_pins(self, instance_name):
        cell = self.cell(instance_name)
        return [pin for pin in cell.inputs if (instance_name, pin) in self.pin_net]

    def output_net(self, instance_name):
        cell = self.cell(instance_name)
        return self.pin_net.get((instance_name, cell.outputs[0]))


def pin_base(pin_bit):
    return pin_bit.split('[')[0]
