#!/usr/bin/env python3
"""Prints signoff's [power] feed points for a database: where the chip's TopMetal2 straps cross
the block's TopMetal1 supply straps.

Run with: openroad -python -exit flow/power_sources.py FINAL.odb
"""

import sys

import odb

# The chip's TopMetal2 straps run east to west, one VDD and one VSS strap in every 300 um,
# 150 um apart, counted from the block's lower edge.
CHIP_PITCH_UM = 300.0
FIRST_UM = {"VDD": 150.0, "VSS": 300.0}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

print("[power]")
for name in ("VDD", "VSS"):
    straps = set()
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == "TopMetal1":
                straps.add(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit(f"{name} has no TopMetal1 straps")
    points = []
    for x, bottom, top in sorted(straps):
        y = FIRST_UM[name]
        while y < top:
            if y > bottom:
                points.append(f'["TopMetal1", {x:.2f}, {y:.1f}]')
            y += CHIP_PITCH_UM
    print(f"sources.{name} = [")
    for start in range(0, len(points), 4):
        print("    " + ", ".join(points[start:start + 4]) + ",")
    print("]")
