#!/usr/bin/env python3
"""Picture of the routed clock nets of a DEF, one colour a layer, with the SRAM outlines."""

import argparse
import re
import subprocess
import sys

COLOURS = {"Metal1": "#999999", "Metal2": "#2e9e3e", "Metal3": "#2f6fd6", "Metal4": "#e08a00", "Metal5": "#d0202c"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print("CLOCK-PICTURE FAIL: " + message)
    sys.exit(1)


def read_def(path):
    """Die box, SRAM boxes and the clock nets' wire segments (layer, x1, y1, x2, y2) in DEF units."""
    die = None
    macros = []
    segments = []
    section = None
    clock = False
    statement = []
    sizes = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (values[0], values[1], values[2], values[3])
            elif re.match(r"^(COMPONENTS|NETS)\s", text):
                section = text.split()[0]
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "COMPONENTS" and text.startswith("- ") and "RM_IHPSG13" in text:
                placed = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if placed:
                    macros.append((text.split()[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))
            elif section == "NETS":
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                if "+ USE CLOCK" not in whole:
                    continue
                for part in re.split(r"\+ ROUTED|\bNEW\b", whole)[1:]:
                    words = part.split()
                    if not words or words[0] not in COLOURS:
                        continue
                    points = POINT.findall(part.split("RECT")[0])
                    previous = None
                    for x, y in points:
                        if previous is None:
                            current = (int(x), int(y))
                        else:
                            current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                            segments.append((words[0],) + previous + current)
                        previous = current
    if die is None:
        fail("{} has no DIEAREA".format(path))
    if not segments:
        fail("{} has no routed clock net".format(path))
    return die, macros, segments, sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="SRAM LEFs for their sizes")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    die, macros, segments, _ = read_def(args.def_file)
    units = 1000
    sizes = {}
    for path in args.lef:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))

    scale = args.width / float(die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))

    def x(value):
        return (value - die[0]) * scale

    def y(value):
        return height - (value - die[1]) * scale

    lines = ["viewbox 0 0 {} {}".format(args.width, height), "fill white", "rectangle 0 0 {} {}".format(args.width, height)]
    lines += ["fill #dddddd", "stroke none"]
    for master, left, bottom, _ in macros:
        if master not in sizes:
            fail("no LEF gives the size of {}".format(master))
        width, tall = sizes[master]
        lines.append("rectangle {:.1f} {:.1f} {:.1f} {:.1f}".format(x(left), y(bottom + tall * units), x(left + width * units), y(bottom)))
    lines += ["fill none"]
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        lines += ["stroke {}".format(COLOURS[layer]), "stroke-width {}".format(1.4 if layer in ("Metal4", "Metal5") else 0.6)]
        for segment in segments:
            if segment[0] == layer:
                lines.append("line {:.1f} {:.1f} {:.1f} {:.1f}".format(x(segment[1]), y(segment[2]), x(segment[3]), y(segment[4])))
    mvg = args.out + ".mvg"
    with open(mvg, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["convert", "-size", "{}x{}".format(args.width, height), "mvg:" + mvg, "-colors", "32", "PNG8:" + args.out])
    if result.returncode != 0:
        fail("convert could not draw {}".format(mvg))
    counts = {}
    for segment in segments:
        length = abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
        counts[segment[0]] = counts.get(segment[0], 0) + length / 1000.0
    print("clock wire by layer (um): " + ", ".join("{} {:.0f}".format(layer, counts[layer]) for layer in sorted(counts)))


if __name__ == "__main__":
    main()
