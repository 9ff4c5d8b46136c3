#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_clock.py   Design file with the clock period of a speed grade
# ----------------------------------------------------------------------

# Reads a design file on standard input and writes it with every clock's
# period and target set to the period given in ns.

import json
import sys

period = float(sys.argv[1])
design = json.load(sys.stdin)
if not design.get("clocks"):
    sys.exit("design file without clocks")
for clock in design["clocks"]:
    clock["period_ns"] = period
    clock["target_ns"] = period
json.dump(design, sys.stdout, indent=2)
print()
