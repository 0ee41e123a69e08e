#!/usr/bin/env python3
"""Lists the spare cells of a database with their place and whether a change has used them.

Run with: openroad -python -exit scripts/spare_list.py DATABASE.odb --out SPARES.tsv
"""

import argparse
import re
import sys

import odb

SPARE_GATE = re.compile(r"spare_(?P<group>(?P<region>.+)_\d+)_(?P<function>[a-z0-9]+)_\d+$")
SPARE_FLOP = re.compile(r"spare_(?P<region>.+)_flop_\d+$")


def fail(message):
    print(f"SPARE-LIST FAIL: {message}")
    sys.exit(1)


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def on_tie(iterm):
    net = iterm.getNet()
    if net is None:
        return False
    source = driver(net)
    return source is not None and source.getMaster().getName().startswith("sg13g2_tie")


def used(inst, function):
    """A gate is unused while every input sits on a tie net, a flop while its D does. A tie cell
    is used once it holds a pin of any cell but a spare, and a diode once it sits on a net."""
    if function == "flop":
        return not on_tie(inst.findITerm("D"))
    if function in ("tielo", "tiehi"):
        output = inst.findITerm("L_LO" if function == "tielo" else "L_HI")
        net = output.getNet()
        if net is None:
            return False
        return any(iterm.isInputSignal() and not iterm.getInst().getName().startswith("spare_")
                   for iterm in net.getITerms())
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if function == "diode":
        return any(iterm.getNet() is not None for iterm in inputs)
    return not all(on_tie(iterm) for iterm in inputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    words = settings.get("SPARE_MASTERS", "").split()
    if not words:
        fail(f"{args.settings} has no SPARE_MASTERS")
    functions = dict(zip(words[1::2], words[0::2]))

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    if chip is None:
        fail(f"{args.database} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    rows = []
    counts = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        master = inst.getMaster().getName()
        function = functions.get(master)
        flop = SPARE_FLOP.fullmatch(name)
        gate = SPARE_GATE.fullmatch(name)
        if function is None:
            fail(f"{name} is a {master}, which serves no spare function")
        if function == "flop" and flop:
            group, region = "-", flop.group("region")
        elif gate and gate.group("function") == function:
            group, region = gate.group("group"), gate.group("region")
        else:
            fail(f"the name of {name} does not match its master {master}")
        x, y = inst.getLocation()
        state = used(inst, function)
        rows.append((name, master, function, group, region, x / dbu, y / dbu, "yes" if state else "no"))
        total, taken = counts.get(function, (0, 0))
        counts[function] = (total + 1, taken + int(state))
    if not rows:
        fail(f"{args.database} holds no spare cell")

    with open(args.out, "w") as handle:
        handle.write("name\tmaster\tfunction\tgroup\tregion\tx_um\ty_um\tused\n")
        for row in sorted(rows):
            handle.write("{}\t{}\t{}\t{}\t{}\t{:.2f}\t{:.2f}\t{}\n".format(*row))
    for function, (total, taken) in sorted(counts.items()):
        print(f"{function}: {total} spares, {taken} used")
    print(f"written {args.out} ({len(rows)} spares)")


main()
