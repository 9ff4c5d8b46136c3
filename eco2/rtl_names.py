#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rtl_names.py   Routed netlist with RTL names on its registers
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--names', required=True)
parser.add_argument('--synth', required=True)
parser.add_argument('--prefix', required=True)
arguments = parser.parse_args()

# Register and clock gate instances of the synthesized netlist by stem
synthesized = {}
with open(arguments.synth) as stream:
    for match in re.finditer(r'^\s*(?:SDF|DFF|ICG)\S*\s+(\\\S+|\S+)\s', stream.read(), re.M):
        name = match.group(1).lstrip('\\')
        synthesized.setdefault(name.split('$')[0], name)

# Spare cells used by the change and the RTL register each one makes
renames = {}
with open(arguments.names) as stream:
    for line in stream:
        spare, stem = line.split()
        if stem not in synthesized:
            sys.exit(f'error: the synthesized netlist has no register or gate {stem}')
        renames[spare] = synthesized[stem]

instance = re.compile(r'^(\s*(?:SDF|DFF|ICG)\S*\s+)(\\\S+|\S+)(\s)')
found = set()
with open(arguments.netlist) as stream:
    for line in stream:
        match = instance.match(line)
        if match:
            name = match.group(2).lstrip('\\')
            if name in renames:
                found.add(name)
                name = renames[name]
            elif name.startswith(arguments.prefix):
                name = name[len(arguments.prefix):]
            escaped = '\\' + name if re.search(r'[^\w]', name) else name
            line = match.group(1) + escaped + (' ' if escaped.startswith('\\') else '') + match.group(3) \
                + line[match.end():]
        sys.stdout.write(line)

missing = set(renames) - found
if missing:
    sys.exit(f'error: the routed netlist has no cell {" ".join(sorted(missing))}')
