#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan_faults.py   Bad copies of the spare layout's DEF
# ----------------------------------------------------------------------
"""Writes copies of a spare layout's DEF with one fault each, for the
floorplan check to fail on: a whole group deleted, one cell of a group
deleted, and a spare cell moved into the monitor keep-out."""

import argparse
import os
import re


def count(text, section, delta):
    return re.sub(r'^%s (\d+) ;' % section, lambda m: '%s %d ;' % (section, int(m.group(1)) + delta),
                  text, count=1, flags=re.M)


def delete_cells(text, pattern):
    head, rest = text.split('\nCOMPONENTS ', 1)
    components, tail = rest.split('\nEND COMPONENTS', 1)
    components, cells = re.subn(r'^    - (%s) \S+ .*\n' % pattern, '', components, flags=re.M)
    if cells == 0:
        raise SystemExit('no component matches %s' % pattern)
    text = count(head + '\nCOMPONENTS ' + components + '\nEND COMPONENTS' + tail, 'COMPONENTS', -cells)
    return re.sub(r' \( (%s) \S+ \)' % pattern, '', text)


def delete_nets(text, pattern):
    head, rest = text.split('\nNETS ', 1)
    nets, tail = rest.split('\nEND NETS', 1)
    nets, deleted = re.subn(r'^    - (%s) .*?;\n' % pattern, '', nets, flags=re.M | re.S)
    return count(head + '\nNETS ' + nets + '\nEND NETS' + tail, 'NETS', -deleted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--group', required=True, help='group deleted whole, such as c04r1')
    parser.add_argument('--cell', required=True, help='cell deleted from its group, such as spare_c05r1_xor')
    parser.add_argument('--moved', required=True, help='spare cell moved into the keep-out')
    parser.add_argument('--at', required=True, help='keep-out point in DEF units, such as "90396 75330"')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    base = open(args.def_file).read()
    os.makedirs(args.out, exist_ok=True)

    open(os.path.join(args.out, 'group_deleted.def'), 'w').write(
        delete_nets(delete_cells(base, r'spare_%s_\w+' % args.group), r'spare_%s_\w+' % args.group))
    open(os.path.join(args.out, 'cell_deleted.def'), 'w').write(delete_cells(base, re.escape(args.cell)))

    text, moved = re.subn(r'(- %s \S+ \+ PLACED )\( -?\d+ -?\d+ \)' % re.escape(args.moved),
                          r'\1( %s )' % args.at, base)
    if moved != 1:
        raise SystemExit('no placed component %s' % args.moved)
    open(os.path.join(args.out, 'in_keepout.def'), 'w').write(text)


if __name__ == '__main__':
    main()
