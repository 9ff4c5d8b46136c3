#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flag_picture.py   Used spare groups and their connections
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco_picture import BACKGROUND, CELL, SRAM, cell_sizes, read_def, write_png  # noqa: E402

SPARE     = (150, 170, 230)
USED      = (220, 40, 40)
LINE      = (240, 230, 120)
MARGIN_UM = 8.0


def read_nets(path, wanted, prefix):
    """Components of every net that joins a wanted cell, the groups' own
    tie and clock nets aside"""
    nets = {}
    text = open(path).read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED")[0])
        names = [name.replace("\\", "") for name, _ in pins if name != "PIN"]
        if head.group(1).startswith(prefix):
            continue
        if any(name in wanted for name in names):
            nets[head.group(1)] = names
    return nets


def main():
    parser = argparse.ArgumentParser(description="Used spare cells and their nets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="the change's list of used spare cells")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    settings = parser.parse_args()

    used = set()
    for line in open(settings.cells):
        fields = line.split()
        if fields and not line.startswith("#"):
            used.add(fields[2])
    sizes = cell_sizes(settings.lef)
    units, die, cells = read_def(settings.def_path)
    places = {}
    for name, master, x, y, orient in cells:
        width, length = sizes.get(master, (0.0, 0.0))
        places[name] = (x + width * units / 2, y + length * units / 2)
    nets = read_nets(settings.def_path, used, settings.prefix)
    for name in list(used):
        for net, members in nets.items():
            if name in members:
                used.update(member for member in members if member.startswith(settings.prefix)
                            and member.split("_")[-1].startswith(("dly", "gate")))

    # the window around the used cells
    xs = [places[name][0] for name in used]
    ys = [places[name][1] for name in used]
    margin = MARGIN_UM * units
    window = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    scale = settings.width / (window[2] - window[0])
    height = int(round((window[3] - window[1]) * scale))
    pixels = [bytearray(BACKGROUND * settings.width) for _ in range(height)]

    def point(x, y):
        return int((x - window[0]) * scale), height - 1 - int((y - window[1]) * scale)

    def paint(x0, y0, x1, y1, colour):
        left, bottom = point(x0, y0)
        right, top = point(x1, y1)
        for row in range(max(top, 0), min(bottom + 1, height)):
            line = pixels[row]
            for column in range(max(left, 0), min(max(right, left + 1), settings.width)):
                line[3 * column:3 * column + 3] = bytes(colour)

    def draw_line(x0, y0, x1, y1):
        (a, b), (c, d) = point(x0, y0), point(x1, y1)
        steps = max(abs(c - a), abs(d - b), 1)
        for step in range(steps + 1):
            column = a + (c - a) * step // steps
            row = b + (d - b) * step // steps
            if 0 <= row < height and 0 <= column < settings.width:
                pixels[row][3 * column:3 * column + 3] = bytes(LINE)

    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        width, length = sizes[master]
        colour = USED if name in used else SPARE if name.startswith(settings.prefix) else \
            SRAM if width * length > 100 else CELL
        paint(x, y, x + width * units, y + length * units, colour)

    # Each net of a used cell as straight lines: between its used cells,
    # and from each of them to the nearest other cell on the net, where
    # the net is tapped.
    for members in nets.values():
        spares = [places[name] for name in members if name in used and name in places]
        others = [places[name] for name in members if name not in used and name in places]
        for x, y in spares[1:]:
            draw_line(*spares[0], x, y)
        for x, y in spares:
            if others:
                nearest = min(others, key=lambda other: abs(other[0] - x) + abs(other[1] - y))
                draw_line(x, y, *nearest)

    write_png(settings.out, settings.width, height, pixels)
    print(f"{settings.out}: {len(used)} used spare cells, {len(nets)} nets drawn")


if __name__ == "__main__":
    main()
