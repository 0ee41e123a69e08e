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


def write_bench(work, chains, patterns, cycles):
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
    parser.add_argument("--seed", type=int, default=1, help="seed of the pseudo-random pattern")
    args = parser.parse_args()

    work = os.path.join(ROOT, args.out)
    os.makedirs(work, exist_ok=True)
    for path in [args.netlist, args.chains] + MODELS:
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
    bench = write_bench(work, chains, patterns, cycles)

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
    source = os.path.relpath(netlist, ROOT)
    if len(summary) != 9 or len(done) != 1:
        print("SCAN-SHIFT FAIL ({}): the simulation ended without a result, see {}".format(source, log))
        return 1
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
