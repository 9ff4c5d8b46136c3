#!/usr/bin/env python3
# ----------------------------------------------------------------------
# meltwater_model.py   Bit-exact reference model of Meltwater-IBP
# ----------------------------------------------------------------------

import argparse
import sys

STRIPE_WIDTH = 976
PASSES = 3
LOOKAHEAD = 23

# beat kinds on s_axis_tuser
PIXEL = 0
START = 1
CONFIG = 2
FLUSH = 3

# configuration opcodes in tdata[15:14]
OP_POINTER = 0
OP_WRITE = 1
OP_READ = 2

# register map
REG_HTAP = 0x000
REG_VTAP = 0x004
REG_NOISE_SHIFT = 0x008
REG_HEIGHT = 0x009
REG_STRIPES = 0x00A
REG_FLAGS = 0x00B
REG_FRAMES = 0x00C
REG_GAIN = 0x100

# sticky flag bits
FLAG_TLAST = 0
FLAG_START_PLACE = 1
FLAG_FRAME_SHORT = 2
FLAG_START_MISSING = 3
FLAG_MIXED_ROW = 4
FLAG_CONFIG = 5

DEFAULT_TAPS = [-16, 144, 144, -16]
DEFAULT_NOISE_SHIFT = 2
DEFAULT_HEIGHT = 2160
DEFAULT_STRIPES = 4
DEFAULT_GAIN = 128

ESTIMATE_MAX = 4095
RESIDUAL_MAX = 2047


def latency(passes=PASSES):
    return (passes + 2) * STRIPE_WIDTH + LOOKAHEAD


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def signed9(value):
    value &= 0x1FF
    return value - 512 if value & 0x100 else value


# ----------------------------------------------------------------------
# configuration
# ----------------------------------------------------------------------

class Config:
    def __init__(self, passes=PASSES):
        self.passes = passes
        self.htaps = list(DEFAULT_TAPS)
        self.vtaps = list(DEFAULT_TAPS)
        self.noise_shift = DEFAULT_NOISE_SHIFT
        self.height = DEFAULT_HEIGHT
        self.stripes = DEFAULT_STRIPES
        self.gains = [[DEFAULT_GAIN] * 32 for _ in range(passes)]

    def copy(self):
        other = Config(self.passes)
        other.htaps = list(self.htaps)
        other.vtaps = list(self.vtaps)
        other.noise_shift = self.noise_shift
        other.height = self.height
        other.stripes = self.stripes
        other.gains = [list(table) for table in self.gains]
        return other


class Row:
    def __init__(self, frame_row, stripe_row, height, stripe, stripes, config):
        self.frame_row = frame_row
        self.top = (not frame_row) or stripe_row == 0
        self.bottom = (not frame_row) or stripe_row == height - 1
        self.second_last = frame_row and stripe_row == height - 2
        self.first_stripe = frame_row and stripe == 0
        self.last_stripe = frame_row and stripe == stripes - 1
        self.frame_start = frame_row and stripe == 0 and stripe_row == 0
        self.first_of_frame = False
        self.config = config
        self.samples = [0] * STRIPE_WIDTH


# ----------------------------------------------------------------------
# input stream: framing, configuration and status beats
# ----------------------------------------------------------------------

class InputStream:
    def __init__(self, passes=PASSES):
        self.passes = passes
        self.shadow = Config(passes)
        self.snapshot = Config(passes)
        self.pointer = 0
        self.flags = 0
        self.frames = 0
        self.column = 0
        self.in_frame = False
        self.stripe = 0
        self.stripe_row = 0
        self.height = self.snapshot.height
        self.stripes = self.snapshot.stripes
        self.rows = []
        self.positions = 0
        self.statuses = []

    def set_flag(self, bit):
        self.flags |= 1 << bit

    def read_register(self, address):
        shadow = self.shadow
        if REG_HTAP <= address < REG_HTAP + 4:
            return shadow.htaps[address - REG_HTAP] & 0x1FF
        if REG_VTAP <= address < REG_VTAP + 4:
            return shadow.vtaps[address - REG_VTAP] & 0x1FF
        if address == REG_NOISE_SHIFT:
            return shadow.noise_shift
        if address == REG_HEIGHT:
            return shadow.height
        if address == REG_STRIPES:
            return shadow.stripes
        if address == REG_FLAGS:
            return self.flags
        if address == REG_FRAMES:
            return self.frames & 0xFFF
        gain_index = address - REG_GAIN
        if 0 <= gain_index < 32 * self.passes:
            return shadow.gains[gain_index // 32][gain_index % 32]
        return 0

    def write_register(self, address, data):
        shadow = self.shadow
        if REG_HTAP <= address < REG_HTAP + 4:
            shadow.htaps[address - REG_HTAP] = signed9(data)
        elif REG_VTAP <= address < REG_VTAP + 4:
            shadow.vtaps[address - REG_VTAP] = signed9(data)
        elif address == REG_NOISE_SHIFT:
            shadow.noise_shift = data & 0x7
        elif address == REG_HEIGHT:
            if data >= self.passes + 3:
                shadow.height = data
            else:
                self.set_flag(FLAG_CONFIG)
        elif address == REG_STRIPES:
            if 1 <= (data & 0xF):
                shadow.stripes = data & 0xF
            else:
                self.set_flag(FLAG_CONFIG)
        elif address == REG_FLAGS:
            self.flags &= ~(data & 0x3F)
        elif 0 <= address - REG_GAIN < 32 * self.passes:
            gain_index = address - REG_GAIN
            shadow.gains[gain_index // 32][gain_index % 32] = data & 0xFF
        else:
            self.set_flag(FLAG_CONFIG)

    def config_beat(self, data):
        op = (data >> 14) & 0x3
        if op == OP_POINTER:
            self.pointer = data & 0x1FF
        elif op == OP_WRITE:
            self.write_register(self.pointer, data & 0xFFF)
            self.pointer = (self.pointer + 1) & 0x1FF
        elif op == OP_READ:
            value = self.read_register(self.pointer)
            word = value | (self.pointer << 16) | (self.flags << 32) | ((self.frames & 0xFFFF) << 48)
            self.statuses.append((self.positions, word))
        else:
            self.set_flag(FLAG_CONFIG)

    def start_frame(self, copy_shadow):
        if copy_shadow:
            self.snapshot = self.shadow.copy()
        self.frames = (self.frames + 1) & 0xFFFF
        self.height = self.snapshot.height
        self.stripes = self.snapshot.stripes
        self.stripe = 0
        self.stripe_row = 0
        self.in_frame = True

    def start_row(self, kind):
        if kind == START:
            if self.in_frame:
                self.set_flag(FLAG_FRAME_SHORT)
            self.start_frame(True)
        elif kind == PIXEL:
            if not self.in_frame:
                self.set_flag(FLAG_START_MISSING)
                self.start_frame(False)
        else:
            if self.in_frame:
                self.set_flag(FLAG_FRAME_SHORT)
            self.in_frame = False
        frame_begins = self.in_frame and self.stripe == 0 and self.stripe_row == 0
        if self.in_frame:
            row = Row(True, self.stripe_row, self.height, self.stripe, self.stripes, self.snapshot)
        else:
            row = Row(False, 0, 1, 0, 1, self.snapshot)
        row.first_of_frame = frame_begins
        self.rows.append(row)

    def end_row(self):
        if not self.in_frame:
            return
        if self.stripe_row == self.height - 1:
            self.stripe_row = 0
            if self.stripe == self.stripes - 1:
                self.in_frame = False
            else:
                self.stripe += 1
        else:
            self.stripe_row += 1

    def beat(self, kind, last, data):
        if kind == CONFIG:
            self.config_beat(data & 0xFFFF)
            return
        if self.column == 0:
            self.start_row(kind)
        row = self.rows[-1]
        if self.column != 0 and kind == START:
            self.set_flag(FLAG_START_PLACE)
        if row.frame_row and kind == FLUSH:
            self.set_flag(FLAG_MIXED_ROW)
        if not row.frame_row and kind != FLUSH:
            self.set_flag(FLAG_MIXED_ROW)
        if bool(last) != (self.column == STRIPE_WIDTH - 1):
            self.set_flag(FLAG_TLAST)
        row.samples[self.column] = 0 if kind == FLUSH else data & 0x3FF
        self.positions += 1
        if self.column == STRIPE_WIDTH - 1:
            self.column = 0
            self.end_row()
        else:
            self.column += 1


# ----------------------------------------------------------------------
# datapath
# ----------------------------------------------------------------------

def segment(row):
    left = 8 if row.first_stripe else 0
    right = STRIPE_WIDTH - 9 if row.last_stripe else STRIPE_WIDTH - 1
    return left, right


def column_tap(row, column, offset):
    # taps are clamped into the segment that holds the centre column
    left, right = segment(row)
    if column < left:
        low, high = 0, left - 1
    elif column > right:
        low, high = right + 1, STRIPE_WIDTH - 1
    else:
        low, high = left, right
    return clamp(column + offset, low, high)


def row_tap(rows, index, offset):
    row = rows[index]
    if offset < 0 and row.top:
        return index
    if offset >= 1 and row.bottom:
        return index
    if offset == 2 and row.second_last:
        return index + 1
    return index + offset


def stage_config(rows, index, row_offset):
    # a stage loads its active copy when the first row of a frame reaches it,
    # from the snapshot that is current row_offset rows later at the input
    first = index
    while first >= 0 and not rows[first].first_of_frame:
        first -= 1
    if first < 0:
        return rows[0].reset_config
    return rows[min(first + row_offset, len(rows) - 1)].config


def interpolate(rows, index, config):
    row = rows[index]
    htaps = config.htaps
    vtaps = config.vtaps
    source = [rows[row_tap(rows, index, k - 1)].samples for k in range(4)]
    quads = []
    vertical = []
    for column in range(STRIPE_WIDTH):
        total = sum(vtaps[k] * source[k][column] for k in range(4))
        vertical.append(clamp(round_shift(total, 6), 0, ESTIMATE_MAX))
    centre = row.samples
    for column in range(STRIPE_WIDTH):
        taps = [column_tap(row, column, k - 1) for k in range(4)]
        across = sum(htaps[k] * centre[taps[k]] for k in range(4))
        diagonal = sum(htaps[k] * vertical[taps[k]] for k in range(4))
        quads.append((
            centre[column] << 2,
            clamp(round_shift(across, 6), 0, ESTIMATE_MAX),
            vertical[column],
            clamp(round_shift(diagonal, 8), 0, ESTIMATE_MAX),
        ))
    return quads


def lower_median(values):
    return sorted(values)[3]


def noise_index(rows, index, config):
    row = rows[index]
    above = rows[row_tap(rows, index, -1)].samples
    below = rows[row_tap(rows, index, 1)].samples
    centre = row.samples
    result = []
    for column in range(STRIPE_WIDTH):
        left = column_tap(row, column, -1)
        right = column_tap(row, column, 1)
        middle = centre[column]
        neighbours = [above[left], above[column], above[right],
                      centre[left], centre[right],
                      below[left], below[column], below[right]]
        median = lower_median([abs(middle - value) for value in neighbours])
        result.append(min(median >> config.noise_shift, 31))
    return result


def residual(quads, samples):
    values = []
    for column in range(STRIPE_WIDTH):
        box = round_shift(sum(quads[column]), 2)
        values.append(clamp((samples[column] << 2) - box, -RESIDUAL_MAX, RESIDUAL_MAX))
    return values


def correct(rows, index, estimates, pass_number, config, indices):
    row = rows[index]
    below = row_tap(rows, index, 1)
    upper = residual(estimates[index], row.samples)
    lower = residual(estimates[below], rows[below].samples)
    gains = config.gains[pass_number]
    quads = []
    for column in range(STRIPE_WIDTH):
        right = column_tap(row, column, 1)
        a = upper[column]
        b = upper[right]
        c = lower[column]
        d = lower[right]
        up = (a, round_shift(a + b, 1), round_shift(a + c, 1), round_shift(a + b + c + d, 2))
        gain = gains[indices[index][column]]
        stored = estimates[index][column]
        quads.append(tuple(clamp(stored[k] + round_shift(up[k] * gain, 8), 0, ESTIMATE_MAX)
                           for k in range(4)))
    return quads


def output_word(quad):
    word = 0
    for lane, value in enumerate(quad):
        word |= min(round_shift(value, 2), 1023) << (16 * lane)
    return word


# ----------------------------------------------------------------------
# top
# ----------------------------------------------------------------------

class Result:
    def __init__(self):
        self.quads = []
        self.statuses = []
        self.flags = 0
        self.frames = 0
        self.positions = 0


def rows_exist(rows, index, offsets):
    return all(row_tap(rows, index, offset) < len(rows) for offset in offsets)


def run(beats, passes=PASSES):
    """beats: iterable of (kind, last, data). Returns the expected output."""
    stream = InputStream(passes)
    reset_config = stream.snapshot
    for kind, last, data in beats:
        stream.beat(kind, last, data)
    rows = stream.rows

    result = Result()
    result.flags = stream.flags
    result.frames = stream.frames
    result.positions = stream.positions
    result.statuses = [word for _, word in stream.statuses]
    if not rows:
        return result
    rows[0].reset_config = reset_config

    count = len(rows)
    estimates = [None] * count
    indices = [None] * count
    for index in range(count):
        if rows_exist(rows, index, (-1, 0, 1, 2)):
            estimates[index] = interpolate(rows, index, stage_config(rows, index, 2))
        if rows_exist(rows, index, (-1, 0, 1)):
            indices[index] = noise_index(rows, index, stage_config(rows, index, 3))

    for pass_number in range(passes):
        previous = estimates
        estimates = [None] * count
        for index in range(count):
            below = row_tap(rows, index, 1)
            if below >= count or previous[index] is None or previous[below] is None:
                continue
            if indices[index] is None:
                continue
            config = stage_config(rows, index, 3 + pass_number)
            estimates[index] = correct(rows, index, previous, pass_number, config, indices)

    emitted = stream.positions - latency(passes)
    for index, row in enumerate(rows):
        if not row.frame_row:
            continue
        for column in range(STRIPE_WIDTH):
            position = index * STRIPE_WIDTH + column
            if position >= emitted:
                return result
            quad = estimates[index][column]
            first = row.frame_start and column == 0
            last = column == STRIPE_WIDTH - 1
            result.quads.append((output_word(quad), 1 if first else 0, 1 if last else 0))
    return result


# ----------------------------------------------------------------------
# beat files
# ----------------------------------------------------------------------

def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            text = line.split('//')[0].strip()
            if not text:
                continue
            value = int(text, 16)
            beats.append(((value >> 17) & 0x3, (value >> 16) & 0x1, value & 0xFFFF))
    return beats


def main():
    parser = argparse.ArgumentParser(description='Meltwater-IBP reference model')
    parser.add_argument('beats', help='input beats, one hex word a line: tuser[18:17] tlast[16] tdata[15:0]')
    parser.add_argument('--passes', type=int, default=PASSES)
    parser.add_argument('--quads', help='write expected quads: tuser tlast tdata')
    parser.add_argument('--statuses', help='write expected status beats')
    arguments = parser.parse_args()
    result = run(read_beats(arguments.beats), arguments.passes)
    if arguments.quads:
        with open(arguments.quads, 'w') as handle:
            for word, first, last in result.quads:
                handle.write('%x%x%016x\n' % (first, last, word))
    if arguments.statuses:
        with open(arguments.statuses, 'w') as handle:
            for word in result.statuses:
                handle.write('%016x\n' % word)
    print('positions %d quads %d statuses %d flags %02x frames %d'
          % (result.positions, len(result.quads), len(result.statuses), result.flags, result.frames))
    return 0


if __name__ == '__main__':
    sys.exit(main())
