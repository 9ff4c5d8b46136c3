#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_model.py   Worked examples of the reference model
# ----------------------------------------------------------------------

import sys

import meltwater_model as model

WIDTH = model.STRIPE_WIDTH


def command(op, data):
    return (model.CONFIG, 0, (op << 14) | data)


def frame_beats(height, stripes, pixel):
    beats = []
    for stripe in range(stripes):
        for row in range(height):
            for column in range(WIDTH):
                kind = model.START if stripe == 0 and row == 0 and column == 0 else model.PIXEL
                beats.append((kind, int(column == WIDTH - 1), pixel(stripe, row, column)))
    return beats


def flush_beats(rows):
    return [(model.FLUSH, int(index % WIDTH == WIDTH - 1), 0) for index in range(rows * WIDTH)]


def lanes(word):
    return [(word >> (16 * lane)) & 0x3FF for lane in range(4)]


def gain_setup(first_pass_gain):
    beats = [command(model.OP_POINTER, model.REG_HEIGHT), command(model.OP_WRITE, 6)]
    beats.append(command(model.OP_POINTER, model.REG_GAIN))
    for entry in range(32 * model.PASSES):
        beats.append(command(model.OP_WRITE, first_pass_gain if entry < 32 else 0))
    return beats


def right_frame_edge():
    # vertically flat, frame column 3838 = 0 and 3839 = 800, gain 0.5 in pass 1
    def pixel(stripe, row, column):
        if stripe == 3 and column == 966:
            return 0
        if stripe == 3 and column >= 967:
            return 800
        return 500
    beats = gain_setup(128) + frame_beats(6, 4, pixel) + flush_beats(model.PASSES + 3)
    result = model.run(beats)
    quad = result.quads[(3 * 6 + 2) * WIDTH + 967][0]
    return lanes(quad)[1], 838


def left_frame_edge():
    # flat 500 inside the frame, 0 in the eight columns before frame column 0
    def pixel(stripe, row, column):
        return 0 if stripe == 0 and column < 8 else 500
    beats = gain_setup(128) + frame_beats(6, 4, pixel) + flush_beats(model.PASSES + 3)
    result = model.run(beats)
    quad = result.quads[2 * WIDTH + 8][0]
    return lanes(quad)[0], 500


def latency():
    return model.latency(), 5 * WIDTH + 23


def read_after_write():
    beats = [command(model.OP_POINTER, model.REG_HEIGHT), command(model.OP_WRITE, 1080),
             command(model.OP_POINTER, model.REG_HEIGHT), command(model.OP_READ, 0)]
    result = model.run(beats)
    return result.statuses[0] & 0xFFF, 1080


def refused_height():
    beats = [command(model.OP_POINTER, model.REG_HEIGHT), command(model.OP_WRITE, model.PASSES + 2),
             command(model.OP_POINTER, model.REG_HEIGHT), command(model.OP_READ, 0)]
    result = model.run(beats)
    return (result.statuses[0] & 0xFFF, (result.statuses[0] >> 32) & 0x3F), (2160, 1 << model.FLAG_CONFIG)


EXAMPLES = [right_frame_edge, left_frame_edge, latency, read_after_write, refused_height]


def main():
    failed = 0
    for example in EXAMPLES:
        seen, expected = example()
        verdict = 'pass' if seen == expected else 'FAIL'
        failed += verdict == 'FAIL'
        print('%-4s  %-18s seen %s, expected %s' % (verdict, example.__name__, seen, expected))
    print('%d passed, %d failed' % (len(EXAMPLES) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
