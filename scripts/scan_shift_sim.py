#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched acq_top netlist, with Icarus Verilog."""

import argparse
import csv
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
          os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
MODELS += [os.path.join(PDK, "sg13g2_sram", "verilog", name) for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v")]
PERIOD_NS = 50
RANDOM_BITS = 256


def read_chains(path):
    """Chain number -> (clock, length), from the flow's chain list."""
    chains = {}
    registers = {}
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["chain", "clock", "position", "register"]:
        sys.exit("SCAN-SHIFT FAIL: {} does not start with the header chain, clock, position, register".format(path))
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or not row[0].isdigit() or not row[2].isdigit():
            sys.exit("SCAN-SHIFT FAIL: {} line {} cannot be read: {}".format(path, number, row))
        chain, clock, position, register = int(row[0]), row[1], int(row[2]), row[3]
        registers.setdefault(chain, []).append((position, register))
        if chain in chains and chains[chain][0] != clock:
            sys.exit("SCAN-SHIFT FAIL: chain {} mixes clocks".format(chain))
        chains[chain] = (clock, max(chains.get(chain, (clock, 0))[1], position + 1))
    for chain, entries in registers.items():
        if sorted(position for position, _ in entries) != list(range(chains[chain][1])):
            sys.exit("SCAN-SHIFT FAIL: chain {} has gaps or repeats in its positions".format(chain))
    return chains, registers


def plain_name(name):
    return name.replace("\\", "")


def break_chain(netlist, registers, chain, work):
    """Planted fault: the register in the middle of one chain takes a constant on its scan input."""
    entries = sorted(registers[chain])
    target = plain_name(entries[len(entries) // 2][1])
    with open(netlist) as handle:
        text = handle.read()
    start = text.find("\\" + target + " ")
    if start < 0:
        sys.exit("SCAN-SHIFT FAIL: register {} not found in {}".format(target, netlist))
    end = text.find(");", start)
    instance, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        sys.exit("SCAN-SHIFT FAIL: register {} has no scan input to break".format(target))
    patched = os.path.join(work, "broken_chain{}.v".format(chain))
    with open(patched, "w") as handle:
        handle.write(text[:start] + instance + text[end:])
    print("planted fault: {} of chain {} takes 0 on its scan input".format(target, chain))
    return patched


def cell_pins():
    """Cell name -> (its pins in order, its output pins), from the Verilog models."""
    cells = {}
    for path in MODELS:
        with open(path) as handle:
            model = handle.read()
        for found in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)(.*?)\bendmodule", model, re.S | re.M):
            outputs = set()
            for declaration in re.finditer(r"\boutput\s+(?:\[[^]]*\]\s*)?([^;]+);", found.group(3)):
                outputs.update(name.strip() for name in declaration.group(1).split(","))
            cells[found.group(1)] = ([pin.strip() for pin in found.group(2).split(",")], outputs)
    return cells


def read_netlist(text, models):
    """Instances as name -> (cell, {pin: net}), and net -> (instance, pin) of its driver."""
    instances = {}
    drivers = {}
    body = text[text.index(");") + 2:]
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", re.S | re.M)
    for found in pattern.finditer(body):
        cell, name = found.group(1), plain_name(found.group(2))
        if cell not in models:
            sys.exit("SCAN-SHIFT FAIL: cell {} of {} has no model".format(cell, name))
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3))}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in models[cell][1] and net:
                drivers[net] = (name, pin)
    return instances, drivers


def read_sdf(path):
    """Wire delays as (instance, pin) -> (rise, fall), and cell delays as instance -> {(from, to): (rise, fall)}."""
    def value(triple):
        numbers = [number for number in triple.strip("()").split(":") if number]
        return float(numbers[-1]) if numbers else 0.0

    wires = {}
    cells = {}
    instance = None
    condition = None
    with open(path) as handle:
        for line in handle:
            # One triple stands for both edges, as the writer gives it where rise and fall are equal.
            found = re.match(r"\s*\(INTERCONNECT \S+ (\S+) (\([^)]*\))(?: (\([^)]*\)))?\)\s*$", line)
            if found:
                split = re.match(r"(.*[^\\])\.(\w+)$", found.group(1))
                if split:
                    fall = found.group(3) or found.group(2)
                    wires[(plain_name(split.group(1)), split.group(2))] = (value(found.group(2)), value(fall))
                continue
            found = re.match(r"\s*\(INSTANCE (.+)\)$", line)
            if found:
                instance = plain_name(found.group(1))
                cells[instance] = {}
                continue
            found = re.match(r"\s*\(COND (.*)$", line)
            if found:
                condition = found.group(1).strip()
                continue
            found = re.match(r"\s*\(IOPATH (\w+) (\w+) (\([^)]*\))(?: (\([^)]*\)))?\)\s*$", line)
            if found and instance is not None:
                arc = (found.group(1), found.group(2))
                delays = (value(found.group(3)), value(found.group(4) or found.group(3)))

                # The unconditional arc, or the one for the scan input where a register has it
                if condition is None and arc not in cells[instance] or condition == "SCE == 1'b1":
                    cells[instance][arc] = delays
            condition = None
    return wires, cells


def shift_delays(netlist, sdf, work):
    """A copy of the netlist in which every cell that a shift passes through carries its SDF delays.

    The registers, the clock tree with its gates, and the buffers from each Q to the next SD
    input are wrapped in a module that delays the traced input by its wire and the output by
    the cell's arc. Other cells keep zero delay, because scan_en holds every scan multiplexer
    on SD. The delays are written into the netlist because Icarus looks each SDF name up by a
    linear search, so that $sdf_annotate would take over an hour a corner at this size."""
    with open(netlist) as handle:
        text = handle.read()
    models = cell_pins()
    instances, drivers = read_netlist(text, models)

    # The input that a shift passes through, for each cell on the clock or scan paths
    traced = {}

    def trace(net, inputs):
        """Cells back from a net through their single input, to a port or a cell that has none."""
        while net in drivers:
            name, _ = drivers[net]
            cell, connections = instances[name]
            if name in traced:
                return None
            through = [pin for pin in inputs if pin in connections]
            if len(through) != 1 or len(models[cell][1]) != 1:
                return name
            traced[name] = through
            net = connections[through[0]]
        return None

    registers = [name for name, (_, connections) in instances.items() if "SCD" in connections]
    for name in registers:
        traced[name] = []
    for name in registers:
        connections = instances[name][1]
        for pin, inputs in (("CLK", ("A", "CLK")), ("SCD", ("A",))):
            if connections[pin] in drivers or re.match(r"scan_in\[\d\]$", connections[pin]):
                traced[name].append(pin)
                source = trace(connections[pin], inputs)
                if source is not None and source not in registers:
                    sys.exit("SCAN-SHIFT FAIL: the {} path of {} runs through {} ({}), which has no delay here"
                             .format(pin, name, source, instances[source][0]))
    for chain in range(9):
        source = trace("scan_out[{}]".format(chain), ("A",))
        if source is not None and source not in registers:
            sys.exit("SCAN-SHIFT FAIL: scan_out[{}] is driven through {}, which has no delay here".format(chain, source))

    # Wrappers and their delays
    wires, cells = read_sdf(sdf)
    wrappers = {}
    overrides = {}
    missing = []
    for name, pins in traced.items():
        cell, connections = instances[name]
        output = "Q" if "SCD" in connections else sorted(models[cell][1])[0]
        source = "CLK" if "SCD" in connections else pins[0]
        arc = cells.get(name, {}).get((source, output))
        if arc is None:
            missing.append("{} {} to {}".format(name, source, output))
            continue
        values = {"OUT_RISE": arc[0], "OUT_FALL": arc[1]}
        for pin in pins:
            if (name, pin) not in wires:
                missing.append("{} wire to {}".format(name, pin))
                continue
            values[pin + "_RISE"], values[pin + "_FALL"] = wires[(name, pin)]
        key = (cell, output, tuple(sorted(pins)))
        wrappers.setdefault(key, "{}_shift{}".format(cell, len(wrappers)))
        overrides[name] = (wrappers[key], values)
    if missing:
        sys.exit("SCAN-SHIFT FAIL: {} delays are missing from {}, first {}".format(len(missing), sdf, missing[0]))

    # Each wrapper holds the library cell, with its traced inputs and its output delayed
    modules = ["`timescale 1ns/1ps"]
    for (cell, output, pins), wrapper in sorted(wrappers.items(), key=lambda item: item[1]):
        ports, outputs = models[cell]
        modules.append("module {} ({});".format(wrapper, ", ".join(ports)))
        parameters = ["OUT_RISE", "OUT_FALL"] + [pin + edge for pin in pins for edge in ("_RISE", "_FALL")]
        modules.append("    parameter real " + ", ".join(parameter + " = 0.0" for parameter in parameters) + ";")
        for port in ports:
            modules.append("    {} {};".format("output" if port in outputs else "input", port))
        for pin in pins:
            modules.append("    wire {0}_wire;".format(pin))
            modules.append("    assign #({0}_RISE, {0}_FALL) {0}_wire = {0};".format(pin))
        modules.append("    wire {}_cell;".format(output))
        connections = []
        for port in ports:
            if port == output:
                connections.append(".{0}({0}_cell)".format(port))
            elif port in pins:
                connections.append(".{0}({0}_wire)".format(port))
            else:
                connections.append(".{0}({0})".format(port))
        modules.append("    {} library_cell ({});".format(cell, ", ".join(connections)))
        modules.append("    assign #(OUT_RISE, OUT_FALL) {0} = {0}_cell;".format(output))
        modules.append("endmodule")
        modules.append("")

    pattern = re.compile(r"^(\s*\w+)\s+(\\\S+ |\w+)(\s*\()", re.M)
    header = text.index(");") + 2
    body = pattern.sub(lambda found: timed_header(found, overrides), text[header:])
    copy = os.path.join(work, "netlist_with_delays.v")
    with open(copy, "w") as handle:
        handle.write(text[:header] + body + "\n" + "\n".join(modules) + "\n")
    print("delays from the SDF on {} cells of the clock tree and the scan paths, {} of them registers"
          .format(len(overrides), len(registers)))
    return copy


def timed_header(found, overrides):
    name = plain_name(found.group(2).strip())
    if name not in overrides:
        return found.group(0)
    wrapper, values = overrides[name]
    settings = ", ".join(".{}({:.4f})".format(key, value) for key, value in sorted(values.items()))
    indent = found.group(1)[:len(found.group(1)) - len(found.group(1).lstrip())]
    return "{}{} #({}) {}{}".format(indent, wrapper, settings, found.group(2), found.group(3))


def describe_hop(netlist, earlier, later):
    """The cells from one register's Q to the next one's scan input, and both clock nets."""
    with open(netlist) as handle:
        instances, drivers = read_netlist(handle.read(), cell_pins())
    cells = []
    net = instances[later][1]["SCD"]
    while net in drivers and drivers[net][0] != earlier and len(cells) < 20:
        name = drivers[net][0]
        cells.append("{} ({})".format(name, instances[name][0]))
        net = instances[name][1].get("A")
    clocks = "clock nets {} and {}".format(instances[earlier][1]["CLK"], instances[later][1]["CLK"])
    if net not in drivers or drivers[net][0] != earlier:
        return "{} SCD on {}, not driven from {}; {}".format(later, net, earlier, clocks)
    return "{} Q, {}{} SCD; {}".format(earlier, "".join(cell + ", " for cell in cells), later, clocks)


def write_bench(work, chains, registers, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append("    reg clk = 1'b0;")
    lines.append("    reg pclk = 1'b0;")
    lines.append("    reg [8:0] scan_in = 9'd0;")
    lines.append("    wire [8:0] scan_out;")
    lines.append("    integer errors [0:8];")
    lines.append("    integer compared [0:8];")
    lines.append("    integer cycle;")
    lines.append("    integer failed;")
    for chain in sorted(chains):
        lines.append("    reg pattern_{0} [0:{1}];".format(chain, len(patterns[chain]) - 1))
        lines.append("    integer lost_{0} = {1};".format(chain, chains[chain][1]))
        lines.append("    integer lost_cycle_{0} = 0;".format(chain))
    lines.append("""
    // Shift mode: resets inactive and passed straight through, every clock gate open on scan_en
    acq_top dut (
        .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
        .fe_valid(1'b0), .fe_sum_i(8'd0), .fe_sum_q(8'd0), .fe_az_i(8'd0), .fe_az_q(8'd0),
        .fe_el_i(8'd0), .fe_el_q(8'd0), .fe_nco_valid(), .fe_nco_freq(), .fe_agc_valid(), .fe_agc_gain(),
        .dm_valid(), .dm_ready(1'b0), .dm_code_phase(), .dm_doppler(), .dm_cn0(),
        .gc_valid(), .gc_ready(1'b0), .gc_az_error(), .gc_el_error(), .gc_quality(),
        .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(13'd0), .apb_pwdata(32'd0),
        .apb_prdata(), .apb_pready(), .apb_pslverr(),
        .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
""")
    for chain in sorted(chains):
        lines.append('    initial $readmemb("{}", pattern_{});'.format(os.path.join(work, "pattern_{}.txt".format(chain)), chain))
    lines.append("""
    initial begin
        for (cycle = 0; cycle < 9; cycle = cycle + 1) begin
            errors[cycle] = 0;
            compared[cycle] = 0;
        end
        for (cycle = 0; cycle < @CYCLES@; cycle = cycle + 1) begin
            // new scan inputs half a period before the edge, outputs judged 5 ns before it""".replace("@CYCLES@", str(cycles)).replace("@HALF@", str(PERIOD_NS // 2)))
    for chain in sorted(chains):
        lines.append("            if (cycle < {1}) scan_in[{0}] = pattern_{0}[cycle];".format(chain, len(patterns[chain])))
    lines.append("            #(@REST@);".replace("@REST@", str(PERIOD_NS // 2 - 5)))
    for chain in sorted(chains):
        length = chains[chain][1]
        lines.append("""            if (cycle >= {1} && cycle - {1} < {2}) begin
                compared[{0}] = compared[{0}] + 1;
                if (scan_out[{0}] !== pattern_{0}[cycle - {1}]) begin
                    errors[{0}] = errors[{0}] + 1;
                    if (errors[{0}] <= 3) $display("chain {0}: cycle %0d scan_out %b, expected %b", cycle, scan_out[{0}], pattern_{0}[cycle - {1}]);
                end
            end""".format(chain, length, len(patterns[chain])))

    # The first register of each chain that ever holds a bit other than the one shifted into it
    for chain in sorted(chains):
        for position, name in sorted(registers[chain]):
            lines.append("            if (cycle > {1} && cycle - {1} <= {2} && {1} < lost_{0} && dut.\\{3} .Q !== pattern_{0}[cycle - {1} - 1]) begin"
                         .format(chain, position, len(patterns[chain]), plain_name(name)))
            lines.append("                lost_{0} = {1};".format(chain, position))
            lines.append("                lost_cycle_{0} = cycle;".format(chain))
            lines.append("            end")
    lines.append("""            #5;
            clk = 1'b1;
            pclk = 1'b1;
            #(@HALF@);
            clk = 1'b0;
            pclk = 1'b0;
        end""".replace("@HALF@", str(PERIOD_NS // 2)))
    lines.append("        failed = 0;")
    for chain in sorted(chains):
        clock, length = chains[chain]
        lines.append('        $display("CHAIN {0} {1} length {2}: %0d of %0d bits wrong", errors[{0}], compared[{0}]);'
                     .format(chain, clock, length))
        lines.append("        if (errors[{0}] != 0 || compared[{0}] != {1}) failed = failed + 1;".format(chain, len(patterns[chain])))
        lines.append('        if (lost_{0} < {1}) $display("LOST {0} %0d %0d", lost_{0}, lost_cycle_{0});'.format(chain, length))
    lines.append('        $display("SHIFT DONE %0d", failed);')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    text = "\n".join(lines) + "\n"
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/acq_top/place/acq_top.v", help="stitched netlist")
    parser.add_argument("--chains", default="build/acq_top/place/scan_chains.tsv", help="chain list of the flow")
    parser.add_argument("--out", default="build/scan_shift", help="work folder")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie one register's scan input in this chain to 0, to see the check fail")
    parser.add_argument("--sdf", help="delays of the netlist (write_sdf of the same database)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pseudo-random pattern")
    args = parser.parse_args()

    work = os.path.join(ROOT, args.out)
    os.makedirs(work, exist_ok=True)
    for path in [args.netlist, args.chains] + ([args.sdf] if args.sdf else []) + MODELS:
        if not os.path.isfile(os.path.join(ROOT, path)):
            sys.exit("SCAN-SHIFT FAIL: missing " + path)
    chains, registers = read_chains(os.path.join(ROOT, args.chains))
    if sorted(chains) != list(range(9)):
        sys.exit("SCAN-SHIFT FAIL: expected chains 0 to 8, the list has {}".format(sorted(chains)))
    if [chains[chain][0] for chain in range(9)] != ["clk"] * 8 + ["pclk"]:
        sys.exit("SCAN-SHIFT FAIL: chains 0 to 7 must be on clk and chain 8 on pclk")

    netlist = os.path.join(ROOT, args.netlist)
    if args.break_chain is not None:
        netlist = break_chain(netlist, registers, args.break_chain, work)
    stitched = netlist
    source = os.path.relpath(netlist, ROOT)
    if args.sdf:
        source += " with " + args.sdf

    # Each chain gets a flush of 0011 over the longest chain, then its own pseudo-random bits.
    generator = random.Random(args.seed)
    longest = max(length for _, length in chains.values())
    patterns = {}
    for chain in sorted(chains):
        flush = [(position // 2) % 2 for position in range(longest)]
        patterns[chain] = flush + [generator.randint(0, 1) for _ in range(RANDOM_BITS)]
        with open(os.path.join(work, "pattern_{}.txt".format(chain)), "w") as handle:
            handle.write("\n".join(str(bit) for bit in patterns[chain]) + "\n")
    cycles = longest + len(patterns[0]) + 1
    # Without delays, a register behind more clock buffers than its neighbour in the chain
    # takes the neighbour's new value at the same edge, so a netlist with a clock tree needs
    # its SDF.
    if args.sdf:
        netlist = shift_delays(netlist, os.path.join(ROOT, args.sdf), work)
    bench = write_bench(work, chains, registers, patterns, cycles)

    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "scan_shift_tb"] + MODELS + [netlist, bench]
    with open(os.path.join(work, "iverilog.log"), "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit("SCAN-SHIFT FAIL: Icarus could not compile, see " + os.path.join(work, "iverilog.log"))
    log = os.path.join(work, "simulation.log")
    with open(log, "w") as handle:
        subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        output = handle.read().splitlines()

    summary = [line for line in output if line.startswith("CHAIN ")]
    done = [line for line in output if line.startswith("SHIFT DONE ")]
    for line in output:
        if line.startswith("chain ") or line.startswith("CHAIN "):
            print(line)
    if len(summary) != 9 or len(done) != 1:
        print("SCAN-SHIFT FAIL ({}): the simulation ended without a result, see {}".format(source, log))
        return 1
    for line in output:
        if line.startswith("LOST "):
            chain, position, cycle = (int(field) for field in line.split()[1:])
            names = dict(registers[chain])
            if position == 0:
                print("chain {} loses its bit at position 0 ({}) from scan_in[{}], first at cycle {}".format(
                    chain, plain_name(names[0]), chain, cycle))
                continue
            print("chain {} loses its bit at position {}, first at cycle {}: {}".format(
                chain, position, cycle, describe_hop(stitched, plain_name(names[position - 1]), plain_name(names[position]))))
    failed = int(done[0].split()[2])
    total = sum(length for _, length in chains.values())
    if failed == 0:
        print("SCAN-SHIFT PASS ({}): 9 chains, {} registers, every scan_out shows its pattern after exactly the chain's length"
              .format(source, total))
        return 0
    print("SCAN-SHIFT FAIL ({}): {} of 9 chains do not shift their pattern through".format(source, failed))
    return 1


if __name__ == "__main__":
    sys.exit(main())
