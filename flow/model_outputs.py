#!/usr/bin/env python3
"""Clock-to-output tables of a timing model retimed on its database, with the block's output nets

write_timing_model reads each output buffer's own table at the lumped load, so its delays and
transitions leave out the resistance of the net between the buffer and the port (two vias and
up to 60 um of wire, 40 to 70 ohms). Each output table is moved, at each of its loads, by the
difference between the database's timing at the port and the model as a timer reads it there.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_liberty as liberty  # noqa: E402

TABLES = {"cell_rise": ("delay", "rise"), "cell_fall": ("delay", "fall"),
          "rise_transition": ("transition", "rise"), "fall_transition": ("transition", "fall")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True, help="the model as write_timing_model wrote it")
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True, help="the corrected model")
    parser.add_argument("--work", required=True, help="folder for the timing session")
    parser.add_argument("--threads", default=os.environ.get("THREADS", "1"))
    arguments = parser.parse_args()

    try:
        arcs, indexes = liberty.model_arcs(liberty.read_liberty(arguments.liberty))
        loads = liberty.load_points(arcs)
        if not loads:
            raise liberty.LibertyError("no clock-to-output table")
        os.makedirs(arguments.work, exist_ok=True)
        report = os.path.join(arguments.work, "paths.txt")
        liberty.time_database(arguments.odb, arguments.corner, arguments.spef, arguments.sdc, arguments.work,
                              loads, arguments.threads, report, inputs=False)
        measured = liberty.read_report(report)
        text, moved, largest = retime(open(arguments.liberty).read(), arcs, measured)
    except (liberty.LibertyError, OSError, KeyError, IndexError, TypeError, ValueError) as error:
        print(f"FAIL {arguments.liberty}: {error}")
        return 1

    expected = sum(1 for key in arcs if key[0] in ("delay", "transition"))
    if moved != expected:
        print(f"FAIL {arguments.liberty}: {moved} of {expected} output table values retimed")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(text)
    for kind in ("delay", "transition"):
        shift, name = largest[kind]
        print(f"{arguments.corner} {kind}: largest shift {shift * 1000:.1f} ps ({name})")
    print(f"{arguments.out}: {moved} output table values retimed on the database")
    return 0


def retime(text, arcs, measured):
    """The model's text with every output table moved onto the database's values"""
    pin = None
    clock = None
    clock_to_output = False
    table = None
    index = None
    moved = 0
    largest = {"delay": (0.0, "none"), "transition": (0.0, "none")}
    lines = text.split("\n")
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin, clock, table = match.group(1), None, None
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            clock_to_output = match.group(1) == "rising_edge"
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\(template_\d+\)\s*\{", line)
        if match:
            table = match.group(1) if clock_to_output and match.group(1) in TABLES else None
            index = None
            continue
        if table is None:
            continue
        match = re.match(r'\s*index_1\("([^"]+)"\);', line)
        if match:
            index = liberty.numbers(match.group(1))
            continue
        match = re.match(r'(\s*)values\("([^"]+)"\);\s*$', line)
        if not match:
            continue
        if index is None or pin is None or clock is None:
            raise liberty.LibertyError(f"line {number + 1}: a table without its pin, clock or loads")
        kind, edge = TABLES[table]
        values = liberty.numbers(match.group(2))
        if len(values) != len(index):
            raise liberty.LibertyError(f"line {number + 1}: {len(values)} values for {len(index)} loads")
        shifted = []
        for load, value in zip(index, values):
            key = (kind, pin, clock, edge, f"{load:.5f}")
            if key not in measured:
                raise liberty.LibertyError(f"{kind} {pin} {edge} from {clock} at {load:.5f} pF is not in the database")
            shift = measured[key] - arcs[key]
            if abs(shift) > largest[kind][0]:
                largest[kind] = (abs(shift), f"{pin} {edge} at {load:.5f} pF")
            shifted.append(value + shift)
            moved += 1
        lines[number] = f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in shifted)}");'
        table = None
    return "\n".join(lines), moved, largest


if __name__ == "__main__":
    sys.exit(main())
