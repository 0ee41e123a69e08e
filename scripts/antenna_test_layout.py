#!/usr/bin/env python3
"""Planted antenna faults: tiny layouts from the kit's cells, and the verdicts the strict check must give them."""

import argparse
import csv
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
GATE_POLY = (5, 0)
ACTIVE = (1, 0)

METAL_RULES = ",".join("Ant.b_" + metal for metal in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"))
VIA_RULES = ",".join("Ant.d_" + via for via in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"))

# Each case: the cumulative ratio its wire is sized for, whether Metal2 area or Via1 cuts carry it,
# where a diode joins the gate's net, and whether the wire sits in a block placed twice. Each run
# of a case gives the deck, the verdict it must reach and the verdict of its items, which show at
# the designed ratio in every cumulative rule from the wire's layer up ("-" when it must show none).
CASES = {
    "long_wire": dict(ratio=1000, wire="metal", diode=None, block=False,
                      runs={"strict": ("FAIL", "FAIL"), "kit": ("FAIL", "FAIL")}),
    "diode_metal1": dict(ratio=1000, wire="metal", diode="Metal1", block=False,
                         runs={"strict": ("PASS", "-"), "kit": ("PASS", "-")}),
    "diode_metal3": dict(ratio=1000, wire="metal", diode="Metal3", block=False,
                         runs={"strict": ("FAIL", "FAIL"), "kit": ("PASS", "-")}),
    "standing": dict(ratio=210, wire="metal", diode=None, block=False, runs={"strict": ("PASS", "STAND")}),
    "over_standing": dict(ratio=230, wire="metal", diode=None, block=False, runs={"strict": ("FAIL", "FAIL")}),
    "via_over_limit": dict(ratio=21, wire="via", diode=None, block=False, runs={"strict": ("FAIL", "FAIL")}),
    "via_over_standing": dict(ratio=30, wire="via", diode=None, block=False, runs={"strict": ("FAIL", "FAIL")}),
    "inside_block": dict(ratio=1000, wire="metal", diode=None, block=True, runs={"strict": ("FAIL", "FAIL")}),
}

# Wire of the inverter's input A: a Metal1 stub over the pin, Via1, then the long Metal2 run
# westwards, 0.5 um wide. The diode on Metal3 sits south of the wire and joins it 5 um west of
# the inverter, so that no via of the jumper stacks on the stub's Via1.
STUB = db.DBox(-2.6, 1.585, 0.45, 1.785)
STUB_VIA = db.DBox(-2.595, 1.59, -2.405, 1.78)
WIRE_EAST = -2.35
WIRE_SOUTH = 1.435
WIRE_NORTH = 1.935
DIODE_METAL1_ORIGIN = db.DVector(-3.0, 0.0)
DIODE_METAL3_ORIGIN = db.DVector(-5.5, -10.0)
JUMPER_X = -5.0
JUMPER_SOUTH = -8.2
CUT = 0.19
CUT_PITCH = 0.48
PAD = 0.4


def region(cell, layout, layer):
    return db.Region(cell.begin_shapes_rec(layout.layer(*layer)))


def box(center_x, center_y, size):
    return db.DBox(center_x - size / 2, center_y - size / 2, center_x + size / 2, center_y + size / 2)


def build_case(kit, name, case):
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell(name)
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(kit.cell("sg13g2_inv_1"))
    holder = layout.create_cell("block") if case["block"] else top
    holder.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans()))

    # Gate area and the Metal1 area that the stub joins, from the kit's own inverter
    gate_area = (region(inverter, layout, GATE_POLY) & region(inverter, layout, ACTIVE)).area() * layout.dbu ** 2
    stub = db.Region(STUB.to_itype(layout.dbu))
    metal1 = (region(inverter, layout, METAL1).interacting(stub) + stub).merged()
    metal1_area = metal1.area() * layout.dbu ** 2

    # Long wire sized for the case's ratio, on a 10 nm grid
    holder.shapes(layout.layer(*METAL1)).insert(STUB)
    if case["wire"] == "metal":
        metal2_area = case["ratio"] * gate_area - metal1_area
        length = round(metal2_area / (WIRE_NORTH - WIRE_SOUTH), 2)
        wire = db.DBox(WIRE_EAST - length, WIRE_SOUTH, WIRE_EAST, WIRE_NORTH)
        holder.shapes(layout.layer(*VIA1)).insert(STUB_VIA)
        holder.shapes(layout.layer(*METAL2)).insert(wire)
        ratio = (metal1_area + wire.area()) / gate_area
        rules = METAL_RULES

    # Row of Via1 cuts on a Metal1 and Metal2 strip west of the stub, short enough to keep the
    # metal ratio under its limit
    else:
        count = round(case["ratio"] * gate_area / CUT ** 2)
        length = count * CUT_PITCH
        strip = db.DBox(STUB.left - length, STUB.bottom, STUB.left + 0.2, STUB.top)
        holder.shapes(layout.layer(*METAL1)).insert(strip)
        holder.shapes(layout.layer(*METAL2)).insert(strip)
        for index in range(count):
            holder.shapes(layout.layer(*VIA1)).insert(box(STUB.left + 0.1 - index * CUT_PITCH, STUB.center().y, CUT))
        ratio = count * CUT ** 2 / gate_area
        rules = VIA_RULES

    # Diode
    if case["diode"]:
        diode = layout.create_cell("sg13g2_antennanp")
        diode.copy_tree(kit.cell("sg13g2_antennanp"))
    if case["diode"] == "Metal1":
        holder.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(DIODE_METAL1_ORIGIN)))
    elif case["diode"] == "Metal3":
        holder.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(DIODE_METAL3_ORIGIN)))
        north = (WIRE_SOUTH + WIRE_NORTH) / 2
        holder.shapes(layout.layer(*VIA1)).insert(box(JUMPER_X, JUMPER_SOUTH, CUT))
        holder.shapes(layout.layer(*METAL2)).insert(box(JUMPER_X, JUMPER_SOUTH, PAD))
        holder.shapes(layout.layer(*VIA2)).insert(box(JUMPER_X, JUMPER_SOUTH, CUT))
        holder.shapes(layout.layer(*METAL3)).insert(
            db.DBox(JUMPER_X - PAD / 2, JUMPER_SOUTH - PAD / 2, JUMPER_X + PAD / 2, north + PAD / 2))
        holder.shapes(layout.layer(*VIA2)).insert(box(JUMPER_X, north, CUT))
        if not wire.contains(db.DPoint(JUMPER_X, north)):
            sys.exit(f"{name}: the Metal3 jumper misses the wire")

    # Two placements of the block, the second mirrored, as macros are placed
    if case["block"]:
        top.insert(db.DCellInstArray(holder.cell_index(), db.DTrans(db.DVector(0, 0))))
        top.insert(db.DCellInstArray(holder.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(0, 40))))
    return layout, ratio, length, rules


def build(arguments):
    kit = db.Layout()
    kit.read(arguments.cells)
    for cell in ("sg13g2_inv_1", "sg13g2_antennanp"):
        if not kit.has_cell(cell):
            sys.exit(f"{arguments.cells} has no cell {cell}")
    os.makedirs(arguments.out, exist_ok=True)
    rows = []
    for name, case in CASES.items():
        layout, ratio, length, rules = build_case(kit, name, case)
        layout.write(os.path.join(arguments.out, f"{name}.gds"))
        for deck, (verdict, items) in case["runs"].items():
            rows.append([name, deck, verdict, items, rules if items != "-" else "", f"{ratio:.2f}",
                         "block" if case["block"] else name])
        print(f"{name}: {case['wire']} wire {length:.2f} um, designed ratio {ratio:.2f}, diode {case['diode'] or 'none'}")
    with open(os.path.join(arguments.out, "cases.tsv"), "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["case", "deck", "verdict", "items", "rules", "ratio", "cell"])
        writer.writerows(rows)


def read_run(folder):
    """Verdict, exit status and items of one run of the check."""
    with open(os.path.join(folder, "summary.txt")) as handle:
        verdicts = [line.split()[1].rstrip(":") for line in handle if line.startswith("ANTENNA-STRICT ")]
    with open(os.path.join(folder, "items.tsv")) as handle:
        items = list(csv.DictReader(handle, delimiter="\t"))
    with open(os.path.join(folder, "status")) as handle:
        status = int(handle.read())
    if len(verdicts) != 1:
        raise ValueError(f"{len(verdicts)} verdict lines in {folder}/summary.txt")
    return verdicts[0], status, items


def verify_run(run, folder):
    name = f"{run['case']} {run['deck']}"
    try:
        verdict, status, items = read_run(folder)
    except (OSError, ValueError, KeyError) as error:
        return [f"{name}: {error}"]
    faults = []
    if verdict != run["verdict"]:
        faults.append(f"{name}: {verdict}, expected {run['verdict']}")
    if (status == 0) != (run["verdict"] == "PASS"):
        faults.append(f"{name}: exit status {status} with the verdict {verdict}")

    rules = sorted({item["rule"] for item in items})
    wanted = sorted(rule for rule in run["rules"].split(",") if rule)
    if rules != wanted:
        faults.append(f"{name}: rules {', '.join(rules) or 'none'}, expected {', '.join(wanted) or 'none'}")
    designed = float(run["ratio"])
    for item in items:
        try:
            ratio = float(item["ratio"])
        except ValueError:
            ratio = float("nan")
        if not abs(ratio - designed) <= 0.005 * designed:
            faults.append(f"{name}: {item['rule']} ratio {item['ratio']}, designed {designed:.2f}")
        if item["verdict"] != run["items"]:
            faults.append(f"{name}: {item['rule']} item {item['verdict']}, expected {run['items']}")
        if item["cell"] != run["cell"]:
            faults.append(f"{name}: {item['rule']} in cell {item['cell']}, expected {run['cell']}")

    ratios = [float(item["ratio"]) for item in items if item["ratio"]]
    shown = f"{len(items)} items in {len(rules)} rules, worst ratio {max(ratios):.1f}" if ratios else "no items"
    print(f"{'ok' if not faults else 'WRONG':5} {name:25} {verdict:4} {shown}")
    return faults


def verify(arguments):
    with open(os.path.join(arguments.out, "cases.tsv")) as handle:
        runs = list(csv.DictReader(handle, delimiter="\t"))
    planted = {(name, deck) for name, case in CASES.items() for deck in case["runs"]}
    if {(run["case"], run["deck"]) for run in runs} != planted or len(runs) != len(planted):
        sys.exit(f"{arguments.out}/cases.tsv does not list exactly the planted runs")
    faults = []
    for run in runs:
        faults += verify_run(run, os.path.join(arguments.out, run["case"], run["deck"]))
    for fault in faults:
        print("WRONG " + fault)
    if faults:
        sys.exit(f"the antenna check gave {len(faults)} wrong results on the planted cases")
    print("the antenna check gave the expected verdicts on every planted case")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("build", "verify"))
    parser.add_argument("--cells", help="the kit's standard-cell GDS")
    parser.add_argument("--out", required=True, help="folder of the layouts and of the runs")
    arguments = parser.parse_args()
    if arguments.action == "build":
        if not arguments.cells:
            parser.error("build needs --cells")
        build(arguments)
    else:
        verify(arguments)


if __name__ == "__main__":
    main()
