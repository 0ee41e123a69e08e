#!/usr/bin/env python3
"""Cells that each ECO adds to its changed modules, as generic gates and mapped onto the spare functions."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

# Spare functions and the master that serves each
FUNCTIONS = {
    "sg13g2_nand2_1": "NAND2",
    "sg13g2_nor2_1": "NOR2",
    "sg13g2_inv_1": "INV",
    "sg13g2_and2_1": "AND2",
    "sg13g2_or2_1": "OR2",
    "sg13g2_xor2_1": "XOR2",
    "sg13g2_xnor2_1": "XNOR2",
    "sg13g2_mux2_1": "MUX2",
    "sg13g2_a21oi_1": "AOI21",
    "sg13g2_o21ai_1": "OAI21",
    "sg13g2_buf_2": "buffer",
}
SPARE_ORDER = list(FUNCTIONS.values()) + ["flop"]

# Generic gates of the structural netlist, before any mapping
GENERIC = {"$_AND_": "AND", "$_OR_": "OR", "$_XOR_": "XOR", "$_MUX_": "MUX", "$_NOT_": "NOT"}
GENERIC_ORDER = list(GENERIC.values()) + ["flop", "enable"]

# Cells that the RTL instantiates through its wrappers. An ECO that changes their count needs more
# than the spare functions.
INSTANTIATED = ["sg13g2_slgcp_1", "sg13g2_tiehi", "sg13g2_tielo"]


def fail(message):
    print(f"SPARE-CONES FAIL: {message}")
    sys.exit(1)


def library_cells(liberty):
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(liberty).read(), flags=re.M)
    if not cells:
        fail(f"no cells read from {liberty}")
    return cells


def cell_counts(path, module):
    with open(path) as handle:
        text = handle.read()
    if "{" not in text:
        fail(f"{path} holds no statistics")
    data = json.loads(text[text.index("{"):])
    return data["modules"][f"\\{module}"]["num_cells_by_type"]


def synthesize(tree, module, liberty, out):
    """Flat synthesis of one module, counted twice. The generic gates count the change as the RTL
    states it, since nothing has restructured the logic yet. Then every enable and synchronous
    reset is unmapped into logic, so that an enable costs a MUX2 as it does on a spare flop, and
    ABC maps the logic onto the spare masters only. ABC stops without a buffer in the library, so
    the spare buffer stays in."""
    with open(tree) as handle:
        design = json.load(handle)
    # A revision's design.json names its files from the project root, as the base's does.
    files = design["files"]
    dont_use = " ".join(f"-dont_use {cell}" for cell in library_cells(liberty) if cell not in FUNCTIONS)
    generic_stats = os.path.join(out, f"{module}.generic.json")
    spare_stats = os.path.join(out, f"{module}.spare.json")
    script = os.path.join(out, f"{module}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {liberty}\n")
        handle.write(f"read_slang --top {module} {' '.join(files)}\n")
        handle.write(f"hierarchy -check -top {module}\n")
        handle.write(f"synth -top {module} -flatten -booth -noabc\n")
        handle.write("opt -full\n")
        handle.write(f"tee -q -o {generic_stats} stat -json\n")
        handle.write("dffunmap\n")
        handle.write(f"abc -liberty {liberty} {dont_use}\n")
        handle.write("opt_clean -purge\n")
        handle.write(f"tee -q -o {spare_stats} stat -json\n")
    log = os.path.join(out, f"{module}.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped on {module} of {tree}, see {log}")

    generic = collections.Counter()
    for name, count in cell_counts(generic_stats, module).items():
        name = name.lstrip("\\")
        if name in GENERIC:
            generic[GENERIC[name]] += count
        elif name.startswith("$_DFFE") or name.startswith("$_SDFFE") or name.startswith("$_SDFFCE"):
            generic["flop"] += count
            generic["enable"] += count
        elif name.startswith("$_DFF") or name.startswith("$_SDFF"):
            generic["flop"] += count
        elif name in INSTANTIATED:
            generic[name] += count
        else:
            fail(f"{module} of {tree} holds {count} generic cells of {name}")

    spare = collections.Counter()
    for name, count in cell_counts(spare_stats, module).items():
        name = name.lstrip("\\")
        if name in FUNCTIONS:
            spare[FUNCTIONS[name]] += count
        elif name.startswith("$_DFF"):
            spare["flop"] += count
        elif name in INSTANTIATED:
            spare[name] += count
        else:
            fail(f"{module} of {tree} holds {count} cells of {name}, which is no spare function")
    return generic, spare


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--change", nargs=3, action="append", required=True, metavar=("NAME", "BEFORE", "AFTER"),
                        help="a change from one design.json to another")
    parser.add_argument("--modules", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    synthesized = {}

    def counts(tree, module):
        if (tree, module) not in synthesized:
            folder = os.path.join(args.out, os.path.dirname(tree).replace("/", "_") or "base")
            os.makedirs(folder, exist_ok=True)
            synthesized[(tree, module)] = synthesize(tree, module, args.liberty, folder)
        return synthesized[(tree, module)]

    rows = []
    for name, before, after in args.change:
        for module in args.modules:
            base_generic, base_spare = counts(before, module)
            generic, spare = counts(after, module)
            for cell in INSTANTIATED:
                if generic[cell] != base_generic[cell]:
                    fail(f"{module} of {after} holds {generic[cell]} {cell} cells, that of {before} {base_generic[cell]}")
            generic_change = {kind: generic[kind] - base_generic[kind] for kind in GENERIC_ORDER}
            spare_change = {function: spare[function] - base_spare[function] for function in SPARE_ORDER}
            if any(generic_change.values()) or any(spare_change.values()):
                rows.append((name, module, generic_change, spare_change))

    table = os.path.join(args.out, "spare_cones.tsv")
    with open(table, "w") as handle:
        handle.write("\t".join(["revision", "module"] + [f"generic_{kind}" for kind in GENERIC_ORDER]
                               + SPARE_ORDER) + "\n")
        for name, module, generic_change, spare_change in rows:
            handle.write("\t".join([name, module] + [str(generic_change[kind]) for kind in GENERIC_ORDER]
                                   + [str(spare_change[function]) for function in SPARE_ORDER]) + "\n")
            print(f"{name} {module}: generic "
                  + ", ".join(f"{kind} {generic_change[kind]:+d}" for kind in GENERIC_ORDER if generic_change[kind])
                  + "; spare functions "
                  + ", ".join(f"{function} {spare_change[function]:+d}" for function in SPARE_ORDER
                              if spare_change[function]))
    print(f"written {table}")


main()
