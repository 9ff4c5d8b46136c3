#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_paths.py   Design file of a copy, with paths from the root
# ----------------------------------------------------------------------

import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
case_folder = len(sys.argv) > 3 and sys.argv[3] == "--cases"
design = json.load(open(path))

# The specification is the repository's own, which describes both releases.


def moved(name):
    return f"{prefix}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(name) for name in design["bench"][key]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]

# The testbench opens tests/cases/NAME from the root, so every case but the
# workload, whose name it knows and whose files the copy keeps unchanged,
# is reached through a path back into the copy.
cases = f"../../{prefix}/tests/cases/"


def case_path(argument):
    if argument.startswith("+test=") and argument != "+test=workload":
        return "+test=" + cases + argument[len("+test="):]
    return argument


# A testbench that takes the folder of its cases as a plusarg is given the
# copy's folder instead.
if case_folder:
    design["bench"]["plusargs"] = [f"+cases={prefix}/tests/cases {run}" for run in design["bench"]["plusargs"]]
else:
    design["bench"]["plusargs"] = [" ".join(case_path(word) for word in run.split())
                                   for run in design["bench"]["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
