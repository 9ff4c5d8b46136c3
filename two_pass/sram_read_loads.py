#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sram_read_loads.py   Loads of one read data bit of an SRAM
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Count the cell pins that one read data bit of an SRAM drives.")
parser.add_argument("netlist", help="synthesized netlist")
parser.add_argument("instance", help="SRAM instance name, without the netlist's escape")
parser.add_argument("bit", type=int, help="bit of rd_out")
parser.add_argument("--unread", action="store_true", help="fail unless the bit drives nothing")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

# rd_out is written as one concatenation, most significant bit first
header = re.search(r"fakeram_256x128\s+\\" + re.escape(arguments.instance) + r"\s*\((.*?)\);", text, re.S)
if not header:
    print(f"FAIL  no SRAM instance {arguments.instance} in {arguments.netlist}")
    sys.exit(1)
pins = re.search(r"\.rd_out\(\{([^}]*)\}\)", header.group(1))
if not pins:
    print(f"FAIL  rd_out of {arguments.instance} is not one concatenation")
    sys.exit(1)
nets = [net.strip() for net in pins.group(1).split(",")]
if len(nets) != 128:
    print(f"FAIL  rd_out of {arguments.instance} has {len(nets)} bits, not 128")
    sys.exit(1)
net = nets[127 - arguments.bit]

# every mention but the declaration and the SRAM's own pin is a load
mentions = len(re.findall(r"(?<![\w$])" + re.escape(net) + r"(?![\w$])", text))
declarations = len(re.findall(r"^\s*wire\s+" + re.escape(net) + r"\s*;", text, re.M))
loads = mentions - declarations - 1
print(f"{arguments.instance} rd_out[{arguments.bit}] is net {net} with {loads} loads")
if arguments.unread and loads != 0:
    print("FAIL  the bit is read")
    sys.exit(1)
