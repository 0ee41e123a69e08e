#!/usr/bin/env python3
"""Compare a timing model (Liberty) of acq_top with timing of its own database at the same corner.

openroad times the database with the corner's libraries and parasitics under the model's own
conditions (no source latency, uncertainty or derate, each port timed from zero) and writes the
paths as JSON reports. Every setup and hold constraint at an input and every clock-to-output arc
at each of its table's loads must agree within the tolerance.

A clock-to-output table is indexed by the whole load on the block's output buffer, and the pin's
capacitance holds the block's own output net, which a timer adds to the load outside. Each load
of the table is therefore set on the database's port, and the model is read, as a timer reads it,
at that load plus the pin's capacitance.
"""

import argparse
import json
import os
import re
import subprocess
import sys

# A value agrees when it is within 10 ps, or within 2% of the database's figure where that is more.
TOLERANCE_NS = 0.010
TOLERANCE_FRACTION = 0.02

SESSION = r"""
source flow/common.tcl
suppress_message STA 1010
set ::clock_tree_built 1
read_db {odb}
read_timing_libraries {corner}
source $platform/setRC.tcl
read_spef -corner {corner} {spef}
set ::MODE func
read_sdc {sdc}
read_spef -corner {corner} {spef}

# The model's conditions
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
foreach side {{-early -late}} {{
    foreach kind {{-cell_delay -net_delay}} {{
        set_timing_derate $side $kind 1.0
    }}
}}

# Clocks, and the inputs that are no clock source
set handle [open {report} w]
set sources {{}}
foreach clock [all_clocks] {{
    foreach source [get_property $clock sources] {{
        lappend sources [get_full_name $source]
    }}
    puts $handle "clock [get_name $clock] [get_property $clock period]"
}}
close $handle
set inputs {{}}
foreach port [all_inputs] {{
    if {{[get_full_name $port] ni $sources}} {{
        lappend inputs $port
    }}
}}

# Each report follows a line that names what it answers.
proc query {{text}} {{
    set handle [open {report} a]
    puts $handle "query $text"
    close $handle
}}

"""

SESSION_INPUTS = r"""
# Setup and hold at each input, from each clock to the same clock
foreach clock [all_clocks] {{
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {{
        foreach edge {{rise fall}} {{
            query "input [get_full_name $port] [get_name $clock] $edge"
            report_checks -${{edge}}_from $port -to $clock -path_delay min_max -group_path_count 100 \
                -endpoint_path_count 1 -format json >> {report}
        }}
    }}
}}

"""

SESSION_OUTPUTS = r"""
# Clock to output at each load, each clock's output delay replacing the other's
# A port load changed after the SPEF is not seen on its net, so the SPEF is read again after
# each load.
foreach load {{{loads}}} {{
    set_load $load [all_outputs]
    read_spef -corner {corner} {spef}
    foreach clock [all_clocks] {{
        set_output_delay 0 -clock $clock [all_outputs]
        foreach edge {{rise fall}} {{
            query "output [get_name $clock] $edge $load"
            report_checks -from $clock -${{edge}}_to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -format json >> {report}
        }}
    }}
}}
"""


class LibertyError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)')
    position = 0
    tokens = []
    while True:
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip():
                raise LibertyError(f"unreadable text at character {position}")
            return tokens
        tokens.append(match.group(1))
        position = match.end()


def parse_group_body(tokens, index):
    """Statements up to the closing brace: (attributes, groups), and the index after the brace."""
    attributes = []
    groups = []
    while True:
        if index >= len(tokens):
            raise LibertyError("the file ends inside a group")
        token = tokens[index]
        if token == "}":
            return attributes, groups, index + 1
        name = token
        index += 1
        if tokens[index] == ":":
            # The timer's writer ends some simple attributes with the line, without a semicolon.
            value = tokens[index + 1]
            if value in ("{", "}", ";", ":", "(", ")"):
                raise LibertyError(f"attribute {name} has no value")
            index += 2
            if tokens[index] == ";":
                index += 1
            attributes.append((name, value.strip('"')))
        elif tokens[index] == "(":
            arguments = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                body_attributes, body_groups, index = parse_group_body(tokens, index + 1)
                groups.append({"type": name, "arguments": arguments,
                               "attributes": body_attributes, "groups": body_groups})
            elif index < len(tokens) and tokens[index] == ";":
                attributes.append((name, arguments))
                index += 1
            else:
                attributes.append((name, arguments))
        else:
            raise LibertyError(f"statement {name} is neither an attribute nor a group")


def read_liberty(path):
    tokens = tokenize(open(path).read())
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise LibertyError("no library group")
    end = tokens.index(")")
    if tokens[end + 1] != "{":
        raise LibertyError("library group has no body")
    attributes, groups, index = parse_group_body(tokens, end + 2)
    if index != len(tokens):
        raise LibertyError("text after the library group")
    return {"attributes": attributes, "groups": groups}


def attribute(group, name):
    for key, value in group["attributes"]:
        if key == name:
            return value
    return None


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def interpolate(axis, values, point):
    """A table's value at a point, linear between its indexes and beyond its ends, as timers read it"""
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and point >= axis[segment + 1]:
        segment += 1
    fraction = (point - axis[segment]) / (axis[segment + 1] - axis[segment])
    return values[segment] + fraction * (values[segment + 1] - values[segment])


def table_values(group):
    """(loads, values) of a table group: a scalar has no loads."""
    values = None
    loads = None
    for key, value in group["attributes"]:
        if key == "values":
            values = [number for row in value for number in numbers(row)]
        elif key == "index_1":
            loads = numbers(value[0])
    if values is None:
        raise LibertyError(f"table {group['type']} has no values")
    if loads is not None and len(loads) != len(values):
        raise LibertyError(f"table {group['type']} has {len(values)} values for {len(loads)} loads")
    return loads, values


def model_arcs(library):
    """{(kind, port, clock, edge, load): value} from the model's one cell, and the load at which
    each table was read"""
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library, not one")
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append((group, None))
        elif group["type"] == "bus":
            pins.extend((member, attribute(group, "capacitance")) for member in group["groups"]
                        if member["type"] == "pin")
    arcs = {}
    indexes = {}
    for pin, bus_capacitance in pins:
        port = pin["arguments"][0]
        capacitance = attribute(pin, "capacitance") or bus_capacitance or "0"
        capacitance = float(capacitance)
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                raise LibertyError(f"pin {port} holds a {timing['type']} group")
            clock = attribute(timing, "related_pin")
            kind = attribute(timing, "timing_type")
            tables = {table["type"]: table for table in timing["groups"]}
            if not tables:
                raise LibertyError(f"pin {port} has a {kind} arc without tables")
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" not in tables:
                        continue
                    loads, values = table_values(tables.pop(f"{edge}_constraint"))
                    if loads is not None or len(values) != 1:
                        raise LibertyError(f"{port} {kind} is not a scalar")
                    arcs[(kind.split("_")[0], port, clock, edge, None)] = values[0]
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    for table, name in ((f"cell_{edge}", "delay"), (f"{edge}_transition", "transition")):
                        if table not in tables:
                            continue
                        loads, values = table_values(tables.pop(table))
                        if loads is None:
                            raise LibertyError(f"{port} {table} has no load index")
                        for load in loads:
                            key = (name, port, clock, edge, f"{load:.5f}")
                            arcs[key] = interpolate(loads, values, load + capacitance)
                            indexes[key] = load + capacitance
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = {}
            else:
                raise LibertyError(f"pin {port} has a timing type {kind} that is not compared")
            if tables:
                raise LibertyError(f"pin {port} {kind} holds tables that are not compared: {', '.join(tables)}")
    return arcs, indexes


def load_points(arcs):
    return sorted({float(key[4]) for key in arcs if key[0] == "delay"})


def read_report(path):
    """{(kind, port, clock, edge, load): value} from the session's report"""
    clocks = {}
    measured = {}
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line.strip():
            continue
        fields = line.split()
        if fields[0] == "clock" and len(fields) == 3:
            clocks[fields[1]] = float(fields[2])
            continue
        if fields[0] != "query":
            raise LibertyError(f"unparsed report line {index}: {line}")
        document = []
        while index < len(lines) and not lines[index].startswith("query "):
            document.append(lines[index])
            index += 1
        text = "\n".join(document).strip()
        if not text:
            raise LibertyError(f"report line {index}: no result for {line}")
        if text == "No paths found.":
            continue
        try:
            checks = json.loads(text)["checks"]
        except (ValueError, KeyError) as error:
            raise LibertyError(f"report for {line}: not a JSON path report ({error})")
        if fields[1] == "input":
            port, clock, edge = fields[2:5]
            for check in checks:
                if check["type"] not in ("check", "path_delay"):
                    continue
                if check.get("source_clock") != clock or check.get("target_clock") != clock:
                    raise LibertyError(f"{line}: a path between other clocks")
                if check.get("target_clock_edge") != "rise" or check.get("crpr", 0.0) != 0.0:
                    raise LibertyError(f"{line}: a falling capture edge or a common path credit")
                kind = "setup" if check["path_type"] == "max" else "hold"
                if check["type"] == "path_delay":
                    # The reset pins' maximum delay ignores the clock latency, while the model
                    # keeps the recovery check of the synchronizer against the tree's latency.
                    if not check.get("target_clock_path") or kind != "setup":
                        raise LibertyError(f"{line}: a maximum delay to {check['endpoint']} without its clock path")
                    latency = check["target_clock_path"][-1]["arrival"]
                    value = check["data_arrival_time"] - latency + check["margin"]
                elif kind == "setup":
                    value = check["data_arrival_time"] - check["required_time"] + clocks[clock] * 1e-9
                else:
                    value = check["required_time"] - check["data_arrival_time"]
                key = (kind, port, clock, edge, None)
                measured[key] = max(measured.get(key, value * 1e9), value * 1e9)
        elif fields[1] == "output":
            clock, edge, load = fields[2], fields[3], f"{float(fields[4]):.5f}"
            for check in checks:
                if check["type"] != "output_delay" or check.get("source_clock") != clock:
                    continue
                port = check["endpoint"]
                measured[("delay", port, clock, edge, load)] = check["data_arrival_time"] * 1e9
                measured[("transition", port, clock, edge, load)] = check["source_path"][-1]["slew"] * 1e9
        else:
            raise LibertyError(f"unparsed report line {index}: {line}")
    return measured


def time_database(odb, corner, spef, sdc, out, loads, threads, report, inputs=True):
    """Writes the database's paths under the model's conditions to report, inputs first"""
    script = os.path.join(out, "paths.tcl")
    if os.path.exists(report):
        os.remove(report)

    # The session sets its own port delays. The SDC's come out first, because a delay that
    # counts from a reference pin can be neither replaced nor removed once it is set.
    constraints = os.path.join(out, "constraints.sdc")
    kept = []
    for number, line in enumerate(open(sdc), 1):
        if re.match(r"\s*set_(input|output)_delay\b", line):
            if line.rstrip().endswith("\\"):
                raise LibertyError(f"{sdc}:{number}: a port delay continues on the next line")
            continue
        kept.append(line)
    with open(constraints, "w") as handle:
        handle.writelines(kept)

    text = SESSION + (SESSION_INPUTS if inputs else "") + SESSION_OUTPUTS
    with open(script, "w") as handle:
        handle.write(text.format(odb=odb, corner=corner, spef=spef, sdc=constraints, report=report,
                                 loads=" ".join(f"{load:g}" for load in loads)))
    environment = dict(os.environ, STAGE_DIR=out, THREADS=str(threads))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               "-log", os.path.join(out, "paths.log"), script]
    result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.exists(report):
        raise LibertyError(f"openroad stopped with exit code {result.returncode}; see {out}/paths.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default=os.environ.get("THREADS", "1"))
    parser.add_argument("--paths", help="the path report of an earlier session on the same database, read in place of a new one")
    arguments = parser.parse_args()

    try:
        arcs, indexes = model_arcs(read_liberty(arguments.liberty))
    except (LibertyError, OSError, IndexError, KeyError, ValueError) as error:
        print(f"FAIL {arguments.liberty}: {error}")
        return 1
    if not arcs:
        print(f"FAIL {arguments.liberty}: no timing arcs")
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    report = arguments.paths or os.path.join(arguments.out, "paths.txt")
    if not arguments.paths:
        try:
            time_database(arguments.odb, arguments.corner, arguments.spef, arguments.sdc, arguments.out,
                          load_points(arcs), arguments.threads, report)
        except LibertyError as error:
            print(f"FAIL {error}")
            return 1
    try:
        measured = read_report(report)
    except (LibertyError, OSError, KeyError, IndexError, TypeError, ValueError) as error:
        print(f"FAIL {report}: {error}")
        return 1

    failures = []
    worst = {}
    for key in sorted(set(arcs) | set(measured), key=str):
        kind, port, clock, edge, load = key
        name = f"{kind} {port} {edge} from {clock}" + (f" at {load} pF" if load else "")
        if key not in measured:
            failures.append(f"{name}: in the Liberty, not in the database")
            continue
        if key not in arcs:
            failures.append(f"{name}: missing from the Liberty ({measured[key]:.4f} ns in the database)")
            continue
        difference = arcs[key] - measured[key]
        allowed = max(TOLERANCE_NS, TOLERANCE_FRACTION * abs(measured[key]))
        if abs(difference) > worst.get(kind, (0.0, ""))[0]:
            worst[kind] = (abs(difference), name)
        if abs(difference) > allowed:
            table = f" (table at {indexes[key]:.5f} pF)" if key in indexes else ""
            failures.append(f"{name}: Liberty {arcs[key]:.4f} ns{table}, database {measured[key]:.4f} ns")

    for kind in ("setup", "hold", "delay", "transition"):
        count = sum(1 for key in arcs if key[0] == kind)
        difference, name = worst.get(kind, (0.0, "none"))
        print(f"{arguments.corner} {kind}: {count} values, largest difference {difference * 1000:.1f} ps ({name})")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{arguments.liberty}: {len(failures)} of {len(set(arcs) | set(measured))} values disagree or are missing")
        return 1
    print(f"{arguments.liberty}: all {len(arcs)} values agree with the database within "
          f"{TOLERANCE_NS * 1000:.0f} ps or {TOLERANCE_FRACTION:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
