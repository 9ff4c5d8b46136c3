#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_noise.py   Stimulus and expected indices for noise_tb
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

import meltwater_model as model

WIDTH = model.STRIPE_WIDTH

# Columns after the last compared one, to push it out of the pipeline.
TAIL_COLUMNS = 16


# ----------------------------------------------------------------------
# sample rows
# ----------------------------------------------------------------------

def random_samples(rng):
    samples = []
    while len(samples) < WIDTH:
        kind = rng.choice(['uniform', 'smooth', 'smooth', 'extreme', 'flat', 'ties'])
        length = rng.randint(8, 160)
        base = rng.randint(0, 1023)
        spread = rng.choice([1, 2, 3, 5, 8, 16, 40, 120])
        levels = [rng.randint(0, 1023) for _ in range(3)]
        for _ in range(length):
            if kind == 'uniform':
                value = rng.randint(0, 1023)
            elif kind == 'smooth':
                base = model.clamp(base + rng.randint(-2, 2), 0, 1023)
                value = base + rng.randint(-spread, spread)
            elif kind == 'extreme':
                value = rng.choice([0, 1, 1022, 1023])
            elif kind == 'flat':
                value = base if rng.random() < 0.9 else rng.randint(0, 1023)
            else:
                value = rng.choice(levels)
            samples.append(model.clamp(value, 0, 1023))
    return samples[:WIDTH]


def random_config(rng):
    config = model.Config()
    config.noise_shift = rng.randint(0, 7)
    return config


def geometry_rows(rng, count):
    # whole stripes of frames with 1 to 4 stripes, and flush rows between
    rows = []
    while len(rows) < count:
        if rng.random() < 0.25:
            rows.append(model.Row(False, 0, 1, 0, 1, random_config(rng)))
            continue
        stripes = rng.randint(1, 4)
        height = rng.randint(1, 4)
        for stripe in range(stripes):
            for stripe_row in range(height):
                rows.append(model.Row(True, stripe_row, height, stripe, stripes,
                                      random_config(rng)))
    for row in rows:
        row.samples = random_samples(rng)
    return rows


# ----------------------------------------------------------------------
# windows
# ----------------------------------------------------------------------

def flagged_index(above, centre, below, left_edges, right_edges, shift, column):
    # the window as the estimator sees it: rows replicated by the caller,
    # columns by the two edge flags of the centre column
    left = column if left_edges[column] else column - 1
    right = column if right_edges[column] else column + 1
    middle = centre[column]
    neighbours = [above[left], above[column], above[right],
                  centre[left], centre[right],
                  below[left], below[column], below[right]]
    median = model.lower_median([abs(middle - value) for value in neighbours])
    return min(median >> shift, 31)


def geometry_columns(rows):
    columns = []
    for index, row in enumerate(rows):
        above = rows[model.row_tap(rows, index, -1)].samples
        below = rows[model.row_tap(rows, index, 1)].samples
        left_edges = [model.column_tap(row, column, -1) == column for column in range(WIDTH)]
        right_edges = [model.column_tap(row, column, 1) == column for column in range(WIDTH)]
        shift = row.config.noise_shift
        expected = model.noise_index(rows, index, row.config)
        for column in range(WIDTH):
            check = flagged_index(above, row.samples, below, left_edges, right_edges,
                                  shift, column)
            if check != expected[column]:
                sys.exit('gen_noise: window of row %d column %d disagrees with the model'
                         % (index, column))
            columns.append((above[column], row.samples[column], below[column],
                            left_edges[column], right_edges[column], shift,
                            expected[column]))
    return columns


def flagged_columns(rng, count):
    # segments of random length, down to a single column
    columns = []
    for _ in range(count):
        above = random_samples(rng)
        centre = random_samples(rng)
        below = random_samples(rng)
        left_edges = [False] * WIDTH
        right_edges = [False] * WIDTH
        column = 0
        while column < WIDTH:
            length = min(rng.choice([1, 1, 2, 3, rng.randint(4, 200)]), WIDTH - column)
            left_edges[column] = True
            right_edges[column + length - 1] = True
            column += length
        shift = rng.randint(0, 7)
        for column in range(WIDTH):
            expected = flagged_index(above, centre, below, left_edges, right_edges,
                                     shift, column)
            columns.append((above[column], centre[column], below[column],
                            left_edges[column], right_edges[column], shift, expected))
    return columns


# ----------------------------------------------------------------------
# cycles
# ----------------------------------------------------------------------

def stimulus_word(advance, column):
    above, centre, below, left_edge, right_edge, shift, _ = column
    word = 1 << 36
    word |= advance << 35
    word |= int(left_edge) << 34
    word |= int(right_edge) << 33
    word |= shift << 30
    word |= above << 20
    word |= centre << 10
    word |= below
    return word


def garbage(rng):
    return (rng.randint(0, 1023), rng.randint(0, 1023), rng.randint(0, 1023),
            rng.random() < 0.5, rng.random() < 0.5, rng.randint(0, 7), 0)


def cycles(rng, columns, stall_share):
    words = []
    for column in columns:
        stalls = rng.randint(5, 40) if rng.random() < 0.01 else 0
        while stalls or rng.random() < stall_share:
            words.append(stimulus_word(0, garbage(rng)))
            stalls = max(stalls - 1, 0)
        words.append(stimulus_word(1, column))
    return words


def main():
    parser = argparse.ArgumentParser(description='noise estimator unit test data')
    parser.add_argument('--out', required=True, help='output folder')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rows', type=int, default=40, help='rows of stripe geometry')
    parser.add_argument('--flagged-rows', type=int, default=8, help='rows of random edge flags')
    parser.add_argument('--stall-share', type=float, default=0.3)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    columns = geometry_columns(geometry_rows(rng, arguments.rows))
    columns += flagged_columns(rng, arguments.flagged_rows)
    tail = [garbage(rng) for _ in range(TAIL_COLUMNS)]
    words = cycles(rng, columns + tail, arguments.stall_share)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, 'noise_stimulus.hex'), 'w') as handle:
        for word in words:
            handle.write('%010x\n' % word)
    with open(os.path.join(arguments.out, 'noise_expected.hex'), 'w') as handle:
        for column in columns:
            handle.write('%02x\n' % (0x20 | column[6]))
    print('gen_noise: %d columns, %d cycles, seed %d'
          % (len(columns), len(words), arguments.seed))
    return 0


if __name__ == '__main__':
    sys.exit(main())
