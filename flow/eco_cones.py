#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py   Changed logic cones for the functional ECO
# ----------------------------------------------------------------------

import argparse
import gzip
import heapq
import random
import re
import sys
import time
from collections import Counter, defaultdict, deque

UNIFORM_PATTERNS = 4096
BIASED_PATTERNS  = 2048
PATTERNS         = UNIFORM_PATTERNS + 2 * BIASED_PATTERNS
MASK             = (1 << PATTERNS) - 1
SEED             = 1
CHECK_SEED       = 2
CUT_INPUTS       = 16
CUT_NODES        = 400
PROOF_TRIES      = 2
SAT_NODES        = 4000
SAT_CONFLICTS    = 2000

CONST0 = "1'b0"
CONST1 = "1'b1"


class EcoError(Exception):
    pass


# ======================================================================
# Liberty cells
# ======================================================================

LIBERTY_TOKEN   = re.compile(r'([A-Za-z_]\w*)\s*\(([^()\n]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;"\n]*?)\s*;')
CELL_START      = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
TYPE_GROUP      = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}')
TYPE_BIT        = re.compile(r'(bit_from|bit_to)\s*:\s*(\d+)')
FUNCTION_TOKEN  = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def compile_function(text):
    """Liberty function to (argument names, bit-parallel lambda m, *args)."""
    tokens = FUNCTION_TOKEN.findall(text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise EcoError(f'cannot read function "{text}"')
    names = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '(':
            inner = disjunction()
            if take() != ')':
                raise EcoError(f'unbalanced function "{text}"')
            result = f'({inner})'
        elif token == '!':
            result = f'(m ^ {primary()})'
        elif token == '0':
            result = '0'
        elif token == '1':
            result = 'm'
        elif token[0].isalpha() or token[0] == '_':
            if token not in names:
                names.append(token)
            result = f'a{names.index(token)}'
        else:
            raise EcoError(f'unexpected "{token}" in function "{text}"')
        while peek() == "'":
            take()
            result = f'(m ^ {result})'
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = f'({result} ^ {primary()})'
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {exclusive()})'
        return result

    def disjunction():
        result = conjunction()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {conjunction()})'
        return result

    expression = disjunction()
    if position != len(tokens):
        raise EcoError(f'trailing text in function "{text}"')
    arguments = ''.join(f', a{index}' for index in range(len(names)))
    return names, eval(f'lambda m{arguments}: {expression}')


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = 'logic'
        self.direction = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = ()
        self.next_state = None
        self.polarity = 0
        self.data_pin = None
        self.enable_pin = None
        self.buses = {}
        self.identity = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == 'input']

    @property
    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == 'output']


def read_text(path):
    if path.endswith('.gz'):
        with gzip.open(path, 'rt') as stream:
            return stream.read()
    with open(path) as stream:
        return stream.read()


def parse_cell(name, body, types):
    master = Master(name)
    cell_attributes = {}
    pins = {}
    registers = []
    stack = [('cell', '', cell_attributes)]
    for match in LIBERTY_TOKEN.finditer(body):
        if match.group(1):
            kind = match.group(1)
            argument = match.group(2).strip().strip('"')
            attributes = {}
            if len(stack) == 1:
                if kind in ('pin', 'bus'):
                    pins[argument] = (kind, attributes)
                elif kind in ('ff', 'latch', 'statetable'):
                    registers.append((kind, argument, attributes))
            stack.append((kind, argument, attributes))
        elif match.group(3):
            stack.pop()
            if not stack:
                break
        else:
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')

    for pin, (kind, attributes) in pins.items():
        direction = attributes.get('direction', 'input')
        bits = [pin]
        if kind == 'bus':
            bus_type = attributes.get('bus_type')
            if bus_type not in types:
                raise EcoError(f'{name}: bus {pin} has no type')
            first, last = types[bus_type]
            step = -1 if first > last else 1
            bits = [f'{pin}[{index}]' for index in range(first, last + step, step)]
            master.buses[pin] = bits
        for bit in bits:
            master.direction[bit] = direction
            if attributes.get('clock') == 'true' or attributes.get('clock_gate_clock_pin') == 'true':
                master.clock_pins.add(bit)
            if attributes.get('clock_gate_enable_pin') == 'true':
                master.enable_pin = bit
            if direction == 'output' and 'function' in attributes:
                master.functions[bit] = compile_function(attributes['function'])

    if not master.direction:
        master.kind = 'empty'
    elif 'clock_gating_integrated_cell' in cell_attributes:
        master.kind = 'gate'
        if master.enable_pin is None:
            raise EcoError(f'{name}: clock gate without an enable pin')
    elif any(kind == 'latch' for kind, _, _ in registers):
        master.kind = 'latch'
    elif any(kind == 'ff' for kind, _, _ in registers):
        master.kind = 'register'
        _, variables, attributes = next(entry for entry in registers if entry[0] == 'ff')
        master.state = tuple(variable.strip() for variable in variables.split(','))
        master.next_state = compile_function(attributes['next_state'])
        master.clock_pins.update(compile_function(attributes['clocked_on'])[0])
        master.data_pin = 'D' if 'D' in master.direction else None
        if master.data_pin is None:
            raise EcoError(f'{name}: flip-flop without a D pin')

        # Capture polarity, with every other input low (scan enable off)
        names, function = master.next_state
        values = [1 if pin == master.data_pin else 0 for pin in names]
        high = function(1, *values)
        low = function(1, *[0 for _ in names])
        if (high, low) == (1, 0):
            master.polarity = 0
        elif (high, low) == (0, 1):
            master.polarity = 1
        else:
            raise EcoError(f'{name}: next state does not follow {master.data_pin}')
    elif any(pin not in master.functions for pin in master.outputs):
        master.kind = 'macro'

    if master.kind == 'logic':
        inputs = [pin for pin in master.inputs if pin not in master.clock_pins]
        if len(inputs) == 1 and len(master.outputs) == 1:
            names, function = master.functions[master.outputs[0]]
            if names == inputs:
                master.identity = {(0, 1): 'buffer', (1, 0): 'inverter'}.get((function(1, 0), function(1, 1)))
    return master


def read_liberty(paths, wanted):
    masters = {}
    for path in paths:
        text = read_text(path)
        types = {}
        for match in TYPE_GROUP.finditer(text):
            bits = dict(TYPE_BIT.findall(match.group(2)))
            if 'bit_from' in bits and 'bit_to' in bits:
                types[match.group(1)] = (int(bits['bit_from']), int(bits['bit_to']))
        starts = list(CELL_START.finditer(text))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in masters:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            masters[name] = parse_cell(name, text[match.end():end], types)
    return masters


# ======================================================================
# Gate netlists
# ======================================================================

COMMENT         = re.compile(r'(\\\S+)|//[^\n]*|/\*.*?\*/', re.S)
STATEMENT       = re.compile(r'(?:\\\S+\s|[^;\\])*;')
VERILOG_TOKEN   = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
EMPTY_INSTANCE  = re.compile(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$')
DECLARATIONS    = ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1')


class Cell:
    __slots__ = ('name', 'master', 'pins', 'variable')

    def __init__(self, name, master, pins, variable=None):
        self.name = name
        self.master = master
        self.pins = pins
        self.variable = variable if variable is not None else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.port_order = []
        self.instances = []
        self.empty = []
        self.assigns = []


def unescape(token):
    return token[1:].rstrip() if token.startswith('\\') else token


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip('sS')
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[rest[0].lower()]
    digits = rest[1:].replace('_', '')
    if re.search(r'[xXzZ?]', digits):
        raise EcoError(f'unknown bits in constant {token}')
    value = int(digits, base)
    width = int(size) if size else 32
    return [CONST1 if (value >> bit) & 1 else CONST0 for bit in range(width - 1, -1, -1)]


def parse_expression(tokens, position):
    """Bit references of one connection, most significant first."""
    token = tokens[position]
    if token == '{':
        items = []
        position += 1
        while tokens[position] != '}':
            if tokens[position] == ',':
                position += 1
                continue
            part, position = parse_expression(tokens, position)
            items.extend(part)
        return items, position + 1
    if "'" in token:
        return [('const', bit) for bit in constant_bits(token)], position + 1
    if token[0].isdigit():
        return [('const', bit) for bit in constant_bits(f"32'd{token}")], position + 1
    name = unescape(token)
    position += 1
    if position < len(tokens) and tokens[position] == '[':
        high = int(tokens[position + 1])
        if tokens[position + 2] == ':':
            low = int(tokens[position + 3])
            position += 5
        else:
            low = high
            position += 3
        return [('range', name, high, low)], position
    return [('name', name)], position


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == '[':
        return (int(tokens[position + 1]), int(tokens[position + 3])), position + 5
    return None, position


def read_modules(path):
    with open(path) as stream:
        text = stream.read()
    text = COMMENT.sub(lambda match: match.group(1) or ' ', text)
    modules = []
    module = None
    for match in STATEMENT.finditer(text):
        statement = match.group(0)
        while True:
            stripped = statement.lstrip()
            if stripped.startswith('endmodule'):
                module = None
                statement = stripped[len('endmodule'):]
                continue
            break
        if module is not None:
            empty = EMPTY_INSTANCE.match(statement)
            if empty and empty.group(1) not in DECLARATIONS:
                module.empty.append((empty.group(1), unescape(empty.group(2))))
                continue
        tokens = VERILOG_TOKEN.findall(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == 'module':
            module = Module(unescape(tokens[1]))
            modules.append(module)
            module.port_order = [unescape(token) for token in tokens[2:] if token not in ('(', ')', ',', ';')]
            continue
        if module is None:
            continue
        if keyword in DECLARATIONS:
            position = 1
            while tokens[position] in ('wire', 'reg', 'signed', 'logic'):
                position += 1
            width, position = parse_range(tokens, position)
            for token in tokens[position:]:
                if token in (',', ';'):
                    continue
                name = unescape(token)
                if width is not None:
                    module.ranges[name] = width
                if keyword in ('input', 'output', 'inout'):
                    module.directions[name] = keyword
            continue
        if keyword == 'assign':
            equal = tokens.index('=')
            left, _ = parse_expression(tokens, 1)
            right, _ = parse_expression(tokens, equal + 1)
            module.assigns.append((left, right))
            continue

        # Instance of a cell
        position = 1
        if tokens[position] == '#':
            depth = 0
            position += 1
            while True:
                if tokens[position] == '(':
                    depth += 1
                elif tokens[position] == ')':
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        name = unescape(tokens[position])
        position += 2
        connections = []
        while tokens[position] != ')':
            if tokens[position] == ',':
                position += 1
                continue
            if tokens[position] != '.':
                raise EcoError(f'{path}: positional connections on {name} are not read')
            pin = unescape(tokens[position + 1])
            position += 3
            if tokens[position] == ')':
                connections.append((pin, []))
            else:
                bits, position = parse_expression(tokens, position)
                connections.append((pin, bits))
            position += 1
        module.instances.append((keyword, name, connections))
    return modules


def expand(module, reference):
    if reference[0] == 'const':
        return [reference[1]]
    if reference[0] == 'range':
        _, name, high, low = reference
        step = -1 if high > low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]
    name = reference[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high > low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.net_names = []
        self.net_ids = {}
        self.cells = []
        self.cell_ids = {}
        self.inputs = {}
        self.outputs = {}
        self.empty_cells = set()

    def net(self, name):
        index = self.net_ids.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_ids[name] = index
            self.net_names.append(name)
        return index

    def add_cell(self, cell):
        if cell.name in self.cell_ids or cell.name in self.empty_cells:
            raise EcoError(f'{self.path}: instance {cell.name} appears twice')
        self.cell_ids[cell.name] = len(self.cells)
        self.cells.append(cell)

    @classmethod
    def build(cls, path, modules, library):
        if not modules:
            raise EcoError(f'{path}: no module')
        used = {master for module in modules for master, _, _ in module.instances}
        tops = [module for module in modules if module.name not in used]
        module = tops[-1] if tops else modules[-1]
        netlist = cls(path, library)

        # Nets joined by assign statements
        parent = {}

        def find(name):
            root = name
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(name, name) != root:
                parent[name], name = root, parent[name]
            return root

        ports = set()
        for name, direction in module.directions.items():
            ports.update(expand(module, ('name', name)))
        for left, right in module.assigns:
            left_bits = [bit for reference in left for bit in expand(module, reference)]
            right_bits = [bit for reference in right for bit in expand(module, reference)]
            if len(left_bits) != len(right_bits):
                raise EcoError(f'{path}: assign of unequal widths')
            for one, other in zip(left_bits, right_bits):
                one, other = find(one), find(other)
                if one == other:
                    continue
                if one in (CONST0, CONST1) or (one in ports and other not in (CONST0, CONST1)):
                    one, other = other, one
                parent[one] = other

        for name in module.port_order:
            direction = module.directions.get(name)
            for bit in expand(module, ('name', name)):
                if direction == 'input':
                    netlist.inputs[bit] = netlist.net(find(bit))
                elif direction == 'output':
                    netlist.outputs[bit] = netlist.net(find(bit))
                else:
                    raise EcoError(f'{path}: port {bit} is {direction}')

        missing = set()
        for _, name in module.empty:
            netlist.empty_cells.add(name)
        for master_name, name, connections in module.instances:
            master = library.get(master_name)
            if master is None:
                if any(bits for _, bits in connections):
                    missing.add(master_name)
                else:
                    netlist.empty_cells.add(name)
                continue
            pins = {}
            for pin, references in connections:
                bits = [bit for reference in references for bit in expand(module, reference)]
                if not bits:
                    continue
                targets = master.buses.get(pin, [pin])
                if len(bits) != len(targets):
                    raise EcoError(f'{path}: {name} pin {pin} takes {len(targets)} bits, given {len(bits)}')
                for target, bit in zip(targets, bits):
                    if target not in master.direction:
                        raise EcoError(f'{path}: {master_name} has no pin {target}')
                    pins[target] = netlist.net(find(bit))
            if master.kind == 'empty':
                netlist.empty_cells.add(name)
            else:
                netlist.add_cell(Cell(name, master, pins))
        if missing:
            raise EcoError(f'{path}: no Liberty cell for {", ".join(sorted(missing))}')
        return netlist

    # ------------------------------------------------------------------
    # Drivers, loads and evaluation order
    # ------------------------------------------------------------------

    def index(self, clock_ports, scan_enable):
        count = len(self.net_names)
        self.driver = [None] * count
        self.loads = [[] for _ in range(count)]
        for name, net in self.inputs.items():
            self.driver[net] = ('port', name)
        for net in (self.net_ids.get(CONST0), self.net_ids.get(CONST1)):
            if net is not None:
                self.driver[net] = ('const', self.net_names[net])
        for index, cell in enumerate(self.cells):
            for pin, net in cell.pins.items():
                if cell.master.direction[pin] == 'output':
                    if self.driver[net] is not None:
                        raise EcoError(f'{self.path}: net {self.net_names[net]} has two drivers')
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        self.output_nets = set(self.outputs.values())

        # Logic cells in evaluation order
        pending = [0] * len(self.cells)
        ready = deque()
        for index, cell in enumerate(self.cells):
            if cell.master.kind == 'logic':
                sources = {net for pin, net in cell.pins.items()
                           if cell.master.direction[pin] == 'input' and isinstance(self.driver[net], tuple)
                           and isinstance(self.driver[net][0], int)
                           and self.cells[self.driver[net][0]].master.kind == 'logic'}
                pending[index] = len(sources)
                if not sources:
                    ready.append(index)
        self.order = []
        while ready:
            index = ready.popleft()
            self.order.append(index)
            cell = self.cells[index]
            for pin, net in cell.pins.items():
                if cell.master.direction[pin] != 'output':
                    continue
                seen = set()
                for load, _ in self.loads[net]:
                    if load in seen or self.cells[load].master.kind != 'logic':
                        continue
                    seen.add(load)
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        logic = sum(1 for cell in self.cells if cell.master.kind == 'logic')
        if len(self.order) != logic:
            raise EcoError(f'{self.path}: combinational loop through {logic - len(self.order)} cells')

        # Clock nets, from the clock ports and the clock gate outputs
        roots = [net for name, net in self.inputs.items() if base_name(name) in clock_ports]
        for cell in self.cells:
            if cell.master.kind == 'gate':
                roots.extend(net for pin, net in cell.pins.items() if cell.master.direction[pin] == 'output')
        self.clock = self.forward(roots)

        # Nets in the scan enable's fan-out, which scan mode alone uses
        roots = [net for name, net in self.inputs.items() if name == scan_enable]
        self.scan = self.forward(roots)
        self.scan_enable = self.inputs.get(scan_enable)

    def forward(self, roots):
        marked = [False] * len(self.net_names)
        queue = deque(roots)
        for net in roots:
            marked[net] = True
        while queue:
            net = queue.popleft()
            for load, _ in self.loads[net]:
                cell = self.cells[load]
                if cell.master.kind != 'logic':
                    continue
                for pin, output in cell.pins.items():
                    if cell.master.direction[pin] == 'output' and not marked[output]:
                        marked[output] = True
                        queue.append(output)
        return marked

    # ------------------------------------------------------------------
    # Net values under a simulation or a canonical structure
    # ------------------------------------------------------------------

    def evaluate(self, algebra, clock_ports, settle=None):
        values = [None] * len(self.net_names)
        for name, net in self.inputs.items():
            if net == self.scan_enable:
                values[net] = algebra.zero
            elif base_name(name) not in clock_ports:
                values[net] = algebra.variable('port ' + name)
        for name, value in ((CONST0, algebra.zero), (CONST1, algebra.one)):
            if name in self.net_ids:
                values[self.net_ids[name]] = value
        for cell in self.cells:
            master = cell.master
            if master.kind == 'register':
                state = algebra.variable('register ' + cell.variable)
                if master.polarity:
                    state = algebra.invert(state)
                states = {master.state[0]: state}
                if len(master.state) > 1:
                    states[master.state[1]] = algebra.invert(state)
                for pin, (names, function) in master.functions.items():
                    if pin in cell.pins:
                        values[cell.pins[pin]] = algebra.apply(function, [states[name] for name in names])
            elif master.kind == 'macro':
                for pin, net in cell.pins.items():
                    if master.direction[pin] == 'output':
                        values[net] = algebra.variable(f'macro {cell.variable}/{pin}')
            elif master.kind == 'latch':
                raise EcoError(f'{self.path}: latch {cell.name} is not handled')
        for net, driver in enumerate(self.driver):
            if driver is None and not self.clock[net]:
                values[net] = algebra.variable('open ' + self.net_names[net])

        for index in self.order:
            cell = self.cells[index]
            for pin, (names, function) in cell.master.functions.items():
                output = cell.pins.get(pin)
                if output is None or self.clock[output]:
                    continue
                arguments = [algebra.variable(f'open {cell.name}/{name}') if cell.pins.get(name) is None
                             else values[cell.pins[name]] for name in names]
                if None in arguments:
                    raise EcoError(f'{self.path}: {cell.name} mixes clock and data')
                values[output] = algebra.apply(function, arguments)
                if settle is not None:
                    values[output] = settle(output, values[output])
        return values

    def endpoints(self, values, algebra, scan_outputs):
        """Endpoint name to (cell index or 'port', pin, value)."""
        result = {}
        for index, cell in enumerate(self.cells):
            master = cell.master
            if master.kind == 'register':
                names, function = master.next_state
                arguments = [algebra.zero if cell.pins.get(name) is None else values[cell.pins[name]]
                             for name in names]
                value = algebra.apply(function, arguments)
                if master.polarity:
                    value = algebra.invert(value)
                result[cell.name] = (index, master.data_pin, value)
            elif master.kind == 'gate':
                net = cell.pins.get(master.enable_pin)
                result[cell.name] = (index, master.enable_pin, algebra.zero if net is None else values[net])
            elif master.kind == 'macro':
                for pin in master.inputs:
                    if pin in master.clock_pins:
                        continue
                    net = cell.pins.get(pin)
                    result[f'{cell.name}/{pin}'] = (index, pin, algebra.zero if net is None else values[net])
        for name, net in self.outputs.items():
            if base_name(name) not in scan_outputs:
                result[name] = ('port', name, values[net])
        return result

    def clock_source(self, net):
        """Port or clock gate at the root of a clock net."""
        while net is not None:
            driver = self.driver[net]
            if driver is None:
                return None
            if driver[0] == 'port':
                return driver[1]
            if driver[0] == 'const':
                return None
            cell = self.cells[driver[0]]
            if cell.master.kind == 'gate':
                return cell.name
            inputs = [other for pin, other in cell.pins.items() if cell.master.direction[pin] == 'input']
            if cell.master.kind != 'logic' or len(inputs) != 1:
                return None
            net = inputs[0]
        return None


def base_name(name):
    return name.split('[', 1)[0]


def register_stem(name):
    """A register's name without the cell kind that synthesis appends."""
    return re.sub(r'\$_[A-Z0-9_]+$', '', name)


def pair_renamed_registers(old, new):
    """Gives a new register the old one's name where only the appended
    cell kind differs, as when an enable becomes part of the logic."""
    stems = {}
    for cell in old.cells:
        if cell.master.kind == 'register':
            stems.setdefault(register_stem(cell.name), []).append(cell.name)
    renamed = []
    for cell in new.cells:
        if cell.master.kind != 'register' or cell.name in old.cell_ids:
            continue
        matches = stems.get(register_stem(cell.name), [])
        if len(matches) != 1 or matches[0] in new.cell_ids:
            continue
        del new.cell_ids[cell.name]
        renamed.append((cell.name, matches[0]))
        cell.name = matches[0]
        cell.variable = matches[0]
        new.cell_ids[cell.name] = new.cells.index(cell)
    return renamed


class Simulation:
    """Bit-parallel values, one bit a pattern."""

    zero = 0
    one = MASK

    def __init__(self, seed):
        self.seed = seed
        self.patterns = {}

    def variable(self, name):
        pattern = self.patterns.get(name)
        if pattern is None:
            generator = random.Random(f'{self.seed}/{name}')
            uniform = generator.getrandbits(UNIFORM_PATTERNS)
            sparse = generator.getrandbits(BIASED_PATTERNS)
            dense = generator.getrandbits(BIASED_PATTERNS)
            for _ in range(2):
                sparse &= generator.getrandbits(BIASED_PATTERNS)
                dense |= generator.getrandbits(BIASED_PATTERNS)
            pattern = uniform | (sparse << UNIFORM_PATTERNS) | (dense << (UNIFORM_PATTERNS + BIASED_PATTERNS))
            self.patterns[name] = pattern
        return pattern

    @staticmethod
    def invert(value):
        return value ^ MASK

    @staticmethod
    def apply(function, arguments):
        return function(MASK, *arguments)


# ======================================================================
# Canonical structure
# ======================================================================

# A literal is twice a node number plus its inversion, and node 0 is
# the constant low. Every gate is keyed by its truth table over the
# sorted nodes of its true support, so buffers, inverter pairs, sizing,
# pin swaps, clones and De Morgan forms of one gate give the same node
# in both netlists. Equal literals are proven equal functions.

class Nodes:
    zero = 0
    one = 1

    def __init__(self):
        self.keys = {}
        self.variables = {}
        self.definitions = {}
        self.merged = {}
        self.count = 1
        self.columns = {}
        self.proofs = Counter()
        self.covers = {}

    def node(self):
        self.count += 1
        return self.count - 1

    def variable(self, name):
        node = self.variables.get(name)
        if node is None:
            node = self.variables[name] = self.node()
        return 2 * node

    @staticmethod
    def invert(literal):
        return literal ^ 1

    def patterns(self, size):
        if size not in self.columns:
            width = 1 << size
            mask = (1 << width) - 1
            columns = []
            for position in range(size):
                block = ((1 << (1 << position)) - 1) << (1 << position)
                period = 1 << (position + 1)
                column = 0
                for start in range(0, width, period):
                    column |= block << start
                columns.append(column & mask)
            self.columns[size] = (mask, columns)
        return self.columns[size]

    def apply(self, function, literals):
        nodes = sorted({literal >> 1 for literal in literals if literal > 1})
        while True:
            mask, columns = self.patterns(len(nodes))
            place = {node: columns[index] for index, node in enumerate(nodes)}
            values = []
            for literal in literals:
                value = mask if literal == 1 else place.get(literal >> 1, 0)
                values.append(value ^ mask if literal > 1 and literal & 1 else value)
            table = function(mask, *values)
            support = [node for index, node in enumerate(nodes)
                       if ((table >> (1 << index)) & ~columns[index] & mask) != (table & ~columns[index] & mask)]
            if len(support) == len(nodes):
                break
            nodes = support
        if not nodes:
            return 1 if table else 0
        inverted = table & 1
        if inverted:
            table ^= mask
        if len(nodes) == 1:
            return 2 * nodes[0] + inverted
        key = (tuple(nodes), table)
        node = self.keys.get(key)
        if node is None:
            node = self.keys[key] = self.node()
            self.definitions[node] = (function, tuple(literals), inverted, tuple(nodes), table)
        if node in self.merged:
            return self.merged[node] ^ inverted
        return 2 * node + inverted

    # ------------------------------------------------------------------
    # Proof of equal functions over a cut
    # ------------------------------------------------------------------

    def cut(self, roots, deep):
        """Inner nodes and cut nodes below the roots, or None if too wide."""
        sides = {}
        for index, root in enumerate(roots):
            sides[root] = sides.get(root, 0) | (1 << index)
        both = (1 << len(roots)) - 1
        heap = [-root for root in sides]
        heapq.heapify(heap)
        inner = []
        cut = []
        while heap:
            node = -heapq.heappop(heap)
            definition = self.definitions.get(node)
            shared = sides[node] == both and node not in roots
            if definition is None or (shared and not deep) or \
                    (shared and len(cut) + len(heap) >= CUT_INPUTS):
                cut.append(node)
                if len(cut) > CUT_INPUTS:
                    return None
                continue
            inner.append(node)
            if len(inner) > CUT_NODES:
                return None
            for child in definition[3]:
                if child not in sides:
                    heapq.heappush(heap, -child)
                    sides[child] = 0
                sides[child] |= sides[node]
        return inner, cut

    def compare(self, first, second, inner, cut):
        """Equal over every value of the cut, or else the differing rows."""
        mask, columns = self.patterns(len(cut))
        values = {node: columns[index] for index, node in enumerate(cut)}
        for node in sorted(inner):
            function, literals, inverted = self.definitions[node][:3]
            arguments = []
            for literal in literals:
                value = mask if literal == 1 else values.get(literal >> 1, 0)
                arguments.append(value ^ mask if literal > 1 and literal & 1 else value)
            values[node] = function(mask, *arguments) ^ (mask if inverted else 0)

        def value(literal):
            if literal <= 1:
                return mask if literal else 0
            return values[literal >> 1] ^ (mask if literal & 1 else 0)

        return value(first) ^ value(second)

    def prove(self, literal, target):
        """True if proven equal, False if a real difference, None if open."""
        roots = [literal >> 1] + ([target >> 1] if target > 1 else [])
        for deep in (False, True):
            if len(roots) == 1 and not deep:
                continue
            found = self.cut(roots, deep)
            if found is None:
                break
            inner, cut = found
            if not self.compare(literal, target, inner, cut):
                self.proofs['proven'] += 1
                return True
            if all(node not in self.definitions for node in cut):
                self.proofs['different'] += 1
                return False
        result = self.satisfy(literal, target)
        self.proofs[{True: 'proven by SAT', False: 'different by SAT', None: 'open'}[result]] += 1
        return result

    def satisfy(self, literal, target):
        """Miter of both cones down to the variables, given to the solver."""
        cone = set()
        stack = [literal >> 1] + ([target >> 1] if target > 1 else [])
        while stack:
            node = stack.pop()
            if node in cone:
                continue
            cone.add(node)
            if len(cone) > SAT_NODES:
                return None
            if node in self.definitions:
                stack.extend(self.definitions[node][3])
        numbers = {node: index + 1 for index, node in enumerate(sorted(cone))}
        solver = Solver(len(numbers))
        for node in sorted(cone):
            definition = self.definitions.get(node)
            if definition is None:
                continue
            output = 2 * numbers[node]
            inputs = [2 * numbers[child] for child in definition[3]]
            for cube, value in self.cover(len(inputs), definition[4]):
                clause = [inputs[index] ^ polarity for index, polarity in cube]
                clause.append(output ^ (0 if value else 1))
                solver.add(clause)
        first = 2 * numbers[literal >> 1] + (literal & 1)
        if target <= 1:
            solver.add([first ^ target])
        else:
            second = 2 * numbers[target >> 1] + (target & 1)
            solver.add([first, second])
            solver.add([first ^ 1, second ^ 1])
        result = solver.solve(SAT_CONFLICTS)
        return None if result is None else not result

    def cover(self, size, table):
        """Clauses of a gate as (cube, output value) pairs from its covers."""
        key = (size, table)
        if key not in self.covers:
            mask, columns = self.patterns(size)
            onset = isop(table, table, size, mask, columns)
            offset = isop(table ^ mask, table ^ mask, size, mask, columns)
            self.covers[key] = [(cube, 1) for cube in onset] + [(cube, 0) for cube in offset]
        return self.covers[key]

    def merge(self, literal, target):
        self.merged[literal >> 1] = target ^ (literal & 1)

    def resolve(self, literal):
        while literal is not None and literal >> 1 in self.merged:
            literal = self.merged[literal >> 1] ^ (literal & 1)
        return literal


# ======================================================================
# Covers and a small SAT solver
# ======================================================================

def isop(lower, upper, size, mask, columns):
    """Irredundant cubes between two truth tables, as (input, value) lists."""
    if lower == 0:
        return []
    if upper == mask:
        return [()]
    position = size - 1
    while position >= 0:
        column = columns[position]
        shift = 1 << position
        if (lower & ~column & mask) << shift != (lower & column) or \
                (upper & ~column & mask) << shift != (upper & column):
            break
        position -= 1
    column = columns[position]
    shift = 1 << position

    def negative(table):
        part = table & ~column & mask
        return part | (part << shift)

    def positive(table):
        part = table & column
        return part | (part >> shift)

    lower0, lower1 = negative(lower), positive(lower)
    upper0, upper1 = negative(upper), positive(upper)
    cubes0 = isop(lower0 & ~upper1 & mask, upper0, size, mask, columns)
    cubes1 = isop(lower1 & ~upper0 & mask, upper1, size, mask, columns)
    cover0 = table_of(cubes0, mask, columns)
    cover1 = table_of(cubes1, mask, columns)
    rest = isop((lower0 & ~cover0 & mask) | (lower1 & ~cover1 & mask), upper0 & upper1, size, mask, columns)
    return [cube + ((position, 0),) for cube in cubes0] + [cube + ((position, 1),) for cube in cubes1] + rest


def table_of(cubes, mask, columns):
    table = 0
    for cube in cubes:
        term = mask
        for index, value in cube:
            term &= columns[index] if value else ~columns[index] & mask
        table |= term
    return table


class Solver:
    """Conflict-driven clause learning with two watched literals."""

    def __init__(self, count):
        self.value = [0] * (2 * count + 2)
        self.level = [0] * (count + 1)
        self.reason = [-1] * (count + 1)
        self.activity = [0.0] * (count + 1)
        self.watches = [[] for _ in range(2 * count + 2)]
        self.clauses = []
        self.trail = []
        self.levels = []
        self.head = 0
        self.bump = 1.0
        self.order = [(0.0, variable) for variable in range(1, count + 1)]
        self.empty = False

    def add(self, literals):
        clause = []
        for literal in literals:
            if literal ^ 1 in clause:
                return
            if literal not in clause:
                clause.append(literal)
        if not clause:
            self.empty = True
        elif len(clause) == 1:
            if self.value[clause[0]] == -1:
                self.empty = True
            elif self.value[clause[0]] == 0:
                self.assign(clause[0], -1)
        else:
            self.clauses.append(clause)
            self.watches[clause[0]].append(len(self.clauses) - 1)
            self.watches[clause[1]].append(len(self.clauses) - 1)

    def assign(self, literal, reason):
        self.value[literal] = 1
        self.value[literal ^ 1] = -1
        self.level[literal >> 1] = len(self.levels)
        self.reason[literal >> 1] = reason
        self.trail.append(literal)

    def propagate(self):
        value, clauses, watches = self.value, self.clauses, self.watches
        while self.head < len(self.trail):
            false = self.trail[self.head] ^ 1
            self.head += 1
            watching = watches[false]
            watches[false] = kept = []
            for position, index in enumerate(watching):
                clause = clauses[index]
                if clause[0] == false:
                    clause[0], clause[1] = clause[1], false
                if value[clause[0]] == 1:
                    kept.append(index)
                    continue
                for other in range(2, len(clause)):
                    if value[clause[other]] != -1:
                        clause[1], clause[other] = clause[other], false
                        watches[clause[1]].append(index)
                        break
                else:
                    kept.append(index)
                    if value[clause[0]] == -1:
                        kept.extend(watching[position + 1:])
                        return index
                    self.assign(clause[0], index)
        return None

    def analyse(self, conflict):
        seen = set()
        learnt = [None]
        pending = 0
        literal = None
        index = len(self.trail) - 1
        current = len(self.levels)
        clause = self.clauses[conflict]
        while True:
            for other in (clause if literal is None else clause[1:]):
                variable = other >> 1
                if variable in seen or self.level[variable] == 0:
                    continue
                seen.add(variable)
                self.activity[variable] += self.bump
                heapq.heappush(self.order, (-self.activity[variable], variable))
                if self.level[variable] == current:
                    pending += 1
                else:
                    learnt.append(other)
            while self.trail[index] >> 1 not in seen:
                index -= 1
            literal = self.trail[index]
            index -= 1
            seen.discard(literal >> 1)
            pending -= 1
            if pending == 0:
                break
            clause = self.clauses[self.reason[literal >> 1]]
        learnt[0] = literal ^ 1
        back = 0
        if len(learnt) > 1:
            deepest = max(range(1, len(learnt)), key=lambda position: self.level[learnt[position] >> 1])
            learnt[1], learnt[deepest] = learnt[deepest], learnt[1]
            back = self.level[learnt[1] >> 1]
        self.bump *= 1.05
        return learnt, back

    def backtrack(self, level):
        if len(self.levels) <= level:
            return
        start = self.levels[level]
        for literal in self.trail[start:]:
            self.value[literal] = 0
            self.value[literal ^ 1] = 0
            self.reason[literal >> 1] = -1
            heapq.heappush(self.order, (-self.activity[literal >> 1], literal >> 1))
        del self.trail[start:]
        del self.levels[level:]
        self.head = start

    def decide(self):
        while self.order:
            _, variable = heapq.heappop(self.order)
            if self.value[2 * variable] == 0:
                return 2 * variable + 1
        return None

    def solve(self, limit):
        """True if satisfiable, False if not, None past the conflict limit."""
        if self.empty:
            return False
        heapq.heapify(self.order)
        conflicts = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                if not self.levels:
                    return False
                conflicts += 1
                if conflicts > limit:
                    return None
                learnt, back = self.analyse(conflict)
                self.backtrack(back)
                if len(learnt) == 1:
                    self.assign(learnt[0], -1)
                else:
                    self.clauses.append(learnt)
                    self.watches[learnt[0]].append(len(self.clauses) - 1)
                    self.watches[learnt[1]].append(len(self.clauses) - 1)
                    self.assign(learnt[0], len(self.clauses) - 1)
                continue
            literal = self.decide()
            if literal is None:
                return True
            self.levels.append(len(self.trail))
            self.assign(literal, -1)


# ======================================================================
# Cone matching
# ======================================================================

class Plan:
    def __init__(self):
        self.cells = {}
        self.nets = set()
        self.disconnects = set()
        self.connects = {}
        self.clocks = {}
        self.removes = set()

    def lines(self):
        lines = [f'cell {name} {master}' for name, master in sorted(self.cells.items())]
        lines += [f'net {name}' for name in sorted(self.nets)]
        lines += [f'disconnect {instance} {pin}' for instance, pin in sorted(self.disconnects)]
        lines += [f'connect {instance} {pin} {net}' for (instance, pin), net in sorted(self.connects.items())]
        lines += [f'clock {instance} {pin} {source}' for (instance, pin), source in sorted(self.clocks.items())]
        lines += [f'remove {instance}' for instance in sorted(self.removes)]
        return lines


def old_literal_table(old, literals):
    """Old nets by literal, with constants on tie cells only."""
    table = defaultdict(list)
    for net, literal in enumerate(literals):
        driver = old.driver[net]
        if literal is None or driver is None or driver[0] == 'const' or old.clock[net] or old.scan[net]:
            continue
        if literal <= 1:
            if driver[0] == 'port' or old.cells[driver[0]].master.functions.get(driver[1], (None,))[0] != []:
                continue
        table[literal].append(net)
    return table


class Prover:
    """Merges new nets into old ones of equal signature once proven."""

    def __init__(self, nodes, old_table, old_values, new_values):
        self.nodes = nodes
        self.old_table = old_table
        self.new_values = new_values
        self.signatures = defaultdict(list)
        for literal, nets in sorted(old_table.items()):
            value = old_values[nets[0]]
            if literal > 1 and literal not in self.signatures[value]:
                self.signatures[value].append(literal)

    def targets(self, value):
        if value == 0 or value == MASK:
            return [0 if value == 0 else 1]
        return self.signatures.get(value, [])[:PROOF_TRIES] + \
            [literal ^ 1 for literal in self.signatures.get(value ^ MASK, [])[:PROOF_TRIES]]

    def settle(self, net, literal):
        if literal is None or literal <= 1 or literal in self.old_table or literal ^ 1 in self.old_table:
            return literal
        for target in self.targets(self.new_values[net]):
            if self.nodes.prove(literal, target):
                self.nodes.merge(literal, target)
                return target
        return literal


class Matcher:
    def __init__(self, old, new, values, literals, nodes, settings):
        self.nodes = nodes
        self.old = old
        self.new = new
        self.old_values, self.new_values = values
        self.old_literals, self.new_literals = literals
        self.settings = settings
        self.prefix = settings.prefix
        self.plan = Plan()
        self.resolved = {}
        self.copied = set()
        self.inverters = {}
        self.queue = deque()
        self.statistics = Counter()
        self.old_nets = old_literal_table(old, self.old_literals)
        self.old_signatures = {value for value in self.old_values if value is not None}

    def rank(self, net):
        old = self.old
        driver = old.driver[net]
        if isinstance(driver[0], int):
            identity = old.cells[driver[0]].master.identity
            if identity == 'buffer':
                return 1
            if identity == 'inverter':
                cell = old.cells[driver[0]]
                source = next(other for pin, other in cell.pins.items() if cell.master.direction[pin] == 'input')
                upstream = old.driver[source]
                if upstream is not None and isinstance(upstream[0], int) \
                        and old.cells[upstream[0]].master.identity == 'inverter':
                    return 1
        return 0

    def best(self, nets):
        return min(nets, key=lambda net: (self.rank(net), self.old.net_names[net]))

    def new_net_name(self, net):
        name = self.prefix + self.new.net_names[net]
        if name in self.old.net_ids:
            raise EcoError(f'net {name} exists in the old netlist')
        self.plan.nets.add(name)
        return name

    def new_cell_name(self, name):
        if name in self.old.cell_ids or name in self.old.empty_cells:
            raise EcoError(f'instance {name} exists in the old netlist')
        return name

    def resolve(self, net):
        """Old or planned net carrying the function of a new net."""
        if net in self.resolved:
            return self.resolved[net]
        new = self.new
        name = self.find(net)
        self.resolved[net] = name
        return name

    def find(self, net):
        new, old = self.new, self.old
        driver = new.driver[net]
        if driver is None:
            raise EcoError(f'new net {new.net_names[net]} has no driver')
        if driver[0] == 'port':
            if driver[1] not in old.inputs:
                raise EcoError(f'input {driver[1]} is missing in the old netlist')
            self.statistics['ports'] += 1
            return old.net_names[old.inputs[driver[1]]]
        if new.clock[net]:
            raise EcoError(f'data cone reaches clock net {new.net_names[net]}')

        literal = self.new_literals[net]
        if literal in self.old_nets:
            self.statistics['ties' if literal <= 1 else 'matched'] += 1
            return old.net_names[self.best(self.old_nets[literal])]
        if literal > 1 and literal ^ 1 in self.old_nets:
            self.statistics['inverted'] += 1
            return self.inverter(self.best(self.old_nets[literal ^ 1]))

        # An equal signature that was not proven is not trusted, so the
        # cell is copied and its inputs are matched in turn.
        value = self.new_values[net]
        if value not in (0, MASK) and (value in self.old_signatures or value ^ MASK in self.old_signatures):
            self.statistics['unproven'] += 1

        if driver[0] == 'const':
            raise EcoError(f'constant {driver[1]} has no tie cell in the old netlist')
        cell = new.cells[driver[0]]
        kind = cell.master.kind
        if kind in ('register', 'macro') and cell.name in old.cell_ids:
            raise EcoError(f'output {driver[1]} of {cell.name} has no match in the old netlist')
        if kind not in ('logic', 'register', 'gate'):
            raise EcoError(f'cannot copy {cell.name} ({cell.master.name})')
        self.copy(driver[0])
        name = self.new_net_name(net)
        self.plan.connects[(self.prefix + cell.name, driver[1])] = name
        return name

    def inverter(self, source):
        if source not in self.inverters:
            index = len(self.inverters) + 1
            cell = self.new_cell_name(f'{self.prefix}inv{index}')
            net = f'{self.prefix}inv{index}_out'
            if net in self.old.net_ids:
                raise EcoError(f'net {net} exists in the old netlist')
            self.plan.cells[cell] = self.settings.inverter
            self.plan.nets.add(net)
            self.plan.connects[(cell, 'A')] = self.old.net_names[source]
            self.plan.connects[(cell, 'Y')] = net
            self.inverters[source] = net
        return self.inverters[source]

    def copy(self, index):
        if index in self.copied:
            return
        self.copied.add(index)
        cell = self.new.cells[index]
        master = cell.master
        name = self.new_cell_name(self.prefix + cell.name)
        self.plan.cells[name] = master.name
        for pin, net in sorted(cell.pins.items()):
            if master.direction[pin] != 'input':
                continue
            if pin in master.clock_pins:
                self.plan.clocks[(name, pin)] = self.clock_name(net)
            else:
                self.queue.append((name, pin, net))

    def clock_name(self, net):
        source = self.new.clock_source(net)
        if source is None:
            raise EcoError(f'clock net {self.new.net_names[net]} has no port or gate at its root')
        if source in self.new.cell_ids and source not in self.old.cell_ids:
            return self.prefix + source
        return source

    def drain(self):
        while self.queue:
            instance, pin, net = self.queue.popleft()
            self.plan.connects[(instance, pin)] = self.resolve(net)

    # ------------------------------------------------------------------
    # Endpoints
    # ------------------------------------------------------------------

    def run(self, new_endpoints, old_endpoints, new_signatures, old_signatures):
        new, old = self.new, self.old
        self.changed = []
        self.dropped = sorted(key for key, (place, _, _) in old_endpoints.items()
                              if place != 'port' and old.cells[place].master.kind in ('register', 'gate')
                              and key not in new_endpoints)
        for key in sorted(new_endpoints):
            place, pin, literal = new_endpoints[key]
            if key not in old_endpoints:
                if place == 'port' or new.cells[place].master.kind == 'macro':
                    raise EcoError(f'endpoint {key} has no counterpart in the old netlist')
                self.changed.append((key, 'new'))
            elif old_endpoints[key][2] != literal:
                proof = None
                if old_signatures[key][2] == new_signatures[key][2]:
                    proof = self.nodes.prove(literal, old_endpoints[key][2])
                    if proof:
                        self.nodes.merge(literal, old_endpoints[key][2])
                if proof is None and old_signatures[key][2] == new_signatures[key][2]:
                    self.changed.append((key, 'unproven'))
                elif not proof:
                    self.changed.append((key, 'changed'))

        for key, status in self.changed:
            place, pin, _ = new_endpoints[key]
            if status == 'new':
                self.copy(place)
                continue
            net = new.outputs[key] if place == 'port' else new.cells[place].pins.get(pin)
            if net is None:
                raise EcoError(f'endpoint {key} is unconnected in the new netlist')
            target = self.resolve(net)
            old_place, old_pin, _ = old_endpoints[key]
            if old_place == 'port':
                self.reconnect_port(key, target)
            else:
                cell = old.cells[old_place]
                if old_pin in cell.pins:
                    self.plan.disconnects.add((cell.name, old_pin))
                self.plan.connects[(cell.name, old_pin)] = target
            self.drain()
        self.drain()
        self.move_clocks()
        self.sweep()

    def reconnect_port(self, port, target):
        old = self.old
        net = old.outputs[port]
        driver = old.driver[net]
        if driver is not None and isinstance(driver[0], int) and old.cells[driver[0]].master.identity == 'buffer':
            cell = old.cells[driver[0]]
            pin = next(pin for pin in cell.pins if cell.master.direction[pin] == 'input')
            self.plan.disconnects.add((cell.name, pin))
            self.plan.connects[(cell.name, pin)] = target
            return
        if driver is not None and isinstance(driver[0], int):
            cell = old.cells[driver[0]]
            self.plan.disconnects.add((cell.name, driver[1]))
        name = self.new_cell_name(f'{self.prefix}out_{port}')
        self.plan.cells[name] = self.settings.buffer
        self.plan.connects[(name, 'A')] = target
        self.plan.connects[(name, 'Y')] = old.net_names[net]

    def move_clocks(self):
        """Registers and gates of both netlists whose clock source differs."""
        new, old = self.new, self.old
        self.clock_moves = []
        for index, cell in enumerate(new.cells):
            if cell.master.kind not in ('register', 'gate', 'macro') or cell.name not in old.cell_ids:
                continue
            old_cell = old.cells[old.cell_ids[cell.name]]
            for pin in sorted(cell.master.clock_pins):
                if pin not in cell.pins or pin not in old_cell.master.clock_pins:
                    continue
                source = self.clock_name(cell.pins[pin])
                old_source = old.clock_source(old_cell.pins[pin]) if pin in old_cell.pins else None
                if source != old_source:
                    self.clock_moves.append((cell.name, pin, old_source, source))
                    if pin in old_cell.pins:
                        self.plan.disconnects.add((cell.name, pin))
                    self.plan.clocks[(cell.name, pin)] = source

    def sweep(self):
        old = self.old
        loads = [len(load) + (1 if net in old.output_nets else 0) for net, load in enumerate(old.loads)]
        for (instance, pin), name in self.plan.connects.items():
            net = old.net_ids.get(name)
            if instance in old.cell_ids:
                master = old.cells[old.cell_ids[instance]].master
            else:
                master = old.masters[self.plan.cells[instance]]
            if net is not None and master.direction[pin] == 'input':
                loads[net] += 1
        queue = deque()
        for instance, pin in self.plan.disconnects:
            cell = old.cells[old.cell_ids[instance]]
            if cell.master.direction[pin] == 'input':
                net = cell.pins[pin]
                loads[net] -= 1
                queue.append(net)
        removed = set()
        while queue:
            net = queue.popleft()
            driver = old.driver[net]
            if loads[net] > 0 or driver is None or not isinstance(driver[0], int) or driver[0] in removed:
                continue
            cell = old.cells[driver[0]]
            outputs = [other for pin, other in cell.pins.items() if cell.master.direction[pin] == 'output']
            if any(loads[other] > 0 for other in outputs):
                continue
            removed.add(driver[0])
            for pin, other in cell.pins.items():
                if cell.master.direction[pin] == 'input' and (cell.name, pin) not in self.plan.disconnects:
                    loads[other] -= 1
                    queue.append(other)
        self.plan.removes = {old.cells[index].name for index in removed}
        self.plan.disconnects = {entry for entry in self.plan.disconnects if entry[0] not in self.plan.removes}
        self.plan.connects = {entry: net for entry, net in self.plan.connects.items()
                              if entry[0] not in self.plan.removes}


# ======================================================================
# Plan check on the patched netlist
# ======================================================================

def patched_netlist(old, plan, library, prefix, new):
    patched = Netlist(old.path + ' (patched)', library)
    patched.net_names = list(old.net_names)
    patched.net_ids = dict(old.net_ids)
    patched.inputs = dict(old.inputs)
    patched.outputs = dict(old.outputs)
    for cell in old.cells:
        if cell.name not in plan.removes:
            patched.add_cell(Cell(cell.name, cell.master, dict(cell.pins), cell.variable))
    for name, master in plan.cells.items():
        original = name[len(prefix):] if name.startswith(prefix) else name
        variable = original if original in new.cell_ids else name
        patched.add_cell(Cell(name, library[master], {}, variable))
    for name in plan.nets:
        patched.net(name)
    for instance, pin in plan.disconnects:
        if instance in patched.cell_ids:
            del patched.cells[patched.cell_ids[instance]].pins[pin]
    for (instance, pin), name in plan.connects.items():
        patched.cells[patched.cell_ids[instance]].pins[pin] = patched.net(name)
    return patched


def check_plan(old, new, plan, library, settings, nodes, new_literal_ends, clock_ports, scan_outputs):
    """Endpoints of the new netlist that the patched old one misses."""
    patched = patched_netlist(old, plan, library, settings.prefix, new)
    patched.index(clock_ports, settings.scan_enable)
    simulation = Simulation(CHECK_SEED)
    resolved = {key: (place, pin, nodes.resolve(value)) for key, (place, pin, value) in new_literal_ends.items()}
    patched_literal_ends = patched.endpoints(patched.evaluate(nodes, clock_ports), nodes, scan_outputs)
    checks = (
        ({key: (place, pin, nodes.resolve(value)) for key, (place, pin, value) in patched_literal_ends.items()},
         resolved),
        (patched.endpoints(patched.evaluate(simulation, clock_ports), simulation, scan_outputs),
         new.endpoints(new.evaluate(simulation, clock_ports), simulation, scan_outputs)),
    )
    differing = []
    for patched_ends, new_ends in checks:
        found = []
        for key, (place, _, value) in sorted(new_ends.items()):
            name = key
            if place != 'port' and key not in patched_ends:
                name = settings.prefix + key
            if name not in patched_ends or patched_ends[name][2] != value:
                found.append(key)
        differing.append(found)
    return len(new_literal_ends), differing


# ======================================================================
# Report
# ======================================================================

def endpoint_group(name):
    name = re.sub(r'\$\S*$', '', name)
    return re.sub(r'\[\d+\]', '[*]', name)


def table(rows, heading):
    if not rows:
        return ['  (none)']
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    lines = ['  ' + '  '.join(str(cell).ljust(width) for cell, width in zip(heading, widths)).rstrip()]
    for row in rows:
        lines.append('  ' + '  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def write_report(path, settings, old, new, matcher, checked, differing, seconds):
    plan = matcher.plan
    statistics = matcher.statistics
    copied = Counter(new.cells[index].master.name for index in matcher.copied)
    removed = Counter(old.cells[old.cell_ids[name]].master.name for name in plan.removes)
    kinds = Counter(status for _, status in matcher.changed)
    lines = ['Functional ECO cones', '',
             f'old netlist   {settings.old} ({len(old.cells)} cells)',
             f'new netlist   {settings.new} ({len(new.cells)} cells)',
             f'patterns      {PATTERNS} ({UNIFORM_PATTERNS} uniform, {BIASED_PATTERNS} at 1/8, '
             f'{BIASED_PATTERNS} at 7/8), seed {SEED}',
             f'run time      {seconds:.1f} s', '']

    lines.append('Summary')
    lines += table([
        ('changed endpoints', len(matcher.changed)),
        ('  with a new function', kinds['changed']),
        ('  equal in simulation, not proven', kinds['unproven']),
        ('  on new registers and clock gates', kinds['new']),
        ('registers paired by name stem', len(getattr(new, 'renamed', []))),
        ('cells copied', sum(copied.values())),
        ('inverters added', len(matcher.inverters)),
        ('port buffers added', len(plan.cells) - sum(copied.values()) - len(matcher.inverters)),
        ('new nets', len(plan.nets)),
        ('nets matched to old nets', statistics['matched']),
        ('nets matched through an inverter', statistics['inverted']),
        ('nets matched to tie cells', statistics['ties']),
        ('nets matched at input ports', statistics['ports']),
        ('copied nets equal in simulation only', statistics['unproven']),
        ('signature matches proven', matcher.nodes.proofs['proven'] + matcher.nodes.proofs['proven by SAT']),
        ('signature matches disproved',
         matcher.nodes.proofs['different'] + matcher.nodes.proofs['different by SAT']),
        ('signature matches left open', matcher.nodes.proofs['open']),
        ('registers and gates only in the old netlist', len(matcher.dropped)),
        ('cells removed', len(plan.removes)),
        ('clock pins left to connect', len(plan.clocks)),
        ('endpoints checked after the plan', checked),
        ('  differing in structure', len(differing[0])),
        (f'  differing in simulation, seed {CHECK_SEED}', len(differing[1])),
    ], ('item', 'count'))
    lines.append('')

    groups = Counter((endpoint_group(key), status) for key, status in matcher.changed)
    lines.append('Changed endpoints by group')
    lines += table([(group, status, count) for (group, status), count in sorted(groups.items())],
                   ('group', 'kind', 'count'))
    lines.append('')

    lines.append('Cells copied by master')
    lines += table(sorted(copied.items()), ('master', 'count'))
    lines.append('')

    lines.append('Cells removed by master')
    lines += table(sorted(removed.items()), ('master', 'count'))
    lines.append('')

    lines.append('Clock pins left for the layout stage')
    lines += table([(instance, pin, source) for (instance, pin), source in sorted(plan.clocks.items())],
                   ('instance', 'pin', 'clock source'))
    if matcher.clock_moves:
        lines.append('')
        lines.append('Registers and gates whose clock source changed')
        lines += table(matcher.clock_moves, ('instance', 'pin', 'old source', 'new source'))
    lines.append('')

    if any(differing):
        lines.append('Endpoints that differ after the plan')
        lines += table([(key, 'structure') for key in differing[0]] + [(key, 'simulation') for key in differing[1]],
                       ('endpoint', 'check'))
        lines.append('')

    lines.append('Changed endpoints')
    lines += table(matcher.changed, ('endpoint', 'kind'))
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


# ======================================================================
# Command line
# ======================================================================

def main():
    parser = argparse.ArgumentParser(
        description='Plan a functional ECO from an old layout netlist and a new synthesis netlist.')
    parser.add_argument('--old', required=True, help='netlist of the built layout')
    parser.add_argument('--new', required=True, help='synthesis netlist of the changed RTL')
    parser.add_argument('--lib', action='append', required=True, help='Liberty file (repeat)')
    parser.add_argument('--prefix', default='eco1_', help='prefix of new cells and nets')
    parser.add_argument('--plan', required=True, help='plan file to write')
    parser.add_argument('--report', required=True, help='report file to write')
    parser.add_argument('--clock', action='append', help='clock input port (default clk)')
    parser.add_argument('--scan-enable', default='scan_en', help='scan enable input, held low')
    parser.add_argument('--scan-out', action='append', help='scan output port, not an endpoint (default scan_out)')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_SL', help='master of added inverters')
    parser.add_argument('--buffer', default='BUFx2_ASAP7_75t_SL', help='master of added port buffers')
    settings = parser.parse_args()
    clock_ports = set(settings.clock or ['clk'])
    scan_outputs = set(settings.scan_out or ['scan_out'])

    start = time.time()
    try:
        old_modules = read_modules(settings.old)
        new_modules = read_modules(settings.new)
        wanted = {settings.inverter, settings.buffer}
        for module in old_modules + new_modules:
            wanted.update(master for master, _, _ in module.instances)
        library = read_liberty(settings.lib, wanted)
        for master in (settings.inverter, settings.buffer):
            if master not in library:
                raise EcoError(f'no Liberty cell for {master}')

        old = Netlist.build(settings.old, old_modules, library)
        new = Netlist.build(settings.new, new_modules, library)
        new.renamed = pair_renamed_registers(old, new)
        simulation = Simulation(SEED)
        nodes = Nodes()
        results = {}
        old.index(clock_ports, settings.scan_enable)
        new.index(clock_ports, settings.scan_enable)
        old_values = old.evaluate(simulation, clock_ports)
        new_values = new.evaluate(simulation, clock_ports)
        old_literals = old.evaluate(nodes, clock_ports)
        prover = Prover(nodes, old_literal_table(old, old_literals), old_values, new_values)
        new_literals = new.evaluate(nodes, clock_ports, prover.settle)
        for netlist, values, literals in ((old, old_values, old_literals), (new, new_values, new_literals)):
            results[netlist] = (netlist.endpoints(values, simulation, scan_outputs),
                                netlist.endpoints(literals, nodes, scan_outputs))

        matcher = Matcher(old, new, (old_values, new_values), (old_literals, new_literals), nodes, settings)
        matcher.run(results[new][1], results[old][1], results[new][0], results[old][0])
        checked, differing = check_plan(old, new, matcher.plan, library, settings, nodes, results[new][1],
                                        clock_ports, scan_outputs)
    except EcoError as error:
        print(f'eco_cones: {error}', file=sys.stderr)
        return 2

    with open(settings.plan, 'w') as stream:
        stream.write(''.join(line + '\n' for line in matcher.plan.lines()))
    write_report(settings.report, settings, old, new, matcher, checked, differing, time.time() - start)
    failed = sum(len(found) for found in differing)
    print(f'eco_cones: {len(matcher.changed)} changed endpoints, {len(matcher.plan.cells)} cells added, '
          f'{len(matcher.plan.removes)} removed, {failed} endpoint checks fail after the plan')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
