#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_sim_inputs.py   Cell models and chain table for the scan shift
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

FLAVOURS = ('L', 'SL')
CELL_FILES = ('asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SEQ_RVT_TT_220101.v',
              'asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'empty.v')
HEADER = re.compile(r'# chain (\d+) from scan_in\[\d+\] to scan_out\[\d+\], (\d+) flip-flops, scan_out inverted ([01])')


def write_models(source, folder):
    # The kit ships behavioural models of the RVT cells only. The netlist
    # uses the LVT and SLVT flavours, whose logic is the same, so the models
    # are copied under those names; the primitives they share are kept once.
    paths = []
    for index, flavour in enumerate(FLAVOURS):
        for name in CELL_FILES:
            text = open(os.path.join(source, name)).read()
            text = re.sub(r'_ASAP7_75t_R\b', '_ASAP7_75t_' + flavour, text)
            if index > 0:
                text = re.sub(r'primitive\b.*?endprimitive', '', text, flags=re.S)
            path = os.path.join(folder, '%s_%s' % (flavour, name))
            with open(path, 'w') as handle:
                handle.write(text)
            paths.append(path)
    taps = os.path.join(folder, 'R_empty.v')
    with open(taps, 'w') as handle:
        handle.write(open(os.path.join(source, 'empty.v')).read())
    paths.append(taps)
    return paths


def write_chains(record, path, chains):
    found = {}
    for line in open(record):
        match = HEADER.match(line)
        if match:
            found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    missing = [chain for chain in range(chains) if chain not in found]
    if missing:
        sys.exit('scan chain record %s has no header for chains %s' % (record, missing))
    with open(path, 'w') as handle:
        for chain in range(chains):
            length, inverted = found[chain]
            handle.write('%05x\n' % ((inverted << 16) | length))
    return found


def main():
    parser = argparse.ArgumentParser(description='Inputs of the scan shift simulation')
    parser.add_argument('--cells', required=True, help="the kit's behavioural cell models")
    parser.add_argument('--chains', required=True, help='chain record written by the stitching stage')
    parser.add_argument('--out', required=True, help='folder for the models, the chain table and the file list')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--extra', nargs='*', default=[], help='more model files, then the testbench')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    models = write_models(arguments.cells, arguments.out)
    found = write_chains(arguments.chains, os.path.join(arguments.out, 'chains.hex'), 8)
    with open(os.path.join(arguments.out, 'files.f'), 'w') as handle:
        for path in models + [arguments.netlist] + arguments.extra:
            handle.write(path + '\n')
    print('chains: ' + ', '.join('%d of %d (inverted %d)' % (chain, *found[chain]) for chain in sorted(found)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
