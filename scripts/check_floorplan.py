#!/usr/bin/env python3
"""Holds a placed acq_top database and the flow settings to the floorplan and scan targets.

Run with: openroad -python -exit scripts/check_floorplan.py PLACED.odb [--floorplan FLOORPLAN.odb]
"""

import argparse
import collections
import re
import sys

import odb

# Targets of the specification and the plan
UTILIZATION_PCT = 46.0
ASPECT = 1.5
HALO_UM = 40.0
ROW_KEEP_OUT_UM = 2.0
CHAINS = {"clk": 8, "pclk": 1}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
EDGES = [
    (re.compile(r"fe_"), "west"),
    (re.compile(r"(dm|gc)_"), "east"),
    (re.compile(r"(apb_|pclk$|presetn$)"), "north"),
    (re.compile(r"(clk$|rst_n$|scan_|test_mode$)"), "south"),
]
SYNC_FIRST_STAGE = re.compile(r"first_stage")
PAIR_GAP_UM = 200.0

results = []


def check(name, passed, detail):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def check_settings(settings):
    wanted = {
        "CORE_UTILIZATION": UTILIZATION_PCT,
        "CORE_ASPECT": ASPECT,
        "MACRO_HALO": HALO_UM,
        "SCAN_CHAINS_CLK": CHAINS["clk"],
        "SCAN_CHAINS_PCLK": CHAINS["pclk"],
    }
    for key, value in wanted.items():
        found = settings.get(key)
        passed = found is not None and abs(float(found) - value) < 1e-6
        check(f"settings/{key}", passed, f"{found} (target {value:g})")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"):
        found = settings.get(key)
        check(f"settings/{key}", found in SIGNAL_LAYERS, f"{found} (allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]})")


def frozen_die(settings):
    """The die's width and height fixed at RTL freeze, or None before the freeze."""
    width = settings.get("CORE_WIDTH")
    height = settings.get("CORE_HEIGHT")
    if not width and not height:
        return None
    return (float(width or 0.0) + 2.0 * float(settings.get("CORE_MARGIN_X") or 0.0),
            float(height or 0.0) + 2.0 * float(settings.get("CORE_MARGIN_Y") or 0.0))


def check_outline(block, floorplan, frozen):
    core = box_um(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    check("outline/aspect", abs(aspect - ASPECT) <= 0.01 * ASPECT,
          f"core {width:.2f} x {height:.2f} um, {aspect:.3f} (target {ASPECT})")
    if frozen is not None:
        # Once the outline is frozen, netlists after RTL freeze keep it, so their starting
        # utilization is a figure and the frozen die is the target.
        die = box_um(block, block.getDieArea())
        die_width = die[2] - die[0]
        die_height = die[3] - die[1]
        check("outline/frozen", abs(die_width - frozen[0]) <= 0.01 and abs(die_height - frozen[1]) <= 0.01,
              f"die {die_width:.2f} x {die_height:.2f} um (frozen at {frozen[0]:.2f} x {frozen[1]:.2f} um)")
    if floorplan is None:
        check("outline/utilization", False, "no floorplan database given")
        return
    start_core = box_um(floorplan, floorplan.getCoreArea())
    if start_core != core:
        check("outline/utilization", False, f"the floorplan's core {start_core} differs from {core}")
        return
    used = sum(area_um2(floorplan, inst.getMaster()) for inst in floorplan.getInsts())
    percent = 100.0 * used / (width * height)
    if frozen is None:
        check("outline/utilization", abs(percent - UTILIZATION_PCT) <= 0.5,
              f"{percent:.2f}% at the floorplan (target {UTILIZATION_PCT}%)")
    else:
        print(f"note: {percent:.2f}% at the floorplan on the frozen outline, sized at RTL freeze for "
              f"{UTILIZATION_PCT}%")
    placed = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts())
    print(f"note: {100.0 * placed / (width * height):.2f}% after placement")


def macro_list(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_side_box(block, inst, halo):
    """The keep-out on the three sides without pins, clipped to the core."""
    core = box_um(block, block.getCoreArea())
    x1, y1, x2, y2 = box_um(block, inst.getBBox())
    if inst.getOrient() == "MX":
        region = (x1 - halo, y1 - halo, x2 + halo, y2)
    else:
        region = (x1 - halo, y1, x2 + halo, y2 + halo)
    return (max(region[0], core[0]), max(region[1], core[1]), min(region[2], core[2]), min(region[3], core[3]))


def neighbour(block, inst, macros, above):
    """The nearest SRAM straight above or below, with the gap to it in um."""
    x1, y1, x2, y2 = box_um(block, inst.getBBox())
    best = None
    for other in macros:
        if other is inst:
            continue
        ox1, oy1, ox2, oy2 = box_um(block, other.getBBox())
        if ox1 >= x2 or x1 >= ox2:
            continue
        gap = oy1 - y2 if above else y1 - oy2
        if gap >= 0 and (best is None or gap < best[1]):
            best = (other, gap)
    return best


def check_macros(block):
    macros = macro_list(block)
    check("macros/count", len(macros) == 11, f"{len(macros)} SRAMs (target 11)")
    blockages = [(box_um(block, b.getBBox()), b.getMaxDensity(), b.isSoft()) for b in block.getBlockages()]
    cells = [(inst.getName(), box_um(block, inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]

    core = box_um(block, block.getCoreArea())
    for index, inst in enumerate(macros):
        box = box_um(block, inst.getBBox())
        clashes = [other.getName() for other in macros[index + 1:] if overlaps(box, box_um(block, other.getBBox()))]
        check(f"legal/{inst.getName()}", inst.isFixed() and contains(core, box) and not clashes,
              f"{'fixed' if inst.isFixed() else 'not fixed'}, {'inside' if contains(core, box) else 'outside'} the core"
              + (f", overlaps {', '.join(clashes)}" if clashes else ""))

    for inst in macros:
        name = inst.getName()
        orient = inst.getOrient()
        check(f"orientation/{name}", orient in ("R0", "MX"), f"{orient}, pins on the {'top' if orient == 'MX' else 'bottom'} edge")

        keep_out = pin_side_box(block, inst, HALO_UM)
        hard = any(contains(box, keep_out) for box, density, soft in blockages if density == 0 and not soft)
        intruders = [cell for cell, box in cells if overlaps(box, keep_out)]
        check(f"halo/{name}", hard and not intruders,
              f"{HALO_UM:g} um hard blockage {'present' if hard else 'missing'}, "
              f"{len(intruders)} cells inside{': ' + ', '.join(intruders[:3]) if intruders else ''}")

        # Rows, and with them the Metal1 rails and fill, stop short of the SRAM's own Metal1.
        x1, y1, x2, y2 = box_um(block, inst.getBBox())
        reach = (x1 - ROW_KEEP_OUT_UM, y1 - ROW_KEEP_OUT_UM, x2 + ROW_KEEP_OUT_UM, y2 + ROW_KEEP_OUT_UM)
        near = [row.getName() for row in block.getRows() if overlaps(box_um(block, row.getBBox()), reach)]
        check(f"rows/{name}", not near, f"no row within {ROW_KEEP_OUT_UM:g} um" if not near
              else f"{len(near)} rows within {ROW_KEEP_OUT_UM:g} um: {', '.join(near[:3])}")

        # Pins face a strip: an upright SRAM's lower neighbour is flipped, and the reverse
        below = neighbour(block, inst, macros, above=False)
        above = neighbour(block, inst, macros, above=True)
        facing = below if orient == "R0" else above
        if facing is not None and facing[1] <= PAIR_GAP_UM:
            other, gap = facing
            wanted = "MX" if orient == "R0" else "R0"
            check(f"facing/{name}", other.getOrient() == wanted,
                  f"pins face {other.getName()} ({other.getOrient()}) across {gap:.1f} um")
            if orient == "R0" and other.getOrient() == "MX":
                strip = box_um(block, other.getBBox())[3]
                region = (box_um(block, inst.getBBox())[0], strip, box_um(block, inst.getBBox())[2],
                          box_um(block, inst.getBBox())[1])
                partial = any(contains(box, region) and density > 0 for box, density, soft in blockages)
                check(f"strip/{name}", partial, f"partial blockage over the {gap:.1f} um strip "
                      f"{'present' if partial else 'missing'}")
        else:
            back = above if orient == "R0" else below
            check(f"facing/{name}", back is None or back[1] > HALO_UM or back[0].getOrient() == orient,
                  "pins face the lane logic")

    # Lanes: azimuth north, sum middle, elevation south; capture west of the coherent column
    def centre(pattern):
        found = [inst for inst in macros if re.fullmatch(pattern, inst.getName())]
        if len(found) != 1:
            return None
        x1, y1, x2, y2 = box_um(block, found[0].getBBox())
        return ((x1 + x2) / 2, (y1 + y2) / 2)

    for column, names in (
        ("capture", [r"u_capture\.u_el_pong\..*", r"u_capture\.u_sum_pong\..*", r"u_capture\.u_az_pong\..*"]),
        ("coherent", [r"u_coherent_el\..*", r"u_coherent_sum\..*", r"u_coherent_az\..*"]),
    ):
        centres = [centre(pattern) for pattern in names]
        ordered = None not in centres and centres[0][1] < centres[1][1] < centres[2][1]
        check(f"lanes/{column}", ordered, "elevation south, sum middle, azimuth north" if ordered else f"{centres}")
    capture = centre(r"u_capture\.u_sum_ping\..*")
    coherent = centre(r"u_coherent_sum\..*")
    check("lanes/columns", capture is not None and coherent is not None and capture[0] < coherent[0],
          "capture column west of the coherent column")


def check_pins(block):
    die = box_um(block, block.getDieArea())
    wrong = []
    layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            pin_layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check(f"supply_pins/{name}", pin_layers == {SUPPLY_PIN_LAYER}, f"on {sorted(pin_layers)}")
            continue
        expected = next((side for pattern, side in EDGES if pattern.match(name)), None)
        pins = bterm.getBPins()
        if expected is None or not pins:
            wrong.append(f"{name} (no edge or unplaced)")
            continue
        x1, y1, x2, y2 = box_um(block, pins[0].getBBox())
        sides = {"west": x1 <= die[0] + 0.01, "east": x2 >= die[2] - 0.01,
                 "south": y1 <= die[1] + 0.01, "north": y2 >= die[3] - 0.01}
        if not sides[expected]:
            wrong.append(f"{name} not on the {expected} edge")
        layers.update(box.getTechLayer().getName() for box in pins[0].getBoxes())
        if name == "clk":
            middle = (die[0] + die[2]) / 2
            check("pins/clk", abs((x1 + x2) / 2 - middle) <= 0.02 * (die[2] - die[0]),
                  f"at x = {(x1 + x2) / 2:.2f} um, the middle is {middle:.2f} um")
    check("pins/edges", not wrong, "every port on its interface edge" if not wrong else "; ".join(wrong[:5]))
    check("pins/layers", layers <= set(SIGNAL_LAYERS), f"on {sorted(layers)}")


def check_layers(block):
    tech = block.getDataBase().getTech()
    routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    by_level = {layer.getRoutingLevel(): layer.getName() for layer in routing}
    low = by_level.get(block.getMinRoutingLayer())
    high = by_level.get(block.getMaxRoutingLayer())
    check("layers/signal", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
          f"signals routed on {low} to {high}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        used = set()
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                used.add(wire.getTechLayer().getName())
        check(f"layers/{net.getName()}", "TopMetal2" not in used and SUPPLY_PIN_LAYER in used,
              f"grid on {sorted(used)}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    for _ in range(32):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        following = None
        for pin in ("CLK", "A"):
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                following = iterm.getNet()
                break
        if following is None:
            return None
        net = following
    return None


def scan_loads(net):
    """SCD pins and scan_out ports reached from a net, through buffers only."""
    found = []
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SCD":
                found.append(iterm)
            elif master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
                output = inst.findITerm("X")
                if output is not None:
                    nets.append(output.getNet())
    return found


def check_scan(block):
    registers = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    chained = {}
    lengths = {}
    problems = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        start = block.findBTerm(f"scan_in[{index}]")
        end_name = f"scan_out[{index}]"
        net = start.getNet()
        chain = []
        while True:
            loads = scan_loads(net) if net is not None else []
            if len(loads) != 1:
                problems.append(f"chain {index} splits or stops after {len(chain)} registers ({len(loads)} scan loads)")
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                if load.getName() != end_name:
                    problems.append(f"chain {index} ends on {load.getName()}")
                break
            inst = load.getInst()
            if inst.getName() in chained or len(chain) > len(registers):
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            chained[inst.getName()] = index
            chain.append(inst)
            net = inst.findITerm("Q").getNet()
        roots = {clock_root(inst.findITerm("CLK").getNet()) for inst in chain}
        lengths.setdefault(tuple(sorted(str(root) for root in roots)), []).append(len(chain))
        if len(roots) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(str(root) for root in roots)}")
        if chain and SYNC_FIRST_STAGE.search(chain[-1].getName()):
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1].getName()}")
        for position, inst in enumerate(chain[:-1]):
            if SYNC_FIRST_STAGE.search(inst.getName()):
                successor = chain[position + 1]
                d_net = successor.findITerm("D").getNet()
                if d_net is None or d_net.getName() != inst.findITerm("Q").getNet().getName():
                    problems.append(f"synchronizer stage {inst.getName()} shifts into {successor.getName()}")
        index += 1

    check("scan/connected", not problems, "every chain runs from scan_in to scan_out" if not problems
          else "; ".join(problems[:4]))
    missing = registers - set(chained)
    check("scan/coverage", not missing, f"{len(chained)} of {len(registers)} scan registers on chains"
          + (f", missing {sorted(missing)[:3]}" if missing else ""))
    for clock, count in CHAINS.items():
        found = lengths.get((clock,), [])
        balanced = bool(found) and max(found) - min(found) <= 2
        check(f"scan/{clock}", len(found) == count and balanced,
              f"{len(found)} chains (target {count}), lengths {min(found) if found else 0} to {max(found) if found else 0}")
    others = [key for key in lengths if key not in {(clock,) for clock in CHAINS}]
    check("scan/domains", not others, "one clock a chain" if not others else f"chains on {others}")


# Spares

SPARE_GATE = re.compile(r"spare_(?P<group>(?P<region>.+)_\d+)_(?P<function>[a-z0-9]+)_\d+$")
SPARE_FLOP = re.compile(r"spare_(?P<region>.+)_flop_\d+$")


def pairs(text):
    words = text.split()
    return dict(zip(words[0::2], words[1::2]))


def centre(block, inst):
    x1, y1, x2, y2 = box_um(block, inst.getBBox())
    return ((x1 + x2) / 2, (y1 + y2) / 2)


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[int(round(fraction * (len(ordered) - 1)))]


def glob(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


def spare_regions(block, settings):
    """Each fine region as the flow draws it: the middle of its cone's placed registers, widened."""
    low = float(settings["SPARE_PERCENTILE"]) / 100.0
    margin = float(settings["SPARE_REGION_MARGIN"])
    core = box_um(block, block.getCoreArea())
    regions = {}
    for region in settings["SPARE_REGIONS"].split():
        patterns = [glob(p) for p in settings[f"SPARE_CONE_{region.upper()}"].split()]
        points = [box_um(block, inst.getBBox())[:2] for inst in block.getInsts()
                  if any(p.fullmatch(inst.getName()) for p in patterns)]
        if not points:
            regions[region] = None
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        regions[region] = (max(core[0], percentile(xs, low) - margin), max(core[1], percentile(ys, low) - margin),
                           min(core[2], percentile(xs, 1 - low) + margin), min(core[3], percentile(ys, 1 - low) + margin))
    return regions


def trace_back(net, through):
    """The net reached from a pin's net back through buffers (and, for through='clock', nothing
    else), with the cells passed."""
    passed = []
    for _ in range(64):
        if net is None:
            return None, passed
        if any(b.getIoType() == "INPUT" for b in net.getBTerms()):
            return net, passed
        source = driver(net)
        if source is None:
            return net, passed
        inst = source.getInst()
        master = inst.getMaster().getName()
        if not (master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate")):
            return net, passed
        passed.append(inst)
        net = inst.findITerm("A").getNet()
    return None, passed


def core_reset_net(block, settings):
    """The net beside the core's reset synchronizer that resets the most registers, followed
    through the buffers of its tree back to its source."""
    pattern = glob(settings["SPARE_CORE_RESET"])
    found = [inst for inst in block.getInsts() if pattern.fullmatch(inst.getName())]
    if len(found) != 1:
        return None
    first = found[0].findITerm("Q").getNet()
    candidates = [first] + [out.getNet() for iterm in first.getITerms() if iterm.isInputSignal()
                            for out in iterm.getInst().getITerms() if out.isOutputSignal() and out.getNet() is not None]
    return candidates


def check_spares(block, settings):
    masters = pairs(settings["SPARE_MASTERS"])
    functions = {master: function for function, master in masters.items()}
    mix = {function: int(count) for function, count in pairs(settings["SPARE_GROUP"]).items()}
    pitches = {region: float(pitch) for region, pitch in pairs(settings["SPARE_PITCH"]).items()}
    flop_counts = {region: int(count) for region, count in pairs(settings["SPARE_FLOPS"]).items()}
    east_limit = float(settings["SPARE_FLOP_EAST_LIMIT"])
    tie_fanout = int(settings["TIE_FANOUT"])

    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    check("spares/present", bool(spares), f"{len(spares)} spare cells")
    if not spares:
        return

    # Keep-outs: every blockage, SRAM and SRAM halo
    keep_outs = [(f"blockage at {tuple(round(v) for v in box_um(block, b.getBBox()))}", box_um(block, b.getBBox()))
                 for b in block.getBlockages()]
    for inst in macro_list(block):
        keep_outs.append((inst.getName(), box_um(block, inst.getBBox())))
        keep_outs.append((f"halo of {inst.getName()}", pin_side_box(block, inst, HALO_UM)))
    inside = []
    for inst in spares:
        box = box_um(block, inst.getBBox())
        for name, keep_out in keep_outs:
            if overlaps(box, keep_out):
                inside.append(f"{inst.getName()} in {name}")
                break
    check("spares/keep-out", not inside, "no spare in an SRAM, halo, strip or channel" if not inside
          else f"{len(inside)} spares in keep-outs: {'; '.join(inside[:3])}")

    # Masters, the mix of every group, ties and dont_touch
    groups = {}
    flops = []
    wrong = []
    for inst in spares:
        name = inst.getName()
        function = functions.get(inst.getMaster().getName())
        flop = SPARE_FLOP.fullmatch(name)
        gate = SPARE_GATE.fullmatch(name)
        if flop and function == "flop":
            flops.append((inst, flop.group("region")))
        elif gate and gate.group("function") == function:
            groups.setdefault((gate.group("group"), gate.group("region")), []).append((inst, function))
        else:
            wrong.append(f"{name} ({inst.getMaster().getName()})")
    mixes = []
    for (group, region), members in groups.items():
        counts = collections.Counter(function for _, function in members)
        for function, count in mix.items():
            if counts[function] != count:
                mixes.append(f"{group} has {counts[function]} {function} (plan {count})")
        if counts["tielo"] < 1 or counts["tiehi"] < 1:
            mixes.append(f"{group} lacks a tie cell")
    check("spares/names", not wrong, f"{len(spares)} spares named by group and function" if not wrong
          else f"{len(wrong)} spares whose name and master disagree: {', '.join(wrong[:3])}")
    check("spares/mix", not mixes, f"{len(groups)} groups, each with the planned mix" if not mixes
          else "; ".join(mixes[:3]))

    untied = []
    loose = []
    for (group, region), members in groups.items():
        for inst, function in members:
            if not inst.isDoNotTouch():
                loose.append(inst.getName())
            if function in ("tielo", "tiehi"):
                net = inst.findITerm("L_LO" if function == "tielo" else "L_HI").getNet()
                if net is not None:
                    loads = [i for i in net.getITerms() if i.isInputSignal()]
                    if len(loads) > tie_fanout:
                        untied.append(f"{inst.getName()} ties {len(loads)} pins")
                continue
            if function == "diode":
                continue
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                net = iterm.getNet()
                source = driver(net) if net is not None else None
                if source is None or not source.getInst().getName().startswith(f"spare_{group}_tie"):
                    untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("spares/ties", not untied, "every spare gate input on a tie cell of its group, within the fanout limit"
          if not untied else f"{len(untied)} faults: {', '.join(untied[:3])}")
    check("spares/dont_touch", not loose, "gates and ties kept" if not loose
          else f"{len(loose)} spare gates or ties without dont_touch: {', '.join(loose[:3])}")

    # Pitch by region: every point of a fine region, and of the core for the coarse grid, where a
    # group could stand lies within one pitch of a spare group.
    centres = {}
    for (group, region), members in groups.items():
        points = [centre(block, inst) for inst, _ in members]
        centres.setdefault(region, []).append((sum(p[0] for p in points) / len(points),
                                               sum(p[1] for p in points) / len(points)))
    # A group needs its keep-out margin and half its width on every side.
    margin = float(settings["SPARE_KEEP_OUT_MARGIN"]) + float(settings["SPARE_GROUP_WIDTH"]) / 2
    clearances = [(k[0] - margin, k[1] - margin, k[2] + margin, k[3] + margin) for _, k in keep_outs]
    core = box_um(block, block.getCoreArea())
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]

    def usable(x, y):
        point = (x, y, x, y)
        return (not any(overlaps(point, k) or (k[0] <= x <= k[2] and k[1] <= y <= k[3]) for k in clearances)
                and any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rows))

    def coverage(name, box, points, pitch, step):
        worst = 0.0
        where = None
        x = box[0] + step / 2
        while x < box[2]:
            y = box[1] + step / 2
            while y < box[3]:
                if usable(x, y):
                    distance = min((((x - px) ** 2 + (y - py) ** 2) ** 0.5 for px, py in points), default=float("inf"))
                    if distance > worst:
                        worst, where = distance, (x, y)
                y += step
            x += step
        check(f"spares/pitch/{name}", worst <= pitch,
              f"{len(points)} groups, farthest usable point {worst:.0f} um from a group"
              + (f" at ({where[0]:.0f}, {where[1]:.0f})" if where else "") + f" (pitch {pitch:g} um)")

    regions = spare_regions(block, settings)
    for region, box in regions.items():
        if box is None:
            check(f"spares/pitch/{region}", False, "no placed register matches the region's cone")
            continue
        coverage(region, box, centres.get(region, []), pitches[region], 10.0)
    every = [point for points in centres.values() for point in points]
    coverage("coarse", core, every, pitches["coarse"], 40.0)

    # Spare flops: ungated clk, the core's synchronized reset, tied D, scan enable, and their count
    # and place by region
    reset_sources = core_reset_net(block, settings)
    faults = []
    by_region = collections.Counter()
    for inst, region in flops:
        by_region[region] += 1
        name = inst.getName()
        x1, _, x2, _ = box_um(block, inst.getBBox())
        if x2 > east_limit:
            faults.append(f"{name} reaches x = {x2:.0f} um, east of {east_limit:g}")
        if inst.isDoNotTouch():
            faults.append(f"{name} carries dont_touch")
        clock, passed = trace_back(inst.findITerm("CLK").getNet(), "clock")
        if clock is None or not any(b.getName() == "clk" and b.getIoType() == "INPUT" for b in clock.getBTerms()):
            stop = driver(clock).getInst().getName() if clock is not None and driver(clock) else "nothing"
            faults.append(f"{name} is not clocked from clk through buffers alone (stops at {stop})")
        reset, _ = trace_back(inst.findITerm("RESET_B").getNet(), "reset")
        if reset_sources is None:
            faults.append(f"{name}: SPARE_CORE_RESET matches no single register")
        elif reset is None or reset.getName() not in {net.getName() for net in reset_sources}:
            stop = driver(reset).getInst().getName() if reset is not None and driver(reset) else "nothing"
            faults.append(f"{name} is not reset from the core's synchronized reset (driven by {stop})")
        data = inst.findITerm("D").getNet()
        source = driver(data) if data is not None else None
        if source is None or not source.getInst().getMaster().getName().startswith("sg13g2_tie"):
            faults.append(f"{name} has its D on no tie cell")
        enable, _ = trace_back(inst.findITerm("SCE").getNet(), "scan")
        if enable is None or not any(b.getName() == "scan_en" for b in enable.getBTerms()):
            faults.append(f"{name} has its SCE off scan_en")
    for region in set(flop_counts) | set(by_region):
        if by_region[region] != flop_counts.get(region, 0):
            faults.append(f"{by_region[region]} spare flops in {region} (plan {flop_counts.get(region, 0)})")
    check("spares/flops", not faults, f"{len(flops)} spare flops, each on the ungated clk net, the core's "
          f"synchronized reset, a tie and scan_en, west of x = {east_limit:g} um" if not faults
          else f"{len(faults)} faults: {'; '.join(faults[:3])}")


def check_revision_code(block, settings):
    """Eight tie-high and tie-low pairs, each side by side in one row and fixed."""
    pattern = glob(settings["REVISION_CODE_CELLS"])
    cells = [inst for inst in block.getInsts() if pattern.fullmatch(inst.getName())]
    bits = {}
    for inst in cells:
        match = re.search(r"bits\\?\[(\d+)\\?\]\.u_(high|low)$", inst.getName())
        if match:
            bits.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    faults = []
    if sorted(bits) != list(range(8)) or any(len(pair) != 2 for pair in bits.values()):
        faults.append(f"{len(cells)} cells match {settings['REVISION_CODE_CELLS']}, not eight pairs")
    for bit, pair in sorted(bits.items()):
        if len(pair) != 2:
            continue
        high = box_um(block, pair["high"].getBBox())
        low = box_um(block, pair["low"].getBBox())
        touching = abs(high[1] - low[1]) < 0.01 and (abs(high[2] - low[0]) < 0.01 or abs(low[2] - high[0]) < 0.01)
        if not touching:
            faults.append(f"bit {bit}: its cells are not side by side in one row")
        for inst in pair.values():
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
            if not inst.isDoNotTouch():
                faults.append(f"{inst.getName()} carries no dont_touch")
    check("revision/pairs", not faults, "eight pairs, each side by side, fixed and kept" if not faults
          else "; ".join(faults[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed")
    parser.add_argument("--floorplan", help="the floorplan checkpoint, for the starting utilization")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--flow-settings", default="flow/config.mk",
                        help="the flow's settings, for the spares where --settings leaves them out")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    check_settings(settings)
    block = load(args.placed)
    check_outline(block, load(args.floorplan) if args.floorplan else None, frozen_die(settings))
    check_macros(block)
    check_pins(block)
    check_layers(block)
    check_scan(block)
    spare_settings = read_settings(args.flow_settings)
    spare_settings.update(settings)
    check_spares(block, spare_settings)
    check_revision_code(block, spare_settings)

    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
