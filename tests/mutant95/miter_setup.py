#!/usr/bin/env python3
# ----------------------------------------------------------------------
# miter_setup.py   Shared start state and auxiliary lemma of the miter
# ----------------------------------------------------------------------

import re
import sys

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
              "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff"}


def read_flops(lines, module):
    flops = {}
    inside = False
    cell_type = None
    width = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            inside = words[1] == "\\" + module
        elif not inside:
            continue
        elif words[0] == "cell":
            cell_type, width = words[1], None
        elif words[0] == "parameter" and words[1] == "\\WIDTH" and cell_type in FLOP_TYPES:
            width = int(words[2])
        elif words[0] == "connect" and words[1] == "\\Q" and cell_type in FLOP_TYPES:
            flops[line.split("\\Q", 1)[1].strip()] = (width, number)
        elif words[0] == "end" and line.startswith("  end"):
            cell_type = None
    return flops


def main():
    source, target, module = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.read().splitlines()

    flops = read_flops(lines, module)
    golden = {q: f for q, f in flops.items() if "gold." in q}
    mutant = {q: f for q, f in flops.items() if "gate." in q}

    # every register must have its partner, or the start state is not covered
    pairs = []
    for q, (width, _) in sorted(golden.items()):
        partner = q.replace("gold.", "gate.")
        if partner not in mutant or mutant[partner][0] != width or "$" in q:
            sys.exit(f"miter_setup: no partner for register {q}")
        pairs.append((q, partner, width, mutant[partner][1]))
    if len(pairs) != len(mutant) or not pairs:
        sys.exit(f"miter_setup: {len(golden)} golden and {len(mutant)} mutant registers")

    # The mutant register drives a raw wire, and its readers see the golden
    # register in the first cycle, so both copies start from one state.
    wires = ["  wire \\init_step"]
    cells = ["  cell $initstate \\init_step_cell",
             "    connect \\Y \\init_step",
             "  end",
             "  cell $assume \\init_reset",
             "    connect \\A \\in_reset",
             "    connect \\EN \\init_step",
             "  end"]
    for index, (q, partner, width, number) in enumerate(pairs):
        lines[number] = f"    connect \\Q \\init_raw_{index}"

        # Registers that the change cannot reach are asserted equal as a
        # lemma, because an unread register may differ for any number of
        # cycles and the engine would otherwise have to learn each bit.
        if not q.endswith(("residual_pending", "pending_word")):
            wires.append(f"  wire \\same_{index}")
            cells += [f"  cell $eq \\same_compare_{index}",
                      "    parameter \\A_SIGNED 0",
                      "    parameter \\B_SIGNED 0",
                      f"    parameter \\A_WIDTH {width}",
                      f"    parameter \\B_WIDTH {width}",
                      "    parameter \\Y_WIDTH 1",
                      f"    connect \\A {q}",
                      f"    connect \\B {partner}",
                      f"    connect \\Y \\same_{index}",
                      "  end",
                      f"  cell $assert \\same_assert_{index}",
                      f"    connect \\A \\same_{index}",
                      "    connect \\EN 1'1",
                      "  end"]
        wires.append(f"  wire width {width} \\init_raw_{index}")
        cells += [f"  cell $mux \\init_share_{index}",
                  f"    parameter \\WIDTH {width}",
                  f"    connect \\A \\init_raw_{index}",
                  f"    connect \\B {q}",
                  "    connect \\S \\init_step",
                  f"    connect \\Y {partner}",
                  "  end"]

    # auxiliary lemma on the position counters and the pending residual word
    lemma = {"take_column": "u_take_position.column", "take_phase": "u_take_position.phase",
             "take_group": "u_take_position.group", "held_column": "u_held_position.column",
             "held_phase": "u_held_position.phase", "held_group": "u_held_position.group",
             "residual_column": "u_residual_position.column",
             "residual_phase": "u_residual_position.phase",
             "residual_group": "u_residual_position.group",
             "golden_pending": "residual_pending", "golden_word": "pending_word"}
    cells.append("  cell \\store_lemma \\lemma")
    for port, register in lemma.items():
        cells.append(f"    connect \\{port} \\gold.u_pass_store.{register}")
    cells += ["    connect \\mutant_take_column \\gate.u_pass_store.u_take_position.column",
              "    connect \\mutant_take_phase \\gate.u_pass_store.u_take_position.phase",
              "    connect \\mutant_take_group \\gate.u_pass_store.u_take_position.group",
              "    connect \\mutant_column \\gate.u_pass_store.u_residual_position.column",
              "    connect \\mutant_phase \\gate.u_pass_store.u_residual_position.phase",
              "    connect \\mutant_group \\gate.u_pass_store.u_residual_position.group",
              "    connect \\mutant_pending \\gate.u_pass_store.residual_pending",
              "    connect \\mutant_word \\gate.u_pass_store.pending_word",
              "  end"]

    # wires go ahead of their first use
    first = lines.index(f"module \\{module}")
    finish = lines.index("end", first)
    lines[finish:finish] = cells
    lines[first + 1:first + 1] = wires
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"miter_setup: {len(pairs)} mutant registers start from the golden values")


if __name__ == "__main__":
    main()
