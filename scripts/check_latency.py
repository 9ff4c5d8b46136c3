#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_latency.py   Measured workload latency against the specification
# ----------------------------------------------------------------------

import argparse
import re
import sys

# Meltwater-IBP specification, section 2.3 Latency
PASSES = 3
STRIPE_WIDTH = 976
D = 23
EXPECTED_ROWS = PASSES + 2
EXPECTED_BEATS = EXPECTED_ROWS * STRIPE_WIDTH + D

LATENCY_LINE = re.compile(r"^latency (-?\d+) beats, (-?\d+) beyond (\d+) stripe rows$")
QUAD_MISMATCH = re.compile(r"latency -?\d+ beats, earlier quads -?\d+")


def main():
    parser = argparse.ArgumentParser(description="Compare the workload latency with the specification.")
    parser.add_argument("log", help="log of the testbench's workload run")
    parser.add_argument("--write", metavar="FILE", help="write the latency view after a pass")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"{'FAIL':<4}  {'latency':<22} could not read the log: {error}")
        return 1

    # The testbench prints the first quad's latency and fails every later
    # quad that differs, so both kinds of line are read.
    problems = []
    measured = []
    for number, line in enumerate(lines, 1):
        if line.startswith("latency "):
            match = LATENCY_LINE.match(line)
            if not match:
                problems.append(f"line {number} not understood: {line!r}")
                continue
            beats, beyond, rows = (int(field) for field in match.groups())
            measured.append(beats)
            if rows != EXPECTED_ROWS or beyond != beats - rows * STRIPE_WIDTH:
                problems.append(f"line {number} counts {rows} stripe rows, expected {EXPECTED_ROWS}")
        elif QUAD_MISMATCH.search(line):
            problems.append(f"line {number} reports a quad of another latency: {line.strip()}")

    if not measured:
        problems.append("no latency line in the log")
    for beats in sorted(set(measured)):
        if beats != EXPECTED_BEATS:
            problems.append(f"measured {beats} beats, expected {EXPECTED_BEATS}")

    print(f"Log {arguments.log}")
    found = ", ".join(f"{beats} beats" for beats in measured) or "no latency"
    print(f"Measured {found}, expected ({PASSES} + 2) x {STRIPE_WIDTH} + {D} = {EXPECTED_BEATS} beats")
    for problem in problems:
        print(f"      {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict:<4}  {'latency':<22} latency lines {len(measured)}, problems {len(problems)}")
    if problems:
        return 1
    if arguments.write:
        write_view(arguments.write, measured[0])
    return 0


# The quad of position p leaves two cycles after the beat of position
# p + L is accepted, so with a position beat every cycle it leaves L + 2
# cycles after its own beat.
def write_view(file_name, beats):
    with open(file_name, "w") as view:
        view.write("# meltwater latency, written by scripts/check_latency.py from the workload run\n")
        view.write(f"latency_beats                 {beats}\n")
        view.write(f"output_delay_cycles           2\n")
        view.write(f"latency_cycles_at_full_rate   {beats + 2}\n")
    print(f"Wrote {file_name}")


if __name__ == "__main__":
    sys.exit(main())
