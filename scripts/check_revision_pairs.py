#!/usr/bin/env python3
"""Holds the revision-code pairs of a database to their place and the code to the revision's.

Run with: openroad -python -exit scripts/check_revision_pairs.py DATABASE.odb --code 0x11
"""

import argparse
import os
import re
import sys

import odb

BITS = 8
SIDES = {"u_high": ("sg13g2_tiehi", "L_HI", 1), "u_low": ("sg13g2_tielo", "L_LO", 0)}
CELL = re.compile(r".*u_revision_code.*\.bits\[(\d+)\]\.(u_high|u_low)$")

# Every load of a code bit lies within this distance of its pair (Manhattan, centre to centre).
# The place stage puts the pairs at the centre of the read multiplexer's gates for the eight bits.
MULTIPLEXER_DISTANCE_UM = 60.0

results = []


def check(name, passed, detail):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(path):
    # The reader aborts the process on a missing file.
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        raise RuntimeError(f"{path} cannot be read")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, box):
    return (microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2))


def find_pairs(block):
    pairs = {}
    strays = []
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if "u_revision_code" not in name:
            continue
        match = CELL.match(name)
        if not match or inst.getMaster().getName() != SIDES[match.group(2)][0]:
            strays.append(f"{inst.getName()} ({inst.getMaster().getName()})")
            continue
        pairs.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    complete = {bit: cells for bit, cells in pairs.items() if len(cells) == 2}
    missing = [f"bit {bit} {side}" for bit in range(BITS) for side in SIDES if side not in pairs.get(bit, {})]
    extra = sorted(set(pairs) - set(range(BITS)))
    check("pairs/count", not missing and not extra and not strays,
          f"{len(complete)} complete pairs (target {BITS})"
          + (f", missing {', '.join(missing)}" if missing else "")
          + (f", bits {extra} beyond the code" if extra else "")
          + (f", cells of no pair: {', '.join(strays)}" if strays else ""))
    return complete


def output_in_use(cells):
    """The side whose output drives a net with other pins, and that net; None when it is not exactly one."""
    used = []
    for side, (_, terminal, _) in SIDES.items():
        net = cells[side].findITerm(terminal).getNet()
        if net is not None and (len(net.getITerms()) > 1 or len(net.getBTerms()) > 0):
            used.append((side, net))
    return used[0] if len(used) == 1 else None


def check_pair(block, bit, cells):
    high, low = cells["u_high"], cells["u_low"]
    first, second = sorted((high, low), key=lambda inst: inst.getBBox().xMin())
    box_first, box_second = first.getBBox(), second.getBBox()
    abutting = (box_first.xMax() == box_second.xMin() and box_first.yMin() == box_second.yMin()
                and first.getOrient() == second.getOrient())
    places = ", ".join(f"{side} at ({microns(block, cells[side].getBBox().xMin()):.2f}, "
                       f"{microns(block, cells[side].getBBox().yMin()):.2f}) {cells[side].getOrient()}"
                       for side in SIDES)
    check(f"pair/{bit}/side_by_side", abutting, ("abutting in one row: " if abutting else "apart: ") + places)

    statuses = {side: cells[side].getPlacementStatus() for side in SIDES}
    check(f"pair/{bit}/fixed", all(status in ("FIRM", "LOCKED") for status in statuses.values()),
          ", ".join(f"{side} {status}" for side, status in statuses.items()))

    kept = {side: cells[side].isDoNotTouch() for side in SIDES}
    check(f"pair/{bit}/kept", all(kept.values()),
          ", ".join(f"{side} {'dont_touch' if value else 'free'}" for side, value in kept.items()))

    used = output_in_use(cells)
    if used is None:
        check(f"pair/{bit}/beside_multiplexer", False, "no single output of the pair drives the bit's net")
        return None
    side, net = used
    pair_x = (centre(block, high.getBBox())[0] + centre(block, low.getBBox())[0]) / 2
    pair_y = (centre(block, high.getBBox())[1] + centre(block, low.getBBox())[1]) / 2
    distances = []
    for iterm in net.getITerms():
        if iterm.getInst() in (high, low):
            continue
        x, y = centre(block, iterm.getInst().getBBox())
        distances.append((abs(x - pair_x) + abs(y - pair_y), iterm.getInst().getName()))
    for bterm in net.getBTerms():
        x, y = centre(block, bterm.getBBox())
        distances.append((abs(x - pair_x) + abs(y - pair_y), f"port {bterm.getName()}"))
    farthest = max(distances)
    check(f"pair/{bit}/beside_multiplexer", farthest[0] <= MULTIPLEXER_DISTANCE_UM,
          f"{len(distances)} loads of {net.getName()}, the farthest {farthest[1]} at {farthest[0]:.1f} um "
          f"(limit {MULTIPLEXER_DISTANCE_UM:g} um)")
    return SIDES[side][2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--code", required=True, type=lambda text: int(text, 0),
                        help="the revision's code, 0x10 for the base")
    args = parser.parse_args()

    block = load(args.database)
    pairs = find_pairs(block)
    code = 0
    undecided = []
    for bit in range(BITS):
        if bit not in pairs:
            undecided.append(bit)
            continue
        value = check_pair(block, bit, pairs[bit])
        if value is None:
            undecided.append(bit)
        else:
            code |= value << bit
    if undecided:
        check("code", False, f"bits {undecided} have no single output in use (expected 0x{args.code:02X})")
    else:
        check("code", code == args.code, f"the outputs in use give 0x{code:02X} (expected 0x{args.code:02X})")

    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


try:
    status = main()
except Exception as error:
    print(f"FAIL check_revision_pairs: {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
