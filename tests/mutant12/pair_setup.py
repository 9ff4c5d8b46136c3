#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pair_setup.py   Start state, register checks and lemma of the miter
# ----------------------------------------------------------------------

import re
import sys

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
              "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff"}

# registers that hold noise indices, covered by the lemma instead
INDEX_PATH = ("noise_shift", "u_noise_estimator.middle_shift", "u_noise_estimator.u_sort.four",
              "u_noise_estimator.index_register", "u_index_delay.", "g_index_delay[",
              "u_input_store.index_row", "u_input_store.last_index", "u_input_store.write_index",
              "u_input_store.capture_even", "u_input_store.capture_odd")

# lemma ports on the golden copy only
GOLDEN = {"reset_first": "reset_first", "reset_unit": "reset_unit", "advance": "advance",
          "input_column": "u_control.column", "input_phase": "u_control.phase",
          "input_group": "u_control.group", "first_column": "u_control.first_column",
          "last_column": "u_control.last_column", "noise_column": "u_noise_position.column", "noise_load": "noise_load", "row_history": "row_history",
          "index_column": "u_input_store.u_index_position.column",
          "index_phase": "u_input_store.u_index_position.phase",
          "index_group": "u_input_store.u_index_position.group",
          "read_rows_q": "u_input_store.read_rows_q", "read_index_q": "u_input_store.read_index_q",
          "held_valid": "u_input_store.held_valid", "held_slot": "u_input_store.held_slot",
          "held_word": "u_input_store.held_word", "index_pending": "u_input_store.index_pending",
          "pending_word": "u_input_store.pending_word", "rows_phase": "u_input_store.rows_phase"}

# registers that the index path reads, checked equal; the rest of the
# block reads the index path through the gain registers only
SOURCES = ("reset_", "advance", "u_input_stream.", "u_config.", "u_control.", "u_input_store.",
           "u_noise_position.", "u_noise_estimator.", "u_index_delay.", "g_index_delay[", "noise_shift")
PASS_SOURCES = ("u_correction_pass.gains", "u_correction_pass.gain", "u_correction_pass.u_up_position.")
PASSES = {"up_column": "u_up_position.column", "gains": "gains"}

# lemma ports on both copies
BOTH = {"noise_shift": ["noise_shift"], "middle_shift": ["u_noise_estimator.middle_shift"],
        "fours": [f"u_noise_estimator.u_sort.four{lane}" for lane in range(7, -1, -1)],
        "median_index": ["u_noise_estimator.index_register"],
        "live_delay": ["u_index_delay.g_slice[0].stage"],
        "index_row0": ["u_input_store.index_row0"], "index_row1": ["u_input_store.index_row1"],
        "index_row2": ["u_input_store.index_row2"], "last_index": ["u_input_store.last_index"],
        "write_index": ["u_input_store.write_index"],
        "capture_even": ["u_input_store.capture_even"], "capture_odd": ["u_input_store.capture_odd"],
        "lane0": ["g_index_delay[0].u_index_delay.g_slice[0].stage"],
        "lane1": ["g_index_delay[1].u_index_delay.g_slice[0].stage"],
        "lane2": ["g_index_delay[2].u_index_delay.g_slice[0].stage"]}


# index path, checked equal, or neither
def register_kind(name):
    if name.startswith(INDEX_PATH):
        return "index"
    if name.startswith(SOURCES) or (name.startswith("g_pass[")
                                    and name.split("].", 1)[1].startswith(PASS_SOURCES)):
        return "equal"
    return "other"


def constants(source, target):
    # plain integers of the front end become 32-bit constants
    pattern = re.compile(r"^(\s*connect \S+ )(-?\d+)$")
    lines = []
    for line in open(source).read().splitlines():
        match = pattern.match(line)
        if match:
            line = match.group(1) + "32'" + format(int(match.group(2)) & 0xFFFFFFFF, "032b")
        lines.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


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


def setup(source, target, module):
    lines = open(source).read().splitlines()
    flops = read_flops(lines, module)
    golden = {q: f for q, f in flops.items() if q.startswith("\\gold.")}
    mutant = {q: f for q, f in flops.items() if q.startswith("\\gate.")}

    pairs = []
    for q, (width, _) in sorted(golden.items()):
        partner = "\\gate." + q[len("\\gold."):]
        if partner not in mutant or mutant[partner][0] != width:
            sys.exit(f"pair_setup: no partner for register {q}")
        pairs.append((q, partner, width, mutant[partner][1]))
    if len(pairs) != len(mutant) or len(pairs) + len(golden) != len(flops):
        sys.exit(f"pair_setup: {len(golden)} golden, {len(mutant)} mutant, {len(flops)} registers")

    # The mutant register drives a raw wire, and its readers see the golden
    # register in the first cycle, so both copies start from one state.
    wires = ["  wire \\init_step"]
    cells = ["  cell $initstate \\init_step_cell",
             "    connect \\Y \\init_step",
             "  end"]
    checked = 0
    for index, (q, partner, width, number) in enumerate(pairs):
        lines[number] = f"    connect \\Q \\init_raw_{index}"
        if register_kind(q[len("\\gold."):]) == "equal":
            checked += 1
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

    # lemma on the index path and the input store macros
    cells += ["  cell \\index_lemma \\lemma",
              "    connect \\clk \\clk",
              "    connect \\rst_n \\rst_n"]
    for port, wire in GOLDEN.items():
        cells.append(f"    connect \\{port} \\gold.{wire}")
    for port, wire in PASSES.items():
        parts = " ".join(f"\\gold.g_pass[{p}].u_correction_pass.{wire}" for p in (2, 1, 0))
        cells.append(f"    connect \\{port} {{ {parts} }}")
    for port, registers in BOTH.items():
        for copy in ("gold", "gate"):
            parts = " ".join(f"\\{copy}.{register}" for register in registers)
            cells.append(f"    connect \\{port}_{copy} {{ {parts} }}")
    for macro in ("upper", "lower"):
        for pin in ("ce", "we", "addr", "wd", "rd"):
            for copy in ("gold", "gate"):
                cells.append(f"    connect \\{macro}_{pin}_{copy} \\{macro}_{pin}_{copy}")
    cells.append("  end")

    first = lines.index(f"module \\{module}")
    finish = lines.index("end", first)
    lines[finish:finish] = cells
    lines[first + 1:first + 1] = wires
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pair_setup: {len(pairs)} register pairs share the start state, {checked} checked equal")


if __name__ == "__main__":
    if sys.argv[1] == "constants":
        constants(*sys.argv[2:4])
    else:
        setup(*sys.argv[2:5])
