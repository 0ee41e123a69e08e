#!/usr/bin/env python3
"""Items of a KLayout antenna report by rule, with their ratios, and the verdict of the strict antenna check."""

import argparse
import csv
import datetime
import hashlib
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")

# Property that holds the cumulative ratio at each step of the deck's metal and via rules. KLayout
# writes the properties of each gate polygon that a rule outputs as values of its item, for example
# "[#sum_m1_m2] float: 996.01", but only those the deck had computed by the time it wrote that rule.
METAL_RATIOS = dict(zip(METALS, ("m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1",
                                 "sum_m1_tm2")))
VIA_RATIOS = dict(zip(VIAS, ("sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2")))

RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])

GATE_COUNT = re.compile(r"gatpoly_drw has (\d+) polygons")
LAST_STEP = "Executing rule Ant.i"
TIMESTAMP = re.compile(r"^(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d) ")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class CheckError(Exception):
    pass


def read_log(path, status):
    """Gate count, duration and warnings of the KLayout run; a run that did not finish cleanly is an error."""
    if status != 0:
        raise CheckError(f"KLayout exited with status {status}, see {path}")
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the KLayout log: {error}")
    for line in lines:
        if re.search(r"\berror\b|exception", line, re.I):
            raise CheckError(f"KLayout reported '{line.strip()[:200]}', see {path}")
    if not any(LAST_STEP in line for line in lines):
        raise CheckError(f"the deck did not reach its last rule (no '{LAST_STEP}' in {path})")
    gates = [int(match.group(1)) for match in map(GATE_COUNT.search, lines) if match]
    if len(gates) != 1 or gates[0] == 0:
        raise CheckError(f"the deck found no gate polygons in the layout, see {path}")
    times = [datetime.datetime.fromisoformat(match.group(1)) for match in map(TIMESTAMP.match, lines) if match]
    seconds = (times[-1] - times[0]).total_seconds() if times else None
    warnings = [line.strip() for line in lines if re.search(r"\bwarn", line, re.I)]
    return gates[0], seconds, warnings


def location(text):
    """Centre of an item's shape in um, from KLayout's text form of a polygon, box, edge or edge pair."""
    kind, _, shape = text.partition(":")
    numbers = [float(value) for value in re.findall(NUMBER, shape)]
    if kind.strip() not in ("polygon", "box", "edge", "edge-pair") or not numbers or len(numbers) % 2:
        raise ValueError(f"no shape in '{text[:80]}'")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path, top):
    """Rule limits and items of the report; anything that cannot be read is an error."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the report {path}: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path} is not a KLayout report database")
    if root.findtext("top-cell") != top:
        raise CheckError(f"the report is of top cell {root.findtext('top-cell')!r}, not {top}")

    limits = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name")
        if name not in RULES:
            raise CheckError(f"the report has a rule {name!r} that the antenna deck does not write")
        match = re.search(r"[:=] (" + NUMBER + r")\.?$", category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        raise CheckError(f"the report lacks the rules {', '.join(missing)}, which the deck always writes")

    items = []
    for number, item in enumerate(root.iterfind("items/item"), start=1):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iterfind("values/value")]
        try:
            if rule not in limits:
                raise ValueError(f"rule {rule!r} is not in the report's rules")
            x, y = location(values[0])
            properties = {}
            for value in values[1:]:
                match = re.fullmatch(r"\[#(\w+)\] float: (" + NUMBER + r")", value.strip())
                if match:
                    properties[match.group(1)] = float(match.group(2))
            ratio = None
            family, _, layer = rule.partition("_")
            if family in ("Ant.b", "Ant.e"):
                ratio = properties.get(METAL_RATIOS[layer])
            elif family in ("Ant.d", "Ant.f"):
                ratio = properties.get(VIA_RATIOS[layer])
            if layer:
                # The deck selects its gates at or above the limit, so a lower ratio is a wrong property.
                if ratio is None or not math.isfinite(ratio) or limits[rule] is None or ratio < limits[rule]:
                    raise ValueError(f"no cumulative ratio at or above the limit {limits[rule]}")
            multiplicity = int(item.findtext("multiplicity") or 1)
        except (ValueError, IndexError, KeyError) as error:
            raise CheckError(f"item {number} of {path} cannot be read: {error}")
        items.append(dict(rule=rule, ratio=ratio, cell=item.findtext("cell") or "", x=x, y=y,
                          multiplicity=multiplicity))
    return limits, items


def judge(items, metal_standing, via_standing):
    for item in items:
        family = item["rule"].partition("_")[0]
        standing = {"Ant.b": metal_standing, "Ant.d": via_standing}.get(family)
        item["verdict"] = "STAND" if standing is not None and item["ratio"] <= standing else "FAIL"


def describe_gds(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return os.path.getsize(path), digest.hexdigest()


def write_summary(arguments, lines, items):
    folder = os.path.dirname(os.path.abspath(arguments.report))
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "items.tsv"), "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["rule", "verdict", "ratio", "cell", "x_um", "y_um", "multiplicity"])
        for item in items:
            ratio = "" if item["ratio"] is None else f"{item['ratio']:.2f}"
            writer.writerow([item["rule"], item["verdict"], ratio, item["cell"], f"{item['x']:.3f}",
                             f"{item['y']:.3f}", item["multiplicity"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="KLayout report database (.lyrdb)")
    parser.add_argument("--log", required=True, help="KLayout's output of the run")
    parser.add_argument("--status", type=int, required=True, help="KLayout's exit status")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", required=True, help="the deck that was run, for the summary")
    parser.add_argument("--metal-standing", type=float, required=True,
                        help="highest cumulative metal ratio (Ant.b) that may stand")
    parser.add_argument("--via-standing", type=float, required=True,
                        help="highest cumulative via ratio (Ant.d) that may stand")
    arguments = parser.parse_args()

    lines = [f"Antenna check of {arguments.gds} (top cell {arguments.top})",
             f"Deck: {arguments.deck}",
             f"Report: {arguments.report}"]
    items = []
    try:
        if not os.path.isfile(arguments.gds):
            raise CheckError(f"GDS {arguments.gds} not found")
        size, digest = describe_gds(arguments.gds)
        lines += [f"GDS size: {size} bytes", f"GDS SHA-256: {digest}"]
        gates, seconds, warnings = read_log(arguments.log, arguments.status)
        lines.append(f"Gate polygons: {gates}")
        if seconds is not None:
            lines.append(f"KLayout run time: {seconds:.0f} s")
        lines += [f"KLayout warning: {warning}" for warning in warnings]
        limits, items = read_report(arguments.report, arguments.top)
        judge(items, arguments.metal_standing, arguments.via_standing)
    except CheckError as error:
        lines.append(f"ANTENNA-STRICT FAIL: the check could not run: {error}")
        print("\n".join(lines))
        write_summary(arguments, lines, [])
        sys.exit(1)

    # Table by rule
    table = ["", f"Items at or below {arguments.metal_standing:g} (Ant.b) and {arguments.via_standing:g} (Ant.d) "
                 "stand, and every other item fails.", "",
             f"{'Rule':16} {'Limit':>8} {'Items':>6} {'Standing':>9} {'Failing':>8} {'Worst ratio':>12}"]
    for rule in RULES:
        found = [item for item in items if item["rule"] == rule]
        ratios = [item["ratio"] for item in found if item["ratio"] is not None]
        limit = "-" if limits[rule] is None else f"{limits[rule]:g}"
        worst = f"{max(ratios):.1f}" if ratios else "-"
        standing = sum(item["verdict"] == "STAND" for item in found)
        table.append(f"{rule:16} {limit:>8} {len(found):>6} {standing:>9} {len(found) - standing:>8} {worst:>12}")
    if any(item["cell"] != arguments.top for item in items):
        table += ["", "An item in a cell other than the top is given in that cell's own coordinates, "
                      "once for all its placements."]
    table.append("")

    # Every item
    listing = []
    for item in items:
        ratio = "-" if item["ratio"] is None else f"{item['ratio']:.1f}"
        listing.append(f"{item['verdict']:5} {item['rule']:16} ratio {ratio:>8}  cell {item['cell']} "
                       f"({item['x']:.3f}, {item['y']:.3f}) um")
    if listing:
        listing.append("")

    failing = [item for item in items if item["verdict"] == "FAIL"]
    standing = len(items) - len(failing)
    if failing:
        worst = max(failing, key=lambda item: -1 if item["ratio"] is None else item["ratio"])
        ratio = "" if worst["ratio"] is None else f" at ratio {worst['ratio']:.1f}"
        verdict = (f"ANTENNA-STRICT FAIL: {len(failing)} failing and {standing} standing items, "
                   f"worst {worst['rule']}{ratio}")
    else:
        verdict = f"ANTENNA-STRICT PASS: no failing item, {standing} standing"
    write_summary(arguments, lines + table + listing + [verdict], items)
    print("\n".join(lines + table + [verdict]))
    sys.exit(1 if failing else 0)

if __name__ == "__main__":
    main()
