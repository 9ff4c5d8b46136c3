#!/usr/bin/env python3
# ----------------------------------------------------------------------
# metal_plan.py   Tapped nets and new logic of the flag 6 change
# ----------------------------------------------------------------------

import argparse
import random
import re
import sys

from eco_cones import EcoError, Netlist, read_liberty, read_modules, read_text

PATTERNS = 4096
MASK     = (1 << PATTERNS) - 1
SEED     = 1

# Named registers and ports that the change starts from
QUAD         = 'g_pass[2].u_correction_pass.quad_out'
LOWER_LIMIT  = 'eco1_u_output_stream.lower_limit'
UPPER        = 'eco1_u_output_stream.upper'
ADVANCE      = 'u_input_stream.advance[6]'
COMMAND      = 'u_input_stream.command_valid'
DATA         = 'u_input_stream.data'
POINTER      = 'u_config.pointer'
FLAGS        = 'u_config.flags'
ROW          = 'u_output_stream.u_position.row[0]'
RESET        = 'reset_unit[5]'
OUTPUT       = 'u_output_stream.m_axis_tdata'
SCAN_ENABLE  = 'scan_en'

ADDRESS_FLAGS = 0x00B
OP_WRITE      = 1
OP_READ       = 2


class Design:
    def __init__(self, path, liberty):
        modules = read_modules(path)
        wanted = {master for module in modules for master, _, _ in module.instances}
        self.netlist = Netlist.build(path, modules, read_liberty(liberty, wanted))
        netlist = self.netlist
        self.driver = {}
        self.loads = {}
        for index, cell in enumerate(netlist.cells):
            for pin, net in cell.pins.items():
                if cell.master.direction[pin] == 'output':
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.registers = {}
        for index, cell in enumerate(netlist.cells):
            if cell.master.kind in ('register', 'gate'):
                self.registers[cell.name.split('$')[0]] = index
        self.functions = self.function_texts(liberty, {cell.master.name for cell in netlist.cells})
        self.values = {}
        self.sources = {}
        self.bits = {}

    @staticmethod
    def function_texts(paths, wanted):
        texts = {}
        for path in paths:
            text = read_text(path)
            for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
                if match.group(1) in wanted and match.group(1) not in texts:
                    body = text[match.end():text.find('\n  cell', match.end())]
                    texts[match.group(1)] = dict(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"',
                                                            body, re.S))
        return texts

    def name(self, net):
        return self.netlist.net_names[net]

    def cell(self, index):
        return self.netlist.cells[index]

    def register(self, stem):
        if stem not in self.registers:
            raise EcoError(f'no register {stem}')
        return self.cell(self.registers[stem])

    # ------------------------------------------------------------------
    # Repeater trees
    # ------------------------------------------------------------------

    def tree(self, net, inverted=0):
        """Nets reached from a net through buffers and inverters, with
        their inversion against it"""
        found = [(net, inverted)]
        pending = [(net, inverted)]
        while pending:
            net, inverted = pending.pop()
            for index, pin in self.loads.get(net, []):
                identity = self.cell(index).master.identity
                if identity is None:
                    continue
                output = next(n for p, n in self.cell(index).pins.items()
                              if self.cell(index).master.direction[p] == 'output')
                step = (output, inverted ^ (identity == 'inverter'))
                found.append(step)
                pending.append(step)
        return found

    def register_tree(self, stem, polarity):
        """Nets carrying a register's value (polarity 1) or complement (0),
        output ports aside"""
        cell = self.register(stem)
        if 'QN' in cell.pins:
            tree = self.tree(cell.pins['QN'], 1)
        else:
            tree = self.tree(cell.pins['Q'], 0)
        ports = set(self.netlist.outputs.values())
        return [net for net, inverted in tree if inverted != polarity and net not in ports]

    def port_tree(self, port, polarity):
        return [net for net, inverted in self.tree(self.netlist.inputs[port], 0) if inverted != polarity]

    # ------------------------------------------------------------------
    # Simulation of cones
    # ------------------------------------------------------------------

    def source_bit(self, net):
        """Random pattern of a source net, read from its register's stem"""
        if net in self.sources:
            return self.sources[net]
        driver = self.driver.get(net)
        if driver is None:
            name = self.name(net)
            stem, inverted = name, 0
        else:
            cell = self.cell(driver[0])
            stem, inverted = cell.name.split('$')[0], int(driver[1] == 'QN')
        self.sources[net] = self.bit(stem) ^ (MASK if inverted else 0)
        return self.sources[net]

    def bit(self, stem):
        if stem not in self.bits:
            self.bits[stem] = random.Random(f'{SEED}/{stem}').getrandbits(PATTERNS)
        return self.bits[stem]

    def set_word(self, bus, words, width):
        for index in range(width):
            self.bits[f'{bus}[{index}]'] = sum(((word >> index) & 1) << pattern for pattern, word in enumerate(words))

    def word(self, bus, width):
        return [sum(((self.bit(f'{bus}[{index}]') >> pattern) & 1) << index for index in range(width))
                for pattern in range(PATTERNS)]

    def evaluate(self, net, extra=None):
        """Bit-parallel value of a net. Nets given in extra take the values
        given, and the logic in their fan-out is evaluated again."""
        values = self.values if extra is None else dict(extra)
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None or self.cell(driver[0]).master.kind != 'logic':
                values[top] = self.source_bit(top)
                stack.pop()
                continue
            cell = self.cell(driver[0])
            names, function = cell.master.functions[driver[1]]
            missing = [cell.pins[pin] for pin in names if cell.pins[pin] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = function(MASK, *[values[cell.pins[pin]] for pin in names]) & MASK
            stack.pop()
        return values[net]

    def cone(self, nets):
        """Logic nets in the fan-in of the given nets, up to registers"""
        seen = set()
        order = []
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            order.append(net)
            driver = self.driver.get(net)
            if driver is None or self.cell(driver[0]).master.kind != 'logic':
                continue
            cell = self.cell(driver[0])
            pending.extend(net for pin, net in cell.pins.items() if cell.master.direction[pin] == 'input')
        return order

    def matches(self, nets, value):
        """Nets among those given whose value is the one given"""
        return [net for net in nets if self.evaluate(net) == value]

    def data_pin(self, stem):
        return self.register(stem).pins['D']

    # ------------------------------------------------------------------
    # Product terms
    # ------------------------------------------------------------------

    def term_of(self, index, pin):
        """Literals of the product term of a cell's function that holds
        the pin given, as {pin: inverted}"""
        cell = self.cell(index)
        output = next(p for p in cell.pins if cell.master.direction[p] == 'output')
        text = self.functions[cell.master.name][output].replace(' ', '')
        terms = [term.strip('()') for term in text.split('+')]
        for term in terms:
            literals = {}
            for literal in term.split('*'):
                literals[literal.lstrip('!')] = int(literal.startswith('!'))
            if pin in literals:
                if len([t for t in terms if re.search(rf'\b{pin}\b', t)]) != 1:
                    raise EcoError(f'{cell.name}: pin {pin} in more than one term')
                return literals
        raise EcoError(f'{cell.name}: pin {pin} in no product term')


def lane_compares(design, lane, lower_limit, upper):
    """The lower and upper compares of a lane, bit-parallel"""
    words = design.word(QUAD, 12 * lane + 12)
    half = [(word >> (12 * lane + 1)) & 0x7FF for word in words]
    below = vector(h < limit for h, limit in zip(half, lower_limit))
    above = vector(h >= 2 * u + 1 for h, u in zip(half, upper))
    return below, above


def vector(bools):
    value = 0
    for index, flag in enumerate(bools):
        if flag:
            value |= 1 << index
    return value


# ======================================================================
# Plan
# ======================================================================

class Plan:
    def __init__(self):
        self.lines = []
        self.taps = {}

    def tap(self, role, nets, design, note):
        if not nets:
            raise EcoError(f'no net found for {role} ({note})')
        self.taps[role] = nets
        self.lines.append(f'tap   {role:22s} {" ".join(design.name(net) for net in nets)}')
        print(f'tap {role}: {len(nets)} nets, {note}: {" ".join(design.name(net) for net in nets[:6])}')

    def cell(self, name, kind, pins, near=None):
        """near names the pin whose other end the cell is placed by: the
        driver of an input, or for Y the cell that takes the output"""
        near = near or pins[0][0]
        self.lines.append(f'cell  {name:22s} {kind:6s} near={near} ' + ' '.join(f'{pin}={net}' for pin, net in pins))

    def flop(self, name, data, output, register, gate):
        self.lines.append(f'flop  {name:22s} D={data} QN={output} ENA=flag_enable rtl={register} gate={gate}')

    def move(self, instance, pin, net):
        self.lines.append(f'move  {instance} {pin} {net}')

    def write(self, path):
        with open(path, 'w') as stream:
            stream.write('# Generated by flow/metal_plan.py from the release 1.4 netlist\n')
            for line in self.lines:
                stream.write(line + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--plan', required=True)
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.lib)
    plan = Plan()

    # Stimulus: the flags address, hi = 1023, and samples at the edges of
    # both compares and at saturation often enough for each case to be
    # told apart
    chooser = random.Random(SEED)
    design.set_word(POINTER, [ADDRESS_FLAGS if chooser.random() < 0.5 else chooser.randrange(512)
                              for _ in range(PATTERNS)], 9)
    uppers = [1023 if chooser.random() < 0.5 else chooser.randrange(1024) for _ in range(PATTERNS)]
    limits = [chooser.randrange(2048) for _ in range(PATTERNS)]
    design.set_word(UPPER, uppers, 10)
    design.set_word(LOWER_LIMIT, limits, 11)
    quads = []
    for upper, limit in zip(uppers, limits):
        quad = 0
        for lane in range(4):
            case = chooser.randrange(4)
            if case == 0:
                sample = chooser.randrange(4096)
            elif case == 1:
                sample = 2 * (limit + chooser.randrange(-1, 2)) + chooser.randrange(2)
            elif case == 2:
                sample = 2 * (2 * upper + 1 + chooser.randrange(-1, 2)) + chooser.randrange(2)
            else:
                sample = 4094 + chooser.randrange(2)
            quad |= (sample % 4096) << (12 * lane)
        quads.append(quad)
    design.set_word(QUAD, quads, 48)

    advance = design.bit(ADVANCE)
    command = design.bit(COMMAND)
    operation = [(word >> 14) & 3 for word in design.word(DATA, 16)]
    pointer = design.word(POINTER, 9)
    upper = design.word(UPPER, 10)
    lower_limit = design.word(LOWER_LIMIT, 11)
    hit = vector(word == ADDRESS_FLAGS for word in pointer)
    read = command & vector(op == OP_READ for op in operation)
    write = command & vector(op == OP_WRITE for op in operation)

    # ------------------------------------------------------------------
    # Taps by repeater tree of named registers and ports
    # ------------------------------------------------------------------

    plan.tap('advance', design.register_tree(ADVANCE, 1), design, 'advance[6]')
    plan.tap('advance_n', design.register_tree(ADVANCE, 0), design, 'advance[6] inverted')
    plan.tap('row_n', design.register_tree(ROW, 0), design, 'row[FRAME_ROW] inverted')
    plan.tap('reset', design.register_tree(RESET, 1), design, 'output stream reset')
    plan.tap('data6_n', design.register_tree(f'{DATA}[6]', 0), design, 'command bit 6 inverted')
    plan.tap('scan_enable', design.port_tree(SCAN_ENABLE, 1), design, 'scan enable')
    for bit in range(10):
        plan.tap(f'upper{bit}_n', design.register_tree(f'{UPPER}[{bit}]', 0), design, f'hi bit {bit} inverted')
    plan.tap('word38_q', design.register_tree(f'{OUTPUT}[38]', 1), design, 'status bit 38 held')
    q6 = design.register_tree(f'{OUTPUT}[6]', 1)
    if q6:
        plan.tap('word6_q', q6, design, 'read bit 6 held')
    else:
        plan.tap('word6_q_n', design.register_tree(f'{OUTPUT}[6]', 0), design, 'read bit 6 held, inverted')

    # ------------------------------------------------------------------
    # Taps by function in the cones of named registers
    # ------------------------------------------------------------------

    # The range selects of each lane, in the cones of its ten data bits
    # Where a lane has no net of advance and below, its below net is taken
    # with advance as the second input of the lower term.
    lower_second = {}
    for lane in range(4):
        cone = design.cone([design.data_pin(f'{OUTPUT}[{16 * lane + bit}]') for bit in range(10)])
        below, above = lane_compares(design, lane, lower_limit, upper)
        selects = design.matches(cone, advance & below)
        if selects:
            plan.tap(f'lower{lane}_a', selects, design, f'lane {lane} advance and below')
            lower_second[lane] = '@high'
        else:
            plan.tap(f'lower{lane}_a', design.matches(cone, below), design, f'lane {lane} below')
            lower_second[lane] = 'tap:advance'
        plan.tap(f'upper{lane}_select', design.matches(cone, advance & above & (below ^ MASK)), design,
                 f'lane {lane} advance and above, not below')

    # The hold select of the output word and its complement, in the cone
    # of status bit 38: no advance and no read
    cone38 = design.cone([design.data_pin(f'{OUTPUT}[38]')])
    hold = (advance | read) ^ MASK
    plan.tap('hold', design.matches(cone38, hold), design, 'output word held')
    plan.tap('hold_n', design.matches(cone38, hold ^ MASK), design, 'output word loaded')

    # The flags address and the clear term, in the cones of the flags
    cone_flags = design.cone([design.data_pin(f'{FLAGS}[{bit}]') for bit in range(6)]
                             + [design.data_pin(f'{OUTPUT}[{bit}]') for bit in range(6)])
    plan.tap('flags_hit_n', design.matches(cone_flags, hit ^ MASK), design, 'pointer not at 0x00B')
    plan.tap('flags_write_n', design.matches(cone_flags, (write & hit) ^ MASK), design, 'no write at 0x00B')

    # ------------------------------------------------------------------
    # Hold terms of status bits 38 and 6
    # ------------------------------------------------------------------

    # The cell of a bit's cone that takes the held bit, and the partner in
    # its product term, which must select the hold. A flip-flop whose scan
    # input takes the held bit is a register of the cone, not a cell of it.
    moves = {}
    for bit, held_role in ((38, 'word38_q'), (6, 'word6_q' if 'word6_q' in plan.taps else 'word6_q_n')):
        data = design.data_pin(f'{OUTPUT}[{bit}]')
        cone = set(design.cone([data]))
        held = set(design.register_tree(f'{OUTPUT}[{bit}]', 0) + design.register_tree(f'{OUTPUT}[{bit}]', 1))
        found = []
        for net in held:
            for index, pin in design.loads.get(net, []):
                cell = design.cell(index)
                output = next(n for p, n in cell.pins.items() if cell.master.direction[p] == 'output')
                if output in cone and cell.master.kind == 'logic' and cell.master.identity is None:
                    found.append((index, pin))
        if len(found) != 1:
            raise EcoError(f'bit {bit}: {len(found)} cells take the held bit')
        index, pin = found[0]
        literals = design.term_of(index, pin)
        partners = [p for p in literals if p != pin]
        if len(partners) != 1:
            raise EcoError(f'bit {bit}: the held bit\'s term has {len(literals)} literals')
        partner = partners[0]
        cell = design.cell(index)
        partner_value = design.evaluate(cell.pins[partner]) ^ (MASK if literals[partner] else 0)
        if partner_value != hold:
            raise EcoError(f'bit {bit}: {cell.name}/{partner} does not select the hold')
        moves[bit] = (cell.name, pin, literals[pin], partner, literals[partner])
        print(f'hold term of bit {bit}: {cell.name} ({cell.master.name}) pins {pin} and {partner}')

    # ------------------------------------------------------------------
    # New logic
    # ------------------------------------------------------------------

    # A tapped net is named by its role, and the layout takes the net of
    # that role nearest to the cell.
    def ref(role):
        if role not in plan.taps:
            raise EcoError(f'no tap {role}')
        return f'tap:{role}'

    # hi = 1023, decoded from the active copy of the bounds
    for pair in range(5):
        plan.cell(f'upper_pair{pair}', 'NOR2', [('A', ref(f'upper{2 * pair}_n')), ('B', ref(f'upper{2 * pair + 1}_n')),
                                               ('Y', f'flag_upper_pair{pair}')])
    plan.cell('upper_low_n', 'NAND2', [('A', 'flag_upper_pair0'), ('B', 'flag_upper_pair1'), ('Y', 'flag_upper_low_n')])
    plan.cell('upper_mid_n', 'NAND2', [('A', 'flag_upper_pair2'), ('B', 'flag_upper_pair3'), ('Y', 'flag_upper_mid_n')])
    plan.cell('upper_low8', 'NOR2', [('A', 'flag_upper_low_n'), ('B', 'flag_upper_mid_n'), ('Y', 'flag_upper_low8')])
    plan.cell('upper_not_max', 'NAND2', [('A', 'flag_upper_low8'), ('B', 'flag_upper_pair4'), ('Y', 'flag_upper_not_max')])

    # set of each sample, qualified by a frame row
    for lane in range(4):
        plan.cell(f'set{lane}_n', 'AOI22', [('A1', ref(f'lower{lane}_a')), ('A2', lower_second[lane]),
                                           ('B1', ref(f'upper{lane}_select')), ('B2', 'flag_upper_not_max'),
                                           ('Y', f'flag_set{lane}_n')])
        plan.cell(f'set{lane}', 'NOR2', [('A', f'flag_set{lane}_n'), ('B', ref('row_n')), ('Y', f'flag_set{lane}')])

    # clear of bit 6 and the enable of every new flip-flop
    plan.cell('clear', 'NOR2', [('A', ref('flags_write_n')), ('B', ref('data6_n')), ('Y', 'flag_clear')])
    plan.cell('keep_n', 'NOR2', [('A', 'flag_clear'), ('B', ref('reset')), ('Y', 'flag_keep')])
    plan.cell('enable', 'NAND2', [('A', ref('advance_n')), ('B', 'flag_keep'), ('Y', 'flag_enable')])
    plan.cell('drop', 'INV', [('A', 'flag_keep'), ('Y', 'flag_drop')])

    # flip-flops, each on a spare gate of its own
    for lane in range(4):
        plan.flop(f'pending{lane}', f'flag_set{lane}', f'flag_pending{lane}_n',
                  f'u_output_stream.range_pending[{lane}]', f'u_output_stream.g_pending[{lane}].u_pending_gate.u_cell')

    # the flag with its pending sets
    plan.cell('pending_low', 'NAND2', [('A', 'flag_pending0_n'), ('B', 'flag_pending1_n'), ('Y', 'flag_pending_low')])
    plan.cell('pending_high', 'NAND2', [('A', 'flag_pending2_n'), ('B', 'flag_pending3_n'), ('Y', 'flag_pending_high')])
    plan.cell('pending_none', 'NOR2', [('A', 'flag_pending_low'), ('B', 'flag_pending_high'), ('Y', 'flag_pending_none')])
    plan.cell('now', 'NAND2', [('A', 'flag_pending_none'), ('B', 'flag_held_n'), ('Y', 'flag_now')])
    plan.cell('now_n', 'INV', [('A', 'flag_now'), ('Y', 'flag_now_n')])
    plan.cell('held_d', 'NOR2', [('A', 'flag_now_n'), ('B', 'flag_drop'), ('Y', 'flag_held_d')])
    plan.flop('held', 'flag_held_d', 'flag_held_n', 'u_output_stream.range_flag_held',
              'u_output_stream.u_flag_gate.u_cell')

    # Status bits 38 and 6 take the held bit while the word is held and
    # the flag otherwise, and their hold terms then take that with no
    # advance, which leaves the quads as they were. Bit 6 takes the flag
    # only when 0x00B is read.
    if 'word6_q' not in plan.taps:
        plan.cell('word6_q', 'INV', [('A', ref('word6_q_n')), ('Y', 'flag_word6_q')])
        word6_q = 'flag_word6_q'
    else:
        word6_q = ref('word6_q')
    plan.cell('word38_n', 'AOI22', [('A1', ref('hold')), ('A2', ref('word38_q')), ('B1', ref('hold_n')),
                                   ('B2', 'flag_now'), ('Y', 'flag_word38_n')], near='A2')
    plan.cell('word6_n', 'AOI22', [('A1', ref('hold')), ('A2', word6_q), ('B1', ref('hold_n')),
                                  ('B2', 'flag_read_flag'), ('Y', 'flag_word6_n')], near='A2')
    plan.cell('read_flag', 'NOR2', [('A', ref('flags_hit_n')), ('B', 'flag_now_n'), ('Y', 'flag_read_flag')])

    # The held bit's literal takes the new word and its partner the
    # advance, with the polarity of each literal.
    for bit in (38, 6):
        name, pin, pin_inverted, partner, partner_inverted = moves[bit]
        if not pin_inverted:
            plan.cell(f'word{bit}', 'INV', [('A', f'flag_word{bit}_n'), ('Y', f'flag_word{bit}')])
        plan.move(name, pin, f'flag_word{bit}_n' if pin_inverted else f'flag_word{bit}')
        plan.move(name, partner, ref('advance') if partner_inverted else ref('advance_n'))

    check(design, plan, moves, advance, read, hit, write, upper, lower_limit)
    plan.write(arguments.plan)


# ======================================================================
# Check of the new logic by simulation
# ======================================================================

def check(design, plan, moves, advance, read, hit, write, upper, lower_limit):
    """Evaluates the planned cells on random states and holds the new
    data of bits 38 and 6 and of the new flip-flops to the function."""
    functions = {
        'NOR2':  lambda p: (p['A'] | p['B']) ^ MASK,
        'NAND2': lambda p: (p['A'] & p['B']) ^ MASK,
        'INV':   lambda p: p['A'] ^ MASK,
        'AOI22': lambda p: ((p['A1'] & p['A2']) | (p['B1'] & p['B2'])) ^ MASK,
    }
    chooser = random.Random(SEED + 1)
    values = {'@high': MASK}
    for index in range(4):
        values[f'flag_pending{index}_n'] = chooser.getrandbits(PATTERNS)
    values['flag_held_n'] = chooser.getrandbits(PATTERNS)
    def value(net):
        if net in values:
            return values[net]
        if net.startswith('tap:'):
            return design.evaluate(plan.taps[net[4:]][0])
        raise EcoError(f'planned net {net} has no driver')

    # cells in the order of their inputs
    cells = [line.split() for line in plan.lines if line.startswith('cell')]
    while cells:
        waiting = []
        for fields in cells:
            pins = dict(field.split('=') for field in fields[4:])
            inputs = {pin: net for pin, net in pins.items() if pin != 'Y'}
            if any(net.startswith('flag_') and net not in values for net in inputs.values()):
                waiting.append(fields)
                continue
            values[pins['Y']] = functions[fields[2]]({pin: value(net) for pin, net in inputs.items()})
        if len(waiting) == len(cells):
            raise EcoError('planned cells form a loop or miss a driver')
        cells = waiting

    # expected functions
    row = design.bit(ROW)
    data6 = design.bit(f'{DATA}[6]')
    reset = design.bit(RESET)
    pending = [values[f'flag_pending{index}_n'] ^ MASK for index in range(4)]
    held = values['flag_held_n'] ^ MASK
    now = held | pending[0] | pending[1] | pending[2] | pending[3]
    upper_max = vector(word == 1023 for word in upper)
    clear = write & hit & data6
    expected = {'flag_enable': advance | clear | reset,
                'flag_held_d': now & (clear ^ MASK) & (reset ^ MASK),
                'flag_now': now}
    for lane in range(4):
        below, above = lane_compares(design, lane, lower_limit, upper)
        expected[f'flag_set{lane}'] = row & advance & (below | (above & (upper_max ^ MASK)))
    for net, function in expected.items():
        if values[net] != function:
            raise EcoError(f'planned logic: {net} differs from its function')

    # The moved pins give the old data with the flag in status beats.
    status = read & (advance ^ MASK)
    for bit, flag in ((38, now), (6, hit & now)):
        name, pin, _, partner, _ = moves[bit]
        cell = design.cell(design.netlist.cell_ids[name])
        moved = {}
        for line in plan.lines:
            fields = line.split()
            if fields[0] == 'move' and fields[1] == name:
                moved[fields[2]] = value(fields[3])
        output_pin = next(p for p in cell.pins if cell.master.direction[p] == 'output')
        inputs, function = cell.master.functions[output_pin]
        new_output = function(MASK, *[moved[p] if p in moved else design.evaluate(cell.pins[p])
                                      for p in inputs]) & MASK
        data = design.data_pin(f'{OUTPUT}[{bit}]')
        before = design.evaluate(data)
        after = design.evaluate(data, {cell.pins[output_pin]: new_output})
        if bit == 38 and before & status:
            raise EcoError('status bit 38 is not constant 0 before the change')
        if after != before | (status & flag):
            raise EcoError(f'planned logic: bit {bit} is not the old data with the flag in status beats')
        print(f'check bit {bit}: the new data is the old one with the flag in status beats')
    print('check: the planned cells give the set, enable, flag and status functions')


if __name__ == '__main__':
    try:
        main()
    except EcoError as error:
        print(f'error: {error}', file=sys.stderr)
        sys.exit(1)
