#!/usr/bin/env python3
"""Metal-only ECO: the patch of eco_patch.py mapped onto the spare cells of the layout."""

import collections
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_patch import (PatchError, arguments, build_patch, centre, distance, fanout, read_layout,  # noqa: E402
                       register_key, revision_pair)

FANOUT_LIMIT = 8
ASSIGNMENT_ROUNDS = 10
MAPPING_ATTEMPTS = 4
NEAR_UM = 100

# Spare masters by function, as the place stage inserts them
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
    "sg13g2_dlygate4sd3_1": "delay",
    "sg13g2_antennanp": "diode",
    "sg13g2_tielo": "tie",
    "sg13g2_tiehi": "tie",
    "sg13g2_sdfrbp_1": "flop",
}
MAPPED = {master for master, function in FUNCTIONS.items()
          if function not in ("delay", "diode", "tie", "flop")}


# Spares of the layout

def tie_nets(layout):
    """Nets of tie cells, the revision-code pairs aside, whose nets the code moves between outputs."""
    return {net for net, (name, _) in layout.drivers.items()
            if name != "port" and layout.role(name) in ("tie0", "tie1") and not revision_pair(name)}


def read_spares(layout):
    """Unused spares by master: a gate whose inputs all sit on tie nets, a flop whose D does."""
    ties = tie_nets(layout)
    spares = collections.defaultdict(list)
    used = []
    for name in sorted(layout.instances):
        if not name.startswith("spare_"):
            continue
        master = layout.masters[name]
        function = FUNCTIONS.get(master)
        if function is None:
            raise PatchError(f"spare {name} is a {master}, which has no spare function")
        if function in ("tie", "diode"):
            continue
        pins = layout.instances[name]
        inputs = ["D"] if function == "flop" else layout.cell(name).inputs
        if all(pins.get(pin) in ties for pin in inputs):
            spares[master].append(name)
        else:
            used.append(name)
    return spares, used


# Assignment

def assign(rows, columns, cost):
    """Minimum-cost assignment of every row to its own column (rows <= columns), by the
    shortest augmenting path method; cost(row, column) is an integer."""
    count, width = len(rows), len(columns)
    if count > width:
        raise PatchError(f"{count} cells for {width} spares")
    infinity = float("inf")
    row_potential = [0] * (count + 1)
    column_potential = [0] * (width + 1)
    owner = [0] * (width + 1)
    way = [0] * (width + 1)
    table = [[cost(row, column) for column in columns] for row in rows]
    for row in range(1, count + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (width + 1)
        used = [False] * (width + 1)
        while True:
            used[column] = True
            current = owner[column]
            delta = infinity
            chosen = 0
            for other in range(1, width + 1):
                if used[other]:
                    continue
                reduced = table[current - 1][other - 1] - row_potential[current] - column_potential[other]
                if reduced < least[other]:
                    least[other] = reduced
                    way[other] = column
                if least[other] < delta:
                    delta = least[other]
                    chosen = other
            for other in range(width + 1):
                if used[other]:
                    row_potential[owner[other]] += delta
                    column_potential[other] -= delta
                else:
                    least[other] -= delta
            column = chosen
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = {}
    for column in range(1, width + 1):
        if owner[column]:
            result[rows[owner[column] - 1]] = columns[column - 1]
    return result


def connected_places(layout, name, places):
    """Places that a cell connects to; places maps patch cells to where they stand now. The loads of
    a net that the cell drives all count. On a net that the cell only loads, the wire of a base net
    already runs to every pin, so only the pin of that net nearest to the cell counts."""
    def place_of(other, pin):
        if other == "port":
            return layout.locations.get(("port", pin))
        return places.get(other) or layout.locations.get(other)

    here = places.get(name) or layout.locations.get(name)
    found = []
    for pin, net in layout.instances[name].items():
        if net is None or net.startswith("const"):
            continue
        driver = layout.drivers.get(net)
        pins = ([driver] if driver is not None else []) + list(layout.loads.get(net, ()))
        pins = [(other, other_pin) for other, other_pin in pins if other != name]
        if driver is not None and driver[0] == name:
            found.extend(place for place in (place_of(*other) for other in pins) if place is not None)
            continue
        if driver is not None and driver[0] in places:
            taps = [place_of(*driver)]
        else:
            taps = [place_of(other, other_pin) for other, other_pin in pins if other not in places]
        taps = [place for place in taps if place is not None]
        if taps:
            found.append(min(taps, key=lambda place: distance(place, here)) if here else centre(taps))
    return found


def fanin_places(layout, name, places):
    found = []
    for pin in layout.cell(name).inputs:
        net = layout.instances[name].get(pin)
        driver = layout.drivers.get(net) if net else None
        if driver is None:
            continue
        if driver[0] == "port":
            place = layout.locations.get(("port", driver[1]))
        else:
            place = places.get(driver[0]) or layout.locations.get(driver[0])
        if place is not None:
            found.append(place)
    return found


def assign_spares(layout, cells, spares, start):
    """Each patch cell to an unused spare of its master. All cells of a master are assigned at once,
    at the least sum of squared distances from their targets, which keeps any one cell from being
    sent far so that the others sit closer, and each target is then moved towards the centre of the
    cell's fan-in and fan-out as assigned, until the assignment holds."""
    places = dict(start)
    chosen = {}
    targets = dict(start)
    by_master = collections.defaultdict(list)
    for name in cells:
        by_master[layout.masters[name]].append(name)
    for master, names in by_master.items():
        if len(names) > len(spares.get(master, [])):
            raise PatchError(f"the patch needs {len(names)} {FUNCTIONS.get(master, master)} "
                             f"({master}) and the layout has {len(spares.get(master, []))} unused")
    best = None
    for round in range(ASSIGNMENT_ROUNDS):
        previous = dict(chosen)
        for master, names in sorted(by_master.items()):
            pool = spares[master]
            # Candidates: the spares nearest to any target, enough for every cell of the master
            nearest = set()
            for name in names:
                ranked = sorted(pool, key=lambda spare: distance(layout.locations[spare], targets[name]))
                nearest.update(ranked[:len(names) + 4])
            columns = sorted(nearest)
            chosen.update(assign(names, columns,
                                 lambda name, spare: distance(layout.locations[spare], targets[name]) ** 2))
        for name in cells:
            places[name] = layout.locations[chosen[name]]

        # Each cell's distance from the centre of what it connects to, as now assigned. The next
        # round aims halfway between the old target and that centre, because a full step makes
        # neighbours chase each other.
        total = 0
        squares = 0
        centres = {}
        for name in cells:
            around = connected_places(layout, name, places)
            centres[name] = centre(around) if around else targets[name]
            total += distance(places[name], centres[name])
            squares += distance(places[name], centres[name]) ** 2
        moved = sum(1 for name in cells if previous.get(name) != chosen[name])
        print(f"assignment round {round + 1}: {moved} cells changed spare, {total / 1000:.0f} um in all "
              "from the centres of their fan-in and fan-out")
        if best is None or squares < best[0]:
            best = (squares, dict(chosen), dict(centres))
        if moved == 0:
            break
        for name in cells:
            targets[name] = ((targets[name][0] + centres[name][0]) // 2, (targets[name][1] + centres[name][1]) // 2)
    _, chosen, centres = best
    places = {name: layout.locations[chosen[name]] for name in cells}
    targets = centres
    return chosen, targets, places


def nearest_tie(layout, ties, master, place, needed):
    """The tie net of a master nearest to a place with room for more loads."""
    best = None
    for net in ties:
        driver = layout.drivers.get(net)
        if driver is None or layout.masters[driver[0]] != master:
            continue
        if fanout(layout, net) + needed > FANOUT_LIMIT:
            continue
        rank = distance(layout.locations[driver[0]], place)
        if best is None or rank < best[0]:
            best = (rank, net)
    if best is None:
        raise PatchError(f"no {master} net near {place} has room for {needed} more loads")
    return best[1]


# Fanout of the nets that the edits touch

def apply_edits(layout, edits):
    """The layout after the edits, and the nets that they touch."""
    touched = set()
    for edit in edits:
        if edit[0] == "connect":
            layout.connect(edit[1], edit[2], edit[3])
            touched.add(edit[3])
        elif edit[0] == "disconnect":
            net = layout.disconnect(edit[1], edit[2])
            if net is not None:
                touched.add(net)
    return touched


def downstream(layout, name):
    """Cells that a cell's output reaches through gates, up to the registers."""
    found = set()
    stack = [name]
    while stack:
        current = stack.pop()
        for pin in layout.cell(current).outputs:
            for load, _ in layout.loads.get(layout.instances[current].get(pin), ()):
                if load == "port" or load in found or layout.role(load) not in ("gate", "buffer", "inverter"):
                    continue
                found.add(load)
                stack.append(load)
    return found


def nearest_pin(layout, net, place):
    pins = [pin for pin in [layout.drivers.get(net)] + list(layout.loads.get(net, ())) if pin is not None]
    places = [layout.locations.get(("port", pin) if name == "port" else name) for name, pin in pins]
    return min((distance(where, place) for where in places if where is not None), default=None)


def limit_fanout(layout, edits, functions, taken, prefix, reach):
    """Brings every net that the edits touch within the fanout limit. A pin that the patch joined to a
    full net moves first to another net of the same function with room and a pin within reach, so the
    wire is there already. The loads left over go behind an unused spare buffer near them. The edits
    are rewritten in place, and the repairs are returned."""
    touched = apply_edits(layout, edits)
    full = sorted(net for net in touched if fanout(layout, net) > FANOUT_LIMIT)
    repairs = []
    if not full:
        return touched, repairs
    for net in full:
        driver = layout.drivers.get(net)
        if driver is not None and driver[0] != "port" and layout.role(driver[0]) in ("tie0", "tie1"):
            raise PatchError(f"tie net {net} has {fanout(layout, net)} loads, over the limit of {FANOUT_LIMIT}")

    # Nets by function. Clock nets, delay-cell outputs and tie nets are left out, since a pin moved
    # onto them would change a clock, a hold fix or a spare.
    value = functions.evaluate(layout, register_key)
    clocked = {net for name, pins in layout.instances.items() if layout.role(name) in ("register", "clock_gate", "macro")
               for pin, net in pins.items() if pin in ("CLK", "GATE", "A_CLK", "B_CLK") and net}
    by_function = collections.defaultdict(list)
    for candidate, (name, _) in layout.drivers.items():
        if name == "port" or candidate in clocked or candidate.startswith("const"):
            continue
        if layout.role(name) not in ("gate", "buffer", "inverter", "register") or "dlygate" in layout.masters[name]:
            continue
        by_function[value(candidate)].append(candidate)

    joined = {}
    for index, edit in enumerate(edits):
        if edit[0] == "connect" and layout.cell(edit[1]).pins[edit[2]] != "output":
            joined[(edit[1], edit[2])] = index
    serial = 0
    for net in full:
        identity = value(net)
        while fanout(layout, net) > FANOUT_LIMIT:
            best = None
            for (name, pin), index in joined.items():
                if layout.instances[name].get(pin) != net:
                    continue
                place = layout.locations[name]
                after = downstream(layout, name)
                for candidate in by_function.get(identity, ()):
                    if candidate == net or fanout(layout, candidate) >= FANOUT_LIMIT:
                        continue
                    if layout.drivers[candidate][0] in after:
                        continue
                    gap = nearest_pin(layout, candidate, place)
                    if gap is not None and gap <= reach and (best is None or gap < best[0]):
                        best = (gap, name, pin, index, candidate)
            if best is None:
                break
            gap, name, pin, index, candidate = best
            layout.connect(name, pin, candidate)
            edits[index] = ("connect", name, pin, candidate)
            touched.add(candidate)
            repairs.append(("join", f"{name}/{pin}", net, candidate, gap))

        # The rest behind a spare buffer: enough loads that the net keeps one more than it drops
        count = fanout(layout, net)
        if count <= FANOUT_LIMIT:
            continue
        needed = count - FANOUT_LIMIT + 1
        own = [(name, pin) for (name, pin) in joined if layout.instances[name].get(pin) == net]
        others = [load for load in layout.loads.get(net, ()) if load not in own and load[0] != "port"
                  and layout.role(load[0]) != "passive"]
        middle = centre([layout.locations[name] for name, _ in own or others])
        loads = sorted(own, key=lambda load: distance(layout.locations[load[0]], middle)) + \
            sorted(others, key=lambda load: distance(layout.locations[load[0]], middle))
        loads = loads[:needed]
        middle = centre([layout.locations[name] for name, _ in loads])
        free, _ = read_spares(layout)
        free = [spare for spare in free.get("sg13g2_buf_2", []) if spare not in taken]
        if not free:
            raise PatchError(f"net {net} has {count} loads and no spare buffer is left")
        spare = min(free, key=lambda spare: distance(layout.locations[spare], middle))
        taken.add(spare)
        serial += 1
        output = f"{prefix}fanout{serial}"
        edits.insert(0, ("net", output))
        joined = {key: index + 1 for key, index in joined.items()}
        for pin, old in sorted(layout.instances[spare].items()):
            if old is not None:
                edits.append(("disconnect", spare, pin))
                layout.disconnect(spare, pin)
                touched.add(old)
        for pin, target in (("A", net), ("X", output)):
            edits.append(("connect", spare, pin, target))
            layout.connect(spare, pin, target)
        for name, pin in loads:
            if (name, pin) in joined:
                edits[joined[(name, pin)]] = ("connect", name, pin, output)
            else:
                edits.append(("disconnect", name, pin))
                edits.append(("connect", name, pin, output))
            layout.connect(name, pin, output)
        touched.add(output)
        repairs.append(("buffer", spare, net, output, distance(layout.locations[spare], middle)))

    over = sorted(net for net in touched if fanout(layout, net) > FANOUT_LIMIT)
    if over:
        raise PatchError("nets over the fanout limit after the repairs: " +
                         ", ".join(f"{net} ({fanout(layout, net)} loads)" for net in over[:8]))
    return touched, repairs


# Main

def main():
    parser = arguments(__doc__)
    parser.add_argument("--spare-flop", default="sg13g2_sdfrbp_1")
    parser.add_argument("--dbu", type=int, required=True, help="database units per micron")
    args = parser.parse_args()
    args.buffer = "sg13g2_buf_2"

    # Places of the base's cells, which the sweep forgets
    original = read_layout(args.layout)

    # ABC maps onto the masters that the layout has spares of. Each master costs the square root of
    # how much rarer it is than the commonest, so that the mapping leans on the functions that the
    # groups hold most of. A master that the patch needs more of than there are unused spares near
    # the patch costs twice as much in the next attempt.
    counts = collections.Counter(master for name, master in original.masters.items()
                                 if name.startswith("spare_") and master in MAPPED)
    if not counts:
        raise PatchError("the layout has no spare gates")
    args.allowed = set(counts)
    args.areas = {master: round(math.sqrt(max(counts.values()) / count), 2) for master, count in counts.items()}
    for attempt in range(MAPPING_ATTEMPTS):
        print("mapping costs: " + ", ".join(f"{FUNCTIONS[master]} {cost}" for master, cost in sorted(args.areas.items())))
        result = build_patch(args, metal=True)
        layout = result.layout
        spares, used_before = read_spares(layout)
        cells = [name for name in result.patch.added if layout.role(name) in ("gate", "inverter", "buffer")]
        needed = collections.Counter(layout.masters[name] for name in cells)
        places = [result.positions[name] for name in cells]
        near = collections.Counter()
        for master, names in spares.items():
            for spare in names:
                where = layout.locations[spare]
                if any(distance(where, place) <= NEAR_UM * args.dbu for place in places):
                    near[master] += 1
        short = [master for master in needed if needed[master] > near[master]]
        print("unused spares within {} um of the patch: ".format(NEAR_UM) +
              ", ".join(f"{FUNCTIONS[master]} {near[master]} for {needed[master]}" for master in sorted(needed)))
        if not short:
            break
        if attempt == MAPPING_ATTEMPTS - 1:
            print("the spares near the patch stay short; the assignment reaches further")
            break
        for master in short:
            args.areas[master] *= 2
    patch = result.patch
    dbu = args.dbu
    if used_before:
        print(f"spares used by an earlier change: {len(used_before)}")

    # Patch cells by kind
    gates = [name for name in patch.added if layout.role(name) in ("gate", "inverter", "buffer")]
    constants = [name for name in patch.added if layout.role(name) in ("tie0", "tie1")]
    flops = [name for name in patch.added if layout.role(name) == "register"]
    unknown = set(patch.added) - set(gates) - set(constants) - set(flops)
    if unknown:
        raise PatchError(f"patch cells of no spare kind: {sorted(unknown)[:8]}")
    foreign = sorted({layout.masters[name] for name in gates} - MAPPED)
    if foreign:
        raise PatchError(f"the mapping left masters without spares: {foreign}")
    # A new register may come as a flop without Q_N, which the spare flop serves as well
    spare_flop = result.cells[args.spare_flop]
    for name in flops:
        cell = layout.cell(name)
        if any(pin not in spare_flop.pins or spare_flop.functions.get(pin) != cell.functions.get(pin)
               for pin in cell.pins if pin in ("Q", "Q_N")) or set(cell.inputs) - set(spare_flop.inputs):
            raise PatchError(f"new register {name} is a {cell.name}, which the spare flops ({args.spare_flop}) "
                             "do not stand for")
        layout.masters[name] = args.spare_flop
    needed = collections.Counter(FUNCTIONS[layout.masters[name]] for name in gates + flops)
    available = collections.Counter()
    for master, names in spares.items():
        available[FUNCTIONS[master]] += len(names)
    with open(os.path.join(args.out, "mapping.rpt"), "w") as handle:
        handle.write("function\tneeded\tunused spares\n")
        for function in sorted(set(needed) | set(available)):
            handle.write(f"{function}\t{needed[function]}\t{available[function]}\n")
    print("patch by function: " + ", ".join(f"{function} {count}" for function, count in sorted(needed.items())))

    # Spares
    chosen, targets, places = assign_spares(layout, gates + flops, spares, result.positions)

    # A spare flop keeps its clock, reset and scan enable, which must carry what the new register's do
    value = result.functions.evaluate(layout, register_key)
    new_value = result.new_value
    for name in flops:
        spare = chosen[name]
        wanted = {pin: new_value(result.new.instances[name][pin]) for pin in ("CLK",)
                  if result.new.instances[name].get(pin)}
        wanted.update(result.flop_pins.get(name, {}))
        for pin, identity in wanted.items():
            if pin == "SCE":
                continue
            net = layout.instances[spare].get(pin)
            have = value(net) if net else None
            if have != identity:
                raise PatchError(f"{pin} of spare {spare} carries {result.functions.keys[have] if have is not None else None}, "
                                 f"register {name} needs {result.functions.keys[identity]}")

    # Edits with the spares in place of the patch cells. A used gate leaves its tie nets, a used
    # flop only on D, and a flop's output net stays the one that its scan chain already reads.
    renamed_nets = {}
    edits = []
    for name in gates:
        spare = chosen[name]
        for pin, net in sorted(layout.instances[spare].items()):
            if net is not None:
                edits.append(("disconnect", spare, pin))
                layout.disconnect(spare, pin)
    for name in flops:
        spare = chosen[name]
        edits.append(("disconnect", spare, "D"))
        layout.disconnect(spare, "D")
        output = layout.instances[spare].get("Q")
        if output is not None:
            renamed_nets[layout.instances[name]["Q"]] = output

    # Constants come from the nearest tie net of their kind with room, once the used spares have
    # left theirs
    ties = tie_nets(layout)
    for name in constants:
        net = next(net for pin, net in layout.instances[name].items() if net is not None)
        loads = [load for load in layout.loads.get(net, ()) if load[0] != "port"]
        place = centre([targets.get(load[0]) or layout.locations[load[0]] for load in loads])
        tie = nearest_tie(layout, ties, layout.masters[name], place, len(loads))
        renamed_nets[net] = tie
        for load in loads:
            layout.connect(load[0], load[1], tie)

    instance_names = dict(chosen)
    dropped = set(constants)
    for edit in patch.edits:
        kind = edit[0]
        if kind == "inst":
            continue
        if kind == "net":
            if edit[1] not in renamed_nets:
                edits.append(edit)
            continue
        if kind in ("remove", "delnet"):
            continue
        if kind not in ("connect", "disconnect"):
            raise PatchError(f"edit {edit} has no metal-only form")
        name = edit[1]
        if name in dropped:
            continue
        target = instance_names.get(name, name)
        if kind == "disconnect":
            edits.append(("disconnect", target, edit[2]))
            continue
        net = renamed_nets.get(edit[3], edit[3])
        if name in flops and edit[2] == "Q" and edit[3] in renamed_nets:
            continue
        edits.append(("connect", target, edit[2], net))

    # Gates that the change leaves dead keep their places, with their inputs on tie-low nets
    retired = []
    for name, (master, pins) in sorted(patch.swept.items()):
        cell = result.cells[master]
        inputs = [(pin, net) for pin, net in sorted(pins.items()) if net is not None and pin in cell.inputs]
        if not cell.outputs:
            continue
        layout.add_instance(name, master, {})
        for pin, net in inputs:
            tie = nearest_tie(layout, ties, "sg13g2_tielo", original.locations[name], 1)
            layout.connect(name, pin, tie)
            edits.append(("disconnect", name, pin))
            edits.append(("connect", name, pin, tie))
        retired.append(name)

    # Fanout of every net that the edits touch, tie nets included
    final = read_layout(args.layout)
    final.connect_graph(result.cells)
    touched, repairs = limit_fanout(final, edits, result.functions, set(chosen.values()), args.prefix,
                                    NEAR_UM * dbu)
    buffers = {repair[1] for repair in repairs if repair[0] == "buffer"}
    with open(os.path.join(args.out, "fanout_repairs.tsv"), "w") as handle:
        handle.write("repair\tpin or spare\tfull net\tnew net\tdistance um\n")
        for kind, what, net, target, gap in repairs:
            handle.write(f"{kind}\t{what}\t{net}\t{target}\t{gap / dbu:.1f}\n")
    worst = max(touched, key=lambda net: fanout(final, net))
    print(f"fanout: {sum(1 for repair in repairs if repair[0] == 'join')} patch pins moved to a net of the same "
          f"function, {len(buffers)} spare buffers; {len(touched)} touched nets, the largest {worst} with "
          f"{fanout(final, worst)} loads")

    with open(os.path.join(args.out, "edits.tsv"), "w") as handle:
        for edit in edits:
            handle.write("\t".join(str(field) for field in edit) + "\n")

    # Reports: spares used by function, and each one's distance from the centre of its fan-in
    used = collections.Counter(FUNCTIONS[layout.masters[name]] for name in gates + flops)
    if buffers:
        used["buffer"] += len(buffers)
    with open(os.path.join(args.out, "spares_used.rpt"), "w") as handle:
        handle.write("function\tused\tunused before\n")
        for function in sorted(set(used) | set(available)):
            handle.write(f"{function}\t{used[function]}\t{available[function]}\n")
        handle.write(f"total\t{sum(used.values())}\t{sum(available.values())}\n")
    rows = []
    for name in gates + flops:
        spare = chosen[name]
        fanin = fanin_places(layout, name, places)
        fanin_distance = distance(places[name], centre(fanin)) / dbu if fanin else 0.0
        rows.append((spare, FUNCTIONS[layout.masters[name]], name, places[name][0] / dbu, places[name][1] / dbu,
                     fanin_distance, distance(places[name], targets[name]) / dbu))
    rows.sort(key=lambda row: -row[5])
    with open(os.path.join(args.out, "spare_distances.tsv"), "w") as handle:
        handle.write("spare\tfunction\tpatch cell\tx_um\ty_um\tfrom fan-in centre um\tfrom fan-in and fan-out centre um\n")
        for row in rows:
            handle.write("\t".join([row[0], row[1], row[2], f"{row[3]:.2f}", f"{row[4]:.2f}", f"{row[5]:.1f}",
                                    f"{row[6]:.1f}"]) + "\n")
    with open(os.path.join(args.out, "spares.txt"), "w") as handle:
        handle.writelines(f"{spare}\n" for spare in sorted([chosen[name] for name in gates + flops] + list(buffers)))
    with open(os.path.join(args.out, "retired.txt"), "w") as handle:
        handle.writelines(f"{name}\n" for name in retired)
    with open(os.path.join(args.out, "scan_chains.tsv"), "w") as handle:
        handle.write("chain\tclock\tposition\tregister\n")
        for index, chain in enumerate(result.chains):
            for position, name in enumerate(chain):
                handle.write(f"{index}\t{result.roots[index]}\t{position}\t{name}\n")
    with open(os.path.join(args.out, "registers.tsv"), "w") as handle:
        handle.write("register\tspare\n")
        handle.writelines(f"{name}\t{chosen[name]}\n" for name in flops)
    distances = sorted(row[5] for row in rows)
    print(f"spares used: {sum(used.values())} ({', '.join(f'{f} {c}' for f, c in sorted(used.items()))}); "
          f"from the fan-in centre: median {distances[len(distances) // 2]:.1f} um, worst {distances[-1]:.1f} um; "
          f"{len(retired)} dead gates tied, {len(constants)} constants on tie nets")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_spares: {error}", file=sys.stderr)
        sys.exit(1)
