#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_clock.py   Design file of a speed grade
# ----------------------------------------------------------------------

# Reads a design file on standard input and writes it with every clock's
# period and target set to the grade's period (ns) and the flow's
# functional constraints named by the path given.

import json
import sys

period, sdc = float(sys.argv[1]), sys.argv[2]
design = json.load(sys.stdin)
if not design.get("clocks"):
    sys.exit("design file without clocks")
for clock in design["clocks"]:
    clock["period_ns"] = period
    clock["target_ns"] = period
design["flow"]["sdc"] = [sdc]
json.dump(design, sys.stdout, indent=2)
print()
