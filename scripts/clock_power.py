#!/usr/bin/env python3
"""Power of the clock-tree buffers and their nets, from sign-off's power table, by level, cell and kind."""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("root and trunk", "leaf", "root delay chain", "SRAM branch", "balance", "repair")
STAGES = ("buffer", "inverter")
SINKS = ("register", "macro")


def fail(message):
    print("CLOCK-POWER FAIL: " + message)
    sys.exit(1)


def read_power_table(path):
    """instance -> (cell, internal, switching, leakage, total) in W."""
    if not os.path.isfile(path):
        fail("power table {} not found".format(path))
    table = {}
    with open(path) as handle:
        heading = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in heading]
        if missing:
            fail("{} has no column {}".format(path, ", ".join(missing)))
        index = [heading.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(heading):
                fail("{} line {} cannot be read: {!r}".format(path, number, line[:80]))
            name, cell, *numbers = [fields[position] for position in index]
            try:
                values = [float(value) for value in numbers]
            except ValueError:
                fail("{} line {} cannot be read: {!r}".format(path, number, line[:80]))
            if not all(math.isfinite(value) for value in values) or not name or not cell:
                fail("{} line {} cannot be read: {!r}".format(path, number, line[:80]))
            if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-15):
                fail("{} line {}: total_w of {} is not the sum of its parts".format(path, number, name))
            if name in table:
                fail("{} line {}: {} is listed twice".format(path, number, name))
            table[name] = (cell, *values)
    if not table:
        fail("{} has no instances".format(path))
    return table


def trace_network(args, work):
    """Clock nets and their loads from an OpenROAD session of its own."""
    output = os.path.join(work, "network.tsv")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, DATABASE=args.database, SPEF=args.spef, OUTPUT=output,
                       THREADS=str(args.threads), CLOCK_PORTS=" ".join(args.ports))
    for name in ("PLATFORM_DIR", "SRAM_DIR", "SRAM_MACROS"):
        if name not in environment:
            fail("{} is not set; run through make".format(name))
    log = os.path.join(work, "openroad.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 os.path.join(ROOT, "scripts", "clock_power.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    if result.returncode != 0 or not os.path.isfile(output):
        fail("OpenROAD could not trace the clock network of {}, see {}".format(args.database, log))
    # A SPEF of another database reads with warnings only, and leaves the nets it misses bare.
    with open(log) as handle:
        for line in handle:
            if re.match(r"(\[ERROR|\[WARNING|Error)", line):
                fail("OpenROAD reported '{}', see {}".format(line.strip(), log))

    network = {"instances": None, "ports": {}, "nets": {}, "loads": []}
    with open(output) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "instances" and len(fields) == 2:
                    network["instances"] = int(fields[1])
                elif fields[0] == "port" and len(fields) == 3:
                    network["ports"][fields[1]] = fields[2]
                elif fields[0] == "net" and len(fields) == 4:
                    network["nets"][fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "load" and len(fields) == 7:
                    network["loads"].append(fields[1:])
                else:
                    raise ValueError
            except ValueError:
                fail("{} line {} cannot be read".format(output, number))
    return network


def build_tree(network):
    """Clock-tree buffers and gates with their level, clock, input and output nets, and the sinks of each net."""
    stages = {}
    gates = {}
    sinks = defaultdict(list)
    loads_of = defaultdict(list)
    for net, inst, cell, pin, kind, output in network["loads"]:
        loads_of[net].append((inst, cell, pin, kind, output))
        if kind in STAGES:
            stages[inst] = {"cell": cell, "input": net, "output": output}
        elif kind == "gate":
            gates[inst] = {"cell": cell, "input": net, "output": output}
        elif kind in SINKS:
            sinks[net].append((inst, pin, kind))
        elif kind != "diode":
            fail("clock net {} drives {}/{} ({}), which is no buffer, inverter, clock gate or register clock pin"
                 .format(net, inst, pin, cell))

    # Buffer stages from the port, and the clock gates on the way
    level = {}
    gated = {}
    clock = {}
    for port, net in network["ports"].items():
        level[net] = 0
        gated[net] = 0
        clock[net] = port
        frontier = [net]
        while frontier:
            upcoming = []
            for net_name in frontier:
                for inst, cell, pin, kind, output in loads_of[net_name]:
                    if not output:
                        continue
                    step = 1 if kind in STAGES else 0
                    level[output] = level[net_name] + step
                    gated[output] = gated[net_name] + (kind == "gate")
                    clock[output] = port
                    upcoming.append(output)
            frontier = upcoming
    for inst, entry in list(stages.items()) + list(gates.items()):
        entry["level"] = level[entry["input"]] + (inst in stages)
        entry["clock"] = clock[entry["input"]]
        entry["gated"] = gated[entry["input"]]
    return stages, gates, sinks, level, gated, clock


# Kinds by origin
# The tree builder, the resizer's repair and the balance stage of the ECO script are told apart
# by the names they give, since every one of them places plain buffers. SRAM branch and leaf
# buffers are found by what they drive.
def kind_of(inst, entry, sinks, below):
    if inst.startswith("clock_delay"):
        return "balance"
    if inst.startswith("delaybuf_"):
        return "root delay chain"
    if re.fullmatch(r"(wire|max_length)\d+", inst):
        return "repair"
    if below.get(entry["output"]) == {"macro"}:
        return "SRAM branch"
    if any(kind == "register" for _, _, kind in sinks.get(entry["output"], [])):
        return "leaf"
    return "root and trunk"


def sink_kinds(network, sinks):
    """net -> kinds of the sinks in the subtree that the net feeds."""
    children = defaultdict(list)
    for net, _, _, _, _, output in network["loads"]:
        if output:
            children[net].append(output)
    below = {}

    def visit(net):
        if net not in below:
            below[net] = {kind for _, _, kind in sinks.get(net, [])}
            for child in children[net]:
                below[net] |= visit(child)
        return below[net]

    for net in network["nets"]:
        visit(net)
    return below


def milliwatts(value):
    return "{:.3f}".format(value * 1e3)


def table(heading, rows):
    """reStructuredText simple table, first column left, the rest right."""
    columns = list(zip(heading, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(heading), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="final database that sign-off's power run read")
    parser.add_argument("--spef", required=True, help="parasitics of the power corner (typical)")
    parser.add_argument("--power-table", required=True, help="instances.tsv of sign-off's power check")
    parser.add_argument("--ports", nargs="+", default=["clk", "pclk"], help="clock ports")
    parser.add_argument("--limit-mw", type=float, help="fail above this power of the clock-tree buffers")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--out", default="build/clock-power", help="work folder")
    args = parser.parse_args()

    for label, path in (("database", args.database), ("SPEF", args.spef)):
        if not os.path.isfile(path):
            fail("{} {} not found".format(label, path))
    power = read_power_table(args.power_table)
    work = os.path.join(ROOT, args.out)
    os.makedirs(work, exist_ok=True)
    network = trace_network(args, work)
    missing_ports = [port for port in args.ports if port not in network["ports"]]
    if missing_ports:
        fail("no clock net traced from port {}".format(", ".join(missing_ports)))
    stages, gates, sinks, level, gated, clock = build_tree(network)
    if not stages:
        fail("no clock-tree buffers found from {}".format(", ".join(args.ports)))

    # Power table against the database
    for inst, entry in list(stages.items()) + list(gates.items()):
        if inst not in power:
            fail("clock-tree instance {} is missing from {}".format(inst, args.power_table))
        if power[inst][0] != entry["cell"]:
            fail("clock-tree instance {} is {} in the database and {} in the power table"
                 .format(inst, entry["cell"], power[inst][0]))
    if network["instances"] != len(power):
        fail("the power table lists {} instances and {} holds {}, so it is not of this database"
             .format(len(power), args.database, network["instances"]))
    bare = [net for net, (wire, _) in network["nets"].items() if wire <= 0.0]
    if bare:
        fail("{} clock nets have no wire capacitance in {}, first {}".format(len(bare), args.spef, bare[0]))

    below = sink_kinds(network, sinks)
    for inst, entry in stages.items():
        entry["kind"] = kind_of(inst, entry, sinks, below)
        entry["power"] = power[inst][1:]
    total = sum(entry["power"][3] for entry in stages.values())

    with open(os.path.join(work, "clock_buffers.tsv"), "w") as handle:
        handle.write("instance\tcell\tclock\tlevel\tgates_above\tkind\tinput_net\toutput_net\tinternal_w\tswitching_w\t"
                     "leakage_w\ttotal_w\n")
        for inst in sorted(stages):
            entry = stages[inst]
            handle.write("\t".join([inst, entry["cell"], entry["clock"], str(entry["level"]), str(entry["gated"]),
                                    entry["kind"], entry["input"], entry["output"]]
                                   + ["{:.6e}".format(value) for value in entry["power"]]) + "\n")

    cells = sorted({entry["cell"] for entry in stages.values()}, key=lambda cell: (len(cell), cell))
    print("Clock-tree power of {}".format(args.database))
    print("power table {}, wires {}".format(args.power_table, args.spef))
    print("{} clock-tree buffers, {} mW; {} clock gates, {} mW (not in the buffer total)".format(
        len(stages), milliwatts(total), len(gates), milliwatts(sum(power[inst][4] for inst in gates))))
    print()

    # By kind
    rows = []
    for kind in KINDS:
        members = [entry for entry in stages.values() if entry["kind"] == kind]
        if not members:
            continue
        rows.append([kind, len(members)] + [milliwatts(sum(entry["power"][column] for entry in members))
                                            for column in (0, 1, 3)])
    rows.append(["buffers", len(stages)] + [milliwatts(sum(entry["power"][column] for entry in stages.values()))
                                            for column in (0, 1, 3)])
    rows.append(["clock gates", len(gates)] + [milliwatts(sum(power[inst][column] for inst in gates))
                                               for column in (1, 2, 4)])
    print(table(["kind", "cells", "internal mW", "switching mW", "total mW"], rows))
    print()

    # By clock and level
    rows = []
    for port in args.ports:
        for depth in sorted({entry["level"] for entry in stages.values() if entry["clock"] == port}):
            members = [entry for entry in stages.values() if entry["clock"] == port and entry["level"] == depth]
            count = Counter(entry["cell"] for entry in members)
            rows.append(["{} {}".format(port, depth), len(members)] + [count.get(cell, 0) for cell in cells]
                        + [milliwatts(sum(entry["power"][3] for entry in members))])
    print(table(["clock, level", "buffers"] + [cell.replace("sg13g2_", "") for cell in cells] + ["total mW"], rows))
    print()

    # By cell
    rows = []
    for cell in cells:
        members = [entry for entry in stages.values() if entry["cell"] == cell]
        rows.append([cell, len(members), milliwatts(sum(entry["power"][3] for entry in members)),
                     "{:.1f}".format(sum(entry["power"][3] for entry in members) / len(members) * 1e6)])
    print(table(["cell", "buffers", "total mW", "uW each"], rows))
    print()

    # Sinks by buffer stages from the port
    paths = Counter()
    for net, members in sinks.items():
        for _, _, kind in members:
            group = "SRAM" if kind == "macro" else "gated" if gated[net] else "direct"
            paths[(clock[net], group, level[net])] += 1
    groups = sorted({(port, group) for port, group, _ in paths}, key=lambda key: (args.ports.index(key[0]), key[1]))
    rows = [[depth] + [paths.get((port, group, depth), "") for port, group in groups]
            for depth in sorted({depth for _, _, depth in paths})]
    print(table(["buffer stages"] + ["{} {}".format(port, group) for port, group in groups], rows))
    print()

    # Leaf nets by driver
    drivers = {entry["output"]: entry["kind"] for entry in stages.values()}
    drivers.update({entry["output"]: "clock gate" for entry in gates.values()})
    leaf_nets = [net for net, members in sinks.items() if any(kind == "register" for _, _, kind in members)]
    groups = []
    if len({drivers.get(net) for net in leaf_nets}) > 1:
        for kind in KINDS + ("clock gate",):
            groups.append(("leaf nets, {} driver".format(kind), [net for net in leaf_nets if drivers.get(net) == kind]))
    groups.append(("leaf nets", leaf_nets))
    groups.append(("SRAM clock nets", [net for net in sinks if net not in leaf_nets]))
    groups.append(("other clock nets", [net for net in network["nets"] if net not in sinks]))
    rows = []
    for label, nets in groups:
        if not nets:
            continue
        wire = sum(network["nets"][net][0] for net in nets)
        pins = sum(network["nets"][net][1] for net in nets)
        count = sum(len(sinks.get(net, [])) for net in nets)
        rows.append([label, len(nets), count, "{:.3f}".format(wire * 1e12), "{:.3f}".format(pins * 1e12),
                     "{:.1f}".format(wire / len(nets) * 1e15), "{:.1f}".format(pins / len(nets) * 1e15)])
    print(table(["nets", "count", "sinks", "wire pF", "pin pF", "wire fF each", "pin fF each"], rows))
    print()

    summary = "{} clock-tree buffers, {} mW".format(len(stages), milliwatts(total))
    if args.limit_mw is None:
        print("CLOCK-POWER DONE ({}): {}, no limit given".format(args.database, summary))
        return 0
    if total * 1e3 > args.limit_mw:
        print("CLOCK-POWER FAIL ({}): {}, above the limit of {} mW".format(args.database, summary, args.limit_mw))
        return 1
    print("CLOCK-POWER PASS ({}): {}, within the limit of {} mW".format(args.database, summary, args.limit_mw))
    return 0


if __name__ == "__main__":
    sys.exit(main())
