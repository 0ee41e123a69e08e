#!/usr/bin/env python3
"""Map of the clock report's register arrivals over the die: a picture with one dot a register,
coloured by arrival, and a table of the arrivals by tile.

It reads the clock report's arrivals file of one corner (arrivals_CORNER.tsv) and the final DEF for
the register locations. Every register of the arrivals file must be found in the DEF.
"""

import argparse
import re
import subprocess
import sys

PLACED = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
# Blue for the earliest band, red for the latest
RAMP = ["#2b4cc4", "#2f8fd0", "#36b8a8", "#6cc24a", "#c9c43a", "#f0a030", "#e8602c", "#c81e2a"]


def fail(message):
    print("CLOCK-MAP FAIL: " + message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_arrivals(path, clock):
    """Register arrivals of one clock, by instance name, from the clock report's arrivals file."""
    arrivals = {}
    corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "parasitics":
                continue
            elif fields[0] == "pin" and len(fields) == 6:
                if fields[2] != clock or fields[1] != "0":
                    continue
                try:
                    arrivals[plain(fields[5])] = float(fields[3])
                except ValueError:
                    fail("{} line {} has no arrival: {}".format(path, number, line.strip()))
            else:
                fail("{} line {} cannot be read: {}".format(path, number, line.strip()))
    if corner is None:
        fail("{} names no corner".format(path))
    if not arrivals:
        fail("{} has no register of clock {}".format(path, clock))
    return corner, arrivals


def read_def(path):
    """Die box, SRAM placements and every component's origin, in DEF units."""
    die = None
    places = {}
    macros = []
    units = None
    section = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (values[0], values[1], values[2], values[3])
            elif text.startswith("COMPONENTS "):
                section = True
            elif text.startswith("END COMPONENTS"):
                break
            elif section and text.startswith("- "):
                placed = PLACED.match(text)
                if placed:
                    name, master, x, y, _ = placed.groups()
                    places[plain(name)] = (int(x), int(y))
                    if master.startswith("RM_IHPSG13"):
                        macros.append((master, int(x), int(y)))
    if die is None or units is None:
        fail("{} has no DIEAREA or UNITS".format(path))
    return units, die, macros, places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="SRAM LEFs for their sizes")
    parser.add_argument("--arrivals", required=True, help="the clock report's arrivals_CORNER.tsv")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scale", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="arrivals of the first and last colour band, in ns (default: the arrivals' range)")
    parser.add_argument("--mark", type=float, default=1.60, help="the table counts the registers above this arrival, in ns")
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--rows", type=int, default=6)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--table", required=True, help="TSV of the arrivals by tile")
    args = parser.parse_args()

    corner, arrivals = read_arrivals(args.arrivals, args.clock)
    units, die, macros, places = read_def(args.def_file)
    missing = [name for name in arrivals if name not in places]
    if missing:
        fail("{} registers of the arrivals are not in the DEF, such as {}".format(len(missing), missing[0]))

    sizes = {}
    for path in args.lef:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))

    low, high = args.scale if args.scale else (min(arrivals.values()), max(arrivals.values()))
    if high <= low:
        fail("the colour scale {} to {} ns is empty".format(low, high))
    scale = args.width / float(die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))

    def x(value):
        return (value - die[0]) * scale

    def y(value):
        return height - (value - die[1]) * scale

    lines = ["viewbox 0 0 {} {}".format(args.width, height), "fill white", "rectangle 0 0 {} {}".format(args.width, height),
             "fill #dddddd", "stroke none"]
    for master, left, bottom in macros:
        if master not in sizes:
            fail("no LEF gives the size of {}".format(master))
        width, tall = sizes[master]
        lines.append("rectangle {:.1f} {:.1f} {:.1f} {:.1f}".format(x(left), y(bottom + tall * units),
                                                                     x(left + width * units), y(bottom)))
    bands = {}
    for name, arrival in arrivals.items():
        band = int((arrival - low) / (high - low) * len(RAMP))
        bands.setdefault(min(max(band, 0), len(RAMP) - 1), []).append(places[name])
    for band in sorted(bands):
        lines.append("fill {}".format(RAMP[band]))
        for px, py in bands[band]:
            lines.append("rectangle {:.1f} {:.1f} {:.1f} {:.1f}".format(x(px) - 1.2, y(py) - 1.2, x(px) + 1.2, y(py) + 1.2))
    mvg = args.out + ".mvg"
    with open(mvg, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["convert", "-size", "{}x{}".format(args.width, height), "mvg:" + mvg, "-colors", "32",
                             "PNG8:" + args.out])
    if result.returncode != 0:
        fail("convert could not draw {}".format(mvg))

    # Tiles: columns x rows over the die, row 0 at the south edge
    tile_x = (die[2] - die[0]) / float(args.columns)
    tile_y = (die[3] - die[1]) / float(args.rows)
    tiles = {}
    for name, arrival in arrivals.items():
        px, py = places[name]
        column = min(int((px - die[0]) / tile_x), args.columns - 1)
        row = min(int((py - die[1]) / tile_y), args.rows - 1)
        tiles.setdefault((column, row), []).append(arrival)
    with open(args.table, "w") as handle:
        handle.write("# {} register arrivals by tile, {} corner, from {} and {} (scripts/clock_arrival_map.py)\n".format(
            args.clock, corner, args.arrivals, args.def_file))
        handle.write("column\trow\tx_um\ty_um\tregisters\tmean_ns\tmax_ns\tabove_{:.2f}_ns\n".format(args.mark))
        for row in range(args.rows - 1, -1, -1):
            for column in range(args.columns):
                values = tiles.get((column, row), [])
                if not values:
                    continue
                handle.write("{}\t{}\t{:.0f}-{:.0f}\t{:.0f}-{:.0f}\t{}\t{:.3f}\t{:.3f}\t{}\n".format(
                    column, row, column * tile_x / units, (column + 1) * tile_x / units, row * tile_y / units,
                    (row + 1) * tile_y / units, len(values), sum(values) / len(values), max(values),
                    sum(1 for value in values if value > args.mark)))
    print("CLOCK-MAP: {} registers of {}, {} corner, {:.3f} to {:.3f} ns; colour bands of {:.0f} ps from {:.3f} ns".format(
        len(arrivals), args.clock, corner, min(arrivals.values()), max(arrivals.values()),
        (high - low) / len(RAMP) * 1000, low))


if __name__ == "__main__":
    main()
