#!/usr/bin/env python3
"""Clock skew and insertion delay of the built tree by group, against the specification's budgets."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "slow", "typ": "typical", "fast": "fast"}
GROUPS = {"clk registers": ("register", "clk"), "SRAM clock pins": ("sram", "clk"), "pclk registers": ("register", "pclk")}
FIGURES = {"clk registers": ("insertion", "skew", "slew"), "SRAM clock pins": ("lead",),
           "pclk registers": ("insertion", "skew", "slew")}


def fail(message):
    print("CLOCK-REPORT FAIL: " + message)
    sys.exit(1)


def read_budgets(path, section):
    """(group, figure, corner) -> (lowest, highest) in ns, from the budget table of the specification."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"(?:^|\n)" + re.escape(section) + r"\n[~^]+\n(.*?)(?=\n\S[^\n]*\n[~=^-]{3,}\n|\Z)", text, re.S)
    if not found:
        fail("{} has no section {}".format(path, section))
    lines = [line for line in found.group(1).splitlines() if line.strip()]
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) != 3:
        fail("the budget table in {} cannot be read".format(path))
    columns = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[start:end if index < len(columns) - 1 else None].strip()
                for index, (start, end) in enumerate(columns)]

    heading = cells(lines[rules[0] + 1])
    if heading[1:] != list(CORNERS.values()):
        fail("the budget table in {} has the columns {}, not figure, {}".format(path, heading, ", ".join(CORNERS.values())))
    budgets = {}
    for line in lines[rules[1] + 1:rules[2]]:
        row = cells(line)
        name = re.fullmatch(r"(.+), (\w+)", row[0])
        if not name or name.group(2) not in FIGURES.get(name.group(1), ()):
            fail("budget row '{}' names no group and figure".format(row[0]))
        for corner, value in zip(CORNERS, row[1:]):
            bound = re.fullmatch(r"at most (\d+\.\d+)", value)
            span = re.fullmatch(r"(\d+\.\d+) to (\d+\.\d+)", value)
            if bound:
                budgets[(name.group(1), name.group(2), corner)] = (None, float(bound.group(1)))
            elif span:
                budgets[(name.group(1), name.group(2), corner)] = (float(span.group(1)), float(span.group(2)))
            else:
                fail("budget '{}' of '{}' is neither 'at most X' nor 'X to Y'".format(value, row[0]))
    return budgets


def miss_key(miss):
    return "clock-report-{}-{}".format(miss[0].replace(" ", "-"), miss[1])


def read_pending(path):
    """Reasons of the clock report's rows in a pending list, by key."""
    if not os.path.isfile(path):
        fail("pending list {} not found".format(path))
    listed = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split(None, 1)
            # A colon marks a sign-off check's row, so an own script's key has none.
            if words[0].startswith("clock-report:"):
                fail("pending row {} has a colon; the clock report's keys are clock-report-GROUP-FIGURE".format(words[0]))
            if not words[0].startswith("clock-report-"):
                continue
            if words[0] not in ["clock-report-{}-{}".format(group.replace(" ", "-"), figure)
                                for group, names in FIGURES.items() for figure in names]:
                fail("pending row {} names no group and figure of the clock report".format(words[0]))
            if len(words) < 2:
                fail("pending row {} gives no reason".format(words[0]))
            # The reason opens with the listed figure, which a later layout may not exceed.
            figure = re.match(r"([0-9]+\.[0-9]+) ns at the (slow|typical|fast) corner\b", words[1].strip())
            if not figure:
                fail("pending row {} does not open with its figure, as in '1.808 ns at the slow corner'".format(words[0]))
            corner = {name: key for key, name in CORNERS.items()}[figure.group(2)]
            listed[words[0]] = (words[1].strip(), float(figure.group(1)), corner)
    return listed


def read_base_report(path):
    """Worst clock pin slew by corner and group from the base's clock_report.tsv."""
    if not os.path.isfile(path):
        fail("base report {} not found".format(path))
    slews = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "slew_max_ns" not in header:
            fail("base report {} has no column slew_max_ns".format(path))
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("base report {} line {} cannot be read".format(path, number))
            row = dict(zip(header, fields))
            slews[(row["corner"], row["group"])] = float(row["slew_max_ns"])
    return slews


def measure(corner, args, work):
    """Clock arrivals of one corner by group, from an OpenROAD session of its own."""
    output = os.path.join(work, "arrivals_{}.tsv".format(corner))
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, CORNER=corner, DATABASE=args.database, OUTPUT=output, THREADS=str(args.threads),
                       SPEF=os.path.join(args.spef_dir, "{}.{}.spef".format(args.design, corner)) if args.spef_dir else "",
                       DESIGN_NAME=args.design)
    for name in ("PLATFORM_DIR", "SRAM_DIR", "SRAM_MACROS", "RCX_RULES"):
        if name not in environment:
            fail("{} is not set; run through make".format(name))
    log = os.path.join(work, "openroad_{}.log".format(corner))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 os.path.join(ROOT, "scripts", "clock_report.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    if result.returncode != 0 or not os.path.isfile(output):
        fail("OpenROAD could not report the {} corner of {}, see {}".format(corner, args.database, log))

    arrivals = {group: [] for group in GROUPS}
    parasitics = None
    with open(output) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "parasitics":
                parasitics = fields[1]
                continue
            if fields[0] == "corner":
                continue
            if fields[0] != "pin" or len(fields) != 6:
                fail("{} line {} cannot be read".format(output, number))
            _, block, clock, arrival, slew, name = fields
            name = name.replace("\\", "")
            kind = "sram" if block == "1" else "register"
            groups = [group for group, key in GROUPS.items() if key == (kind, clock)]
            if len(groups) != 1:
                fail("{} {} is clocked by '{}', which no group takes".format(kind, name, clock))
            try:
                value = float(arrival)
                slew_value = float(slew)
            except ValueError:
                fail("{} {} has no clock arrival or slew ('{}', '{}')".format(kind, name, arrival, slew))
            arrivals[groups[0]].append((value, name, slew_value))
    return arrivals, parasitics


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="final database")
    parser.add_argument("--spef-dir", help="folder of DESIGN.CORNER.spef; a corner without one is extracted at nominal")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "spec.rst"), help="specification with the budgets")
    parser.add_argument("--budgets", default="Clock tree budgets", help="title of the budget section")
    parser.add_argument("--pending", help="pending list whose clock-report rows are listed misses")
    parser.add_argument("--base-report", help="the base's clock_report.tsv, for a revision's clock pin slew")
    parser.add_argument("--design", default="acq_top")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default="build/clock-report", help="work folder")
    args = parser.parse_args()

    budgets = read_budgets(args.spec, args.budgets)
    listed = read_pending(args.pending) if args.pending else {}
    if not os.path.isfile(args.database):
        fail("database {} not found".format(args.database))
    work = os.path.join(ROOT, args.out)
    os.makedirs(work, exist_ok=True)

    misses = []
    rows = []
    worst_slew = {}
    for corner in args.corners:
        arrivals, parasitics = measure(corner, args, work)
        print("{} corner, {}".format(CORNERS[corner], parasitics))
        for group, values in arrivals.items():
            if not values:
                fail("the {} corner has no {}".format(corner, group))
        registers = [value for value, _, _ in arrivals["clk registers"]]
        mean = sum(registers) / len(registers)
        for group, values in arrivals.items():
            earliest, latest = min(values), max(values)
            mean_group = sum(value for value, _, _ in values) / len(values)
            slowest = max((slew, name) for _, name, slew in values)
            text = "{:<16} {:>5} pins  insertion {:.3f} to {:.3f} ns, mean {:.3f}  skew {:.3f} ns".format(
                group, len(values), earliest[0], latest[0], mean_group, latest[0] - earliest[0])

            # Each figure as its lowest and highest value, with the pins that set them
            spread = (latest[0] - earliest[0], "{} to {}".format(earliest[1], latest[1]))
            figures = {"insertion": (latest, latest), "skew": (spread, spread), "slew": (slowest, slowest)}
            if group != "SRAM clock pins":
                text += "  slew {:.3f} ns".format(slowest[0])
                worst_slew[(corner, group)] = slowest[0]
            if group == "SRAM clock pins":
                leads = sorted((mean - value, name) for value, name, _ in values)
                figures["lead"] = (leads[0], leads[-1])
                text += "  lead {:.3f} to {:.3f} ns".format(leads[0][0], leads[-1][0])
            print("  " + text)
            rows.append("{}\t{}\t{}\t{:.4f}\t{:.4f}\t{:.4f}\t{:.4f}\t{:.4f}".format(
                corner, group, len(values), earliest[0], latest[0], mean_group, latest[0] - earliest[0], slowest[0]))

            for figure in FIGURES[group]:
                key = (group, figure, corner)
                if key not in budgets:
                    fail("the specification gives no budget for {}, {} at the {} corner".format(group, figure, CORNERS[corner]))
                lowest, highest = budgets[key]
                low, high = figures[figure]
                if high[0] > highest:
                    misses.append((group, figure, "{} corner: {} {} {:.3f} ns, above {:.2f} ({})".format(
                        corner, group, figure, high[0], highest, high[1])))
                if lowest is not None and low[0] < lowest:
                    misses.append((group, figure, "{} corner: {} {} {:.3f} ns, below {:.2f} ({})".format(
                        corner, group, figure, low[0], lowest, low[1])))

    # A revision's clock pins may be at most 20 ps slower than its base's at each corner.
    if args.base_report:
        base = read_base_report(args.base_report)
        for (corner, group), value in sorted(worst_slew.items()):
            if (corner, group) not in base:
                fail("{} has no {} at the {} corner".format(args.base_report, group, corner))
            if value > base[(corner, group)] + 0.020:
                misses.append((group, "slew against the base", "{} corner: {} slew {:.3f} ns, {:.3f} ns over the base's {:.3f}".format(
                    corner, group, value, value - base[(corner, group)], base[(corner, group)])))

    with open(os.path.join(work, "clock_report.tsv"), "w") as handle:
        handle.write("corner\tgroup\tpins\tinsertion_min_ns\tinsertion_max_ns\tinsertion_mean_ns\tskew_ns\tslew_max_ns\n")
        handle.write("\n".join(rows) + "\n")
    # Figures of signoff/pending rows keyed clock-report-GROUP-FIGURE (spaces as hyphens) are
    # listed misses at every corner. A row whose figure meets its budget fails the report, and so
    # does a figure past the one that the row opens with, at that row's corner.
    all_misses = list(misses)
    open_misses = []
    for key, (group, figure, text) in [(miss_key(miss), miss) for miss in misses]:
        if key in listed:
            print("LISTED MISS {} ({})".format(text, listed[key][0]))
        else:
            open_misses.append(text)
    for key, (reason, bound, corner) in sorted(listed.items()):
        for miss in all_misses:
            if miss_key(miss) != key or not miss[2].startswith(corner + " corner:"):
                continue
            value, side = re.search(r" ([0-9]+\.[0-9]+) ns, (above|below) ", miss[2]).groups()
            if (float(value) > bound) if side == "above" else (float(value) < bound):
                open_misses.append("{} is {} the figure that signoff/pending lists, {:.3f} ns".format(miss[2], side, bound))
    for key in sorted(set(listed) - {miss_key(miss) for miss in misses}):
        open_misses.append("signoff/pending lists {}, which meets its budgets".format(key))
    misses = open_misses
    for miss in misses:
        print("MISS " + miss)
    if misses:
        print("CLOCK-REPORT FAIL ({}): {} figures outside their budgets".format(args.database, len(misses)))
        return 1
    listed_count = sum(1 for miss in all_misses if miss_key(miss) in listed)
    print("CLOCK-REPORT PASS ({}): {} corners, every group within its budget{}".format(
        args.database, len(args.corners), ", {} listed misses".format(listed_count) if listed_count else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
