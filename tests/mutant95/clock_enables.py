#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_enables.py   Gated flip-flops as enable flip-flops of the miter
# ----------------------------------------------------------------------

# The gate's latch is open while CLK is low, so it holds ENA | SE as
# sampled at the rising edge for the whole high phase, and GCLK rises
# exactly at the rising edges of CLK at which ENA | SE is high. A
# flip-flop behind it therefore loads like a flip-flop on CLK with that
# enable, which lets the proof keep a single clock. This needs ENA and SE
# settled ahead of the rising edge, which is the gate's own setup check.

import sys

GATE_CELL = "\\ICGx1_ASAP7_75t_L"
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
              "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff"}


def fail(message):
    sys.exit(f"clock_enables: {message}")


# bits of a signal, least significant first
def read_signal(words, position, widths):
    word = words[position]
    if word == "{":
        parts = []
        position += 1
        while words[position] != "}":
            part, position = read_signal(words, position, widths)
            parts.append(part)
        return [bit for part in reversed(parts) for bit in part], position + 1
    if word[0].isdigit():
        return [("", value) for value in reversed(word.split("'", 1)[1])], position + 1
    if word not in widths:
        fail(f"unknown wire {word}")
    position += 1
    if position < len(words) and words[position].startswith("["):
        bounds = [int(value) for value in words[position].strip("[]").split(":")]
        return [(word, index) for index in range(bounds[-1], bounds[0] + 1)], position + 1
    return [(word, index) for index in range(widths[word])], position


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        while self.parent[bit] != bit:
            self.parent[bit] = self.parent[self.parent[bit]]
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def read_module(lines, module):
    start = lines.index(f"module \\{module}")
    finish = lines.index("end", start)
    widths, inputs, cells, connects = {}, set(), [], []
    cell, attributes = None, None
    for number in range(start + 1, finish):
        line = lines[number]
        words = line.split()
        if line.startswith("  attribute "):
            attributes = number if attributes is None else attributes
            continue
        if line.startswith("  wire "):
            if "offset" in words or "upto" in words:
                fail(f"wire {words[-1]} has an offset or a reversed range")
            widths[words[-1]] = int(words[words.index("width") + 1]) if "width" in words else 1
            if "input" in words:
                inputs.add(words[-1])
        elif line.startswith("  cell "):
            first = number if attributes is None else attributes
            cell = {"type": words[1], "name": words[2], "first": first, "parameters": {}, "ports": {}}
        elif cell and line.startswith("    parameter "):
            cell["parameters"][words[1]] = (words[2], number)
        elif cell and line.startswith("    connect "):
            cell["ports"][words[1]] = (line.split(None, 2)[2], number)
        elif cell and line == "  end":
            cell["last"] = number
            cells.append(cell)
            cell = None
        elif line.startswith("  connect "):
            connects.append(words[1:])
        attributes = None

    aliases = Aliases()
    for words in connects:
        left, position = read_signal(words, 0, widths)
        right, _ = read_signal(words, position, widths)
        for first, second in zip(left, right):
            aliases.join(first, second)
    return start, widths, inputs, cells, aliases


def single_bit(spec, widths, aliases):
    bits, _ = read_signal(spec.split(), 0, widths)
    if len(bits) != 1:
        fail(f"clock {spec} is not a single bit")
    return aliases.find(bits[0])


def main():
    source, target, module = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.read().splitlines()
    start, widths, inputs, cells, aliases = read_module(lines, module)

    gates = {}
    for cell in cells:
        if cell["type"] == GATE_CELL:
            gates[single_bit(cell["ports"]["\\GCLK"][0], widths, aliases)] = cell
    if not gates:
        fail(f"no {GATE_CELL[1:]} cell in {module}")

    # A gated clock may reach flip-flop clock pins only, and no other gate,
    # because the gates are removed below.
    flops = {}
    for cell in cells:
        for port, (spec, _) in cell["ports"].items():
            if (cell["type"], port) == (GATE_CELL, "\\GCLK"):
                continue
            if cell["type"] in FLOP_TYPES and port == "\\CLK":
                continue
            bits, _ = read_signal(spec.split(), 0, widths)
            if any(aliases.find(bit) in gates for bit in bits):
                fail(f"gated clock read at {port} of {cell['name']}")
        if cell["type"] in FLOP_TYPES:
            clock = single_bit(cell["ports"]["\\CLK"][0], widths, aliases)
            if clock in gates:
                flops.setdefault(clock, []).append(cell)

    edits = {}
    wires = []
    for clock, gate in gates.items():
        if clock not in flops:
            fail(f"gate {gate['name']} drives no flip-flop")
        gate_clock = gate["ports"]["\\CLK"][0]
        enable = gate["name"] + ".enable"
        wires.append(f"  wire {enable}")
        edits[gate["first"]] = [f"  cell $or {gate['name']}",
                                "    parameter \\A_SIGNED 0",
                                "    parameter \\B_SIGNED 0",
                                "    parameter \\A_WIDTH 1",
                                "    parameter \\B_WIDTH 1",
                                "    parameter \\Y_WIDTH 1",
                                "    connect \\A " + gate["ports"]["\\ENA"][0],
                                "    connect \\B " + gate["ports"]["\\SE"][0],
                                f"    connect \\Y {enable}",
                                "  end"]
        for number in range(gate["first"] + 1, gate["last"] + 1):
            edits[number] = []

        # The enable is a select in front of D, not a $dffe, so that the hold
        # path reads the output wire, which miter_setup.py shares between
        # the two copies in the first cycle.
        for flop in flops[clock]:
            polarity = flop["parameters"]["\\CLK_POLARITY"][0]
            if flop["type"] != "$dff" or polarity not in ("1", "1'1"):
                fail(f"{flop['type']} {flop['name']} behind gate {gate['name']} is not a rising-edge $dff")
            width = flop["parameters"]["\\WIDTH"][0]
            load = flop["name"] + ".load"
            data, data_line = flop["ports"]["\\D"]
            wires.append(f"  wire width {width} {load}")
            edits[flop["ports"]["\\CLK"][1]] = [f"    connect \\CLK {gate_clock}"]
            edits[data_line] = [f"    connect \\D {load}"]
            edits[flop["last"]] = ["  end",
                                   f"  cell $mux {flop['name']}.select",
                                   f"    parameter \\WIDTH {width}",
                                   "    connect \\A " + flop["ports"]["\\Q"][0],
                                   f"    connect \\B {data}",
                                   f"    connect \\S {enable}",
                                   f"    connect \\Y {load}",
                                   "  end"]

    result = []
    for number, line in enumerate(lines):
        result += edits.get(number, [line])
        if number == start:
            result += wires

    # read back: no gate is left and every flip-flop runs on one clock input
    _, widths, inputs, cells, aliases = read_module(result, module)
    left = sum(cell["type"] == GATE_CELL for cell in cells)
    if left:
        fail(f"{left} gates left after the change")
    clocks = {single_bit(cell["ports"]["\\CLK"][0], widths, aliases)
              for cell in cells if cell["type"] in FLOP_TYPES}
    if len(clocks) != 1 or next(iter(clocks))[0] not in inputs:
        fail(f"flip-flops left on {len(clocks)} clocks: {sorted(clocks)}")

    # the box goes as well, so that a gate left behind stops the elaboration
    first = result.index(f"module {GATE_CELL}")
    while result[first - 1].startswith("attribute "):
        first -= 1
    del result[first:result.index("end", first) + 1]

    with open(target, "w") as handle:
        handle.write("\n".join(result) + "\n")
    count = sum(len(group) for group in flops.values())
    print(f"clock_enables: {count} flip-flop cells behind {len(gates)} clock gates load on enable")


if __name__ == "__main__":
    main()
