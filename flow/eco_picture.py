#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_picture.py   Placement picture with the ECO's cells marked
# ----------------------------------------------------------------------

import argparse
import re
import struct
import zlib

BACKGROUND = (16, 16, 16)
CORE       = (60, 60, 60)
CELL       = (120, 120, 120)
SRAM       = (70, 110, 150)
MARKED     = (255, 60, 40)


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000
    die = None
    cells = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            found = pattern.match(line)
            if found:
                name, master, x, y, orient = found.groups()
                cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return units, die, cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Placement picture with marked cells.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--fill", action="append", default=[], help="master prefix of fill cells, left out")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    settings = parser.parse_args()

    sizes = cell_sizes(settings.lef)
    units, die, cells = read_def(settings.def_path)
    if die is None or not cells:
        raise SystemExit(f"{settings.def_path}: no die area or no placed cells")
    scale = settings.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = [bytearray(BACKGROUND * settings.width) for _ in range(height)]

    def paint(x0, y0, x1, y1, colour, least=1):
        left = int((x0 - die[0]) * scale)
        right = max(left + least, int((x1 - die[0]) * scale))
        top = height - max(int((y1 - die[1]) * scale), int((y0 - die[1]) * scale) + least)
        bottom = height - int((y0 - die[1]) * scale)
        for row in range(max(top, 0), min(bottom, height)):
            line = pixels[row]
            for column in range(max(left, 0), min(right, settings.width)):
                line[3 * column:3 * column + 3] = bytes(colour)

    marked = []
    for name, master, x, y, orient in cells:
        if any(master.startswith(fill) for fill in settings.fill):
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, length = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, length = length, width
        box = (x, y, x + width * units, y + length * units)
        if name.startswith(settings.prefix):
            marked.append(box)
        elif width * length > 100:
            paint(*box, SRAM)
        else:
            paint(*box, CELL)

    # The marked cells are drawn last and three pixels wide at least.
    for box in marked:
        paint(*box, MARKED, least=3)

    write_png(settings.out, settings.width, height, pixels)
    print(f"{settings.out}: {len(cells)} cells, {len(marked)} marked")


if __name__ == "__main__":
    main()
