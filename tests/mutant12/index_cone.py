#!/usr/bin/env python3
# ----------------------------------------------------------------------
# index_cone.py   Reach of the mutant 12 index path
# ----------------------------------------------------------------------

import os
import sys

# no bytecode cache in the source folders
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "mutant95"))

from clock_enables import FLOP_TYPES, GATE_CELL, read_module, read_signal
from pair_setup import BOTH, register_kind

COMBINATIONAL = {"$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and",
                 "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
                 "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
                 "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul",
                 "$div", "$mod", "$mux", "$pmux", "$bmux", "$demux", "$concat", "$slice"}

# Each copy of the miter reads its own input store macros, and the lemma
# models the index words in them. Every other macro is read through one
# input shared by both copies, so the index path must not reach its pins.
OWN_MACROS = ("u_input_store.u_sram_upper.u_macro.", "u_input_store.u_sram_lower.u_macro.")
ASSERTED_PINS = ("ce_in", "we_in", "addr_in")


def fail(message):
    sys.exit(f"index_cone: {message}")


def base_name(spec):
    return spec.split()[0].lstrip("\\")


def read_ports(lines, start):
    ports = {}
    for line in lines[start + 1:lines.index("end", start)]:
        words = line.split()
        if line.startswith("  wire ") and ("input" in words or "output" in words):
            ports[words[-1]] = "input" if "input" in words else "output"
    return ports


def cone(lines, module):
    start, widths, _, cells, aliases = read_module(lines, module)
    ports = read_ports(lines, start)

    def bits(spec):
        found, _ = read_signal(spec.split(), 0, widths)
        return [aliases.find(bit) for bit in found if bit[0]]

    # readers of every net bit, and the block ports on them
    readers = {}
    kinds = {}
    for number, cell in enumerate(cells):
        if cell["type"] in FLOP_TYPES:
            output = "\\Q"
            kinds[number] = register_kind(cell["ports"]["\\Q"][0].lstrip("\\"))
        elif cell["type"] in COMBINATIONAL:
            output = "\\Y"
        elif cell["type"] == GATE_CELL:
            output = "\\GCLK"
        else:
            fail(f"{module}: cell {cell['name']} of type {cell['type']} has no rule")
        cell["output"] = bits(cell["ports"][output][0])
        for port, (spec, _) in cell["ports"].items():
            if port != output:
                for bit in bits(spec):
                    readers.setdefault(bit, []).append(number)

    outputs = {}
    for wire, direction in ports.items():
        if direction == "output":
            for bit in bits(wire):
                outputs.setdefault(bit, []).append(wire.lstrip("\\"))

    # sources, each bounded by the lemma
    bounded = {register for registers in BOTH.values() for register in registers}
    sources = sorted({base_name(cells[number]["ports"]["\\Q"][0])
                      for number, kind in kinds.items() if kind == "index"})
    loose = [name for name in sources if name not in bounded]
    if loose:
        fail(f"{module}: index-path registers without a lemma bound: {', '.join(loose)}")

    # forward cone through logic and through index-path registers
    stops, through, reached = set(), set(), set()
    pending = [bit for number, kind in kinds.items() if kind == "index" for bit in cells[number]["output"]]
    seen = set(pending)
    while pending:
        bit = pending.pop()
        follow = []
        for wire in outputs.get(bit, []):
            macro = next((prefix for prefix in OWN_MACROS if wire.startswith(prefix)), None)
            pin = wire[len(macro):] if macro else None
            if pin == "wd_in":
                through.add(wire)
                follow += bits(f"\\{macro}rd_out")
            elif pin in ASSERTED_PINS:
                stops.add(f"{wire} (asserted equal by the lemma)")
            else:
                reached.add(f"{wire} (port)")
        for number in readers.get(bit, []):
            cell = cells[number]
            kind = kinds.get(number)
            name = base_name(cell["ports"]["\\Q"][0]) if kind else None
            if kind == "equal":
                stops.add(f"{name} (checked equal)")
            elif kind == "other":
                reached.add(f"{name} (register)")
            else:
                follow += cell["output"]
        for next_bit in follow:
            if next_bit not in seen:
                seen.add(next_bit)
                pending.append(next_bit)

    print(f"index_cone: {module}: {len(sources)} index-path registers, {len(seen)} net bits in the cone")
    for name in sources:
        print(f"index_cone: {module}: from {name}")
    for name in sorted(through):
        print(f"index_cone: {module}: through {name} (index words, lemma store model)")
    for name in sorted(stops):
        print(f"index_cone: {module}: stops at {name}")
    for name in sorted(reached):
        print(f"index_cone: {module}: reaches {name}")
    return not reached


def main():
    source = sys.argv[1]
    with open(source) as handle:
        lines = handle.read().splitlines()
    results = [cone(lines, module) for module in sys.argv[2:]]
    if not all(results):
        fail("FAIL, the index path reaches the block outside the proved registers")
    print("index_cone: PASS")


if __name__ == "__main__":
    main()
