#!/usr/bin/env python3
"""Check that a gate netlist keeps the calibration fraction registers that ECO B rounds from."""

import argparse
import re
import sys

AXES = ("azimuth", "elevation")
SUMS = ("sum_i_fraction", "sum_q_fraction")
BITS = range(8)

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--drop", help="leave out the instances whose name contains this text, to plant a fault")
arguments = parser.parse_args()

try:
    text = open(arguments.netlist).read()
except OSError as error:
    print(f"FAIL cannot read {arguments.netlist}: {error}")
    sys.exit(1)

# Cell instances: "CELL \NAME ( ... );" with escaped names from Yosys and OpenROAD
instances = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(", text, re.M):
    cell, name = match.groups()
    if arguments.drop and arguments.drop in name:
        continue
    instances[name] = cell

if not instances:
    print(f"FAIL no cell instances found in {arguments.netlist}")
    sys.exit(1)

missing = []
for axis in AXES:
    for register in SUMS:
        for bit in BITS:
            wanted = f"u_calibration.u_{axis}.{register}[{bit}]"
            flops = [name for name, cell in instances.items()
                     if name.startswith(wanted) and re.search(r"df|sdf", cell)]
            if not flops:
                missing.append(wanted)

total = len(AXES) * len(SUMS) * len(BITS)
if missing:
    print(f"FAIL {len(missing)} of {total} kept calibration registers are missing: {', '.join(missing[:8])}")
    sys.exit(1)
print(f"PASS all {total} kept calibration registers are flops in {arguments.netlist}")
