#!/usr/bin/env python3
"""Four-state reset simulation of acq_top with Icarus Verilog."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
               os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
SRAM_DIR = os.path.join(PDK, "sg13g2_sram")
SRAM_MODELS = [os.path.join(SRAM_DIR, "verilog", name) for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v")]
CELL_LIBERTY = os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBERTY = [os.path.join(SRAM_DIR, "lib", name) for name in (
    "RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib",
    "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib")]

# Control outputs judged after reset, with the clock that samples them
CLK_OUTPUTS = ["fe_nco_valid", "fe_agc_valid", "dm_valid", "gc_valid", "scan_out"]
PCLK_OUTPUTS = ["apb_pready", "apb_pslverr"]

BENCH = """`timescale 1ns/1ps
module four_state_tb;
    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;
    wire fe_nco_valid;
    wire [23:0] fe_nco_freq;
    wire fe_agc_valid;
    wire [5:0] fe_agc_gain;
    wire dm_valid;
    wire [13:0] dm_code_phase;
    wire [23:0] dm_doppler;
    wire [7:0] dm_cn0;
    wire gc_valid;
    wire [15:0] gc_az_error;
    wire [15:0] gc_el_error;
    wire [7:0] gc_quality;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire [8:0] scan_out;
    integer unknown = 0;
    integer checks = 0;
    reg judging = 1'b0;

    always #3.6495 clk = ~clk;
    initial begin
        #3.1;
        forever #10.0 pclk = ~pclk;
    end

    // idle, known inputs; both sinks not ready, so a valid left unknown stays unknown
    acq_top dut (
        .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
        .fe_valid(1'b0), .fe_sum_i(8'd0), .fe_sum_q(8'd0), .fe_az_i(8'd0), .fe_az_q(8'd0),
        .fe_el_i(8'd0), .fe_el_q(8'd0),
        .fe_nco_valid(fe_nco_valid), .fe_nco_freq(fe_nco_freq),
        .fe_agc_valid(fe_agc_valid), .fe_agc_gain(fe_agc_gain),
        .dm_valid(dm_valid), .dm_ready(1'b0), .dm_code_phase(dm_code_phase), .dm_doppler(dm_doppler),
        .dm_cn0(dm_cn0),
        .gc_valid(gc_valid), .gc_ready(1'b0), .gc_az_error(gc_az_error), .gc_el_error(gc_el_error),
        .gc_quality(gc_quality),
        .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(13'd0), .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out)
    );

    always @(posedge clk) if (judging) begin
@CLK_CHECKS@
    end

    always @(posedge pclk) if (judging) begin
@PCLK_CHECKS@
    end

    initial begin
        // both resets held over several edges of each clock, then released apart
        #150.0;
        judging = 1'b1;
        #50.0;
        presetn = 1'b1;
        #37.0;
        rst_n = 1'b1;
        repeat (@CYCLES@) @(posedge clk);
        #1;
        if (unknown == 0 && checks > 0) $display("FOUR-STATE PASS: %0d output samples after reset, none X or Z", checks);
        else $display("FOUR-STATE FAIL: %0d of %0d output samples after reset are X or Z", unknown, checks);
        $finish;
    end
endmodule
"""

CHECK = """        checks = checks + 1;
        if (^{name} === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 20) $display("X or Z: {name} = %b at %0t", {name}, $time);
        end"""


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode


def elaborate_rtl(work, design_file):
    """The RTL as Yosys elaborates it, because Icarus rejects some of its SystemVerilog."""
    with open(os.path.join(ROOT, design_file)) as handle:
        design = json.load(handle)
    script = os.path.join(work, "elaborate.ys")
    output = os.path.join(work, "acq_top_rtl.v")
    lines = ["read_liberty -lib " + CELL_LIBERTY]
    lines += ["read_liberty -lib " + path for path in SRAM_LIBERTY]
    includes = " ".join("-I " + os.path.join(ROOT, folder) for folder in design["inc"])
    files = " ".join(os.path.join(ROOT, path) for path in design["files"])
    lines.append("read_slang --keep-hierarchy --top {} {} {}".format(design["top"], includes, files))
    lines.append("hierarchy -check -top " + design["top"])
    lines.append("proc")
    lines.append("opt_clean")
    lines.append("write_verilog -noattr " + output)
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if run(["yosys", "-q", "-s", script], os.path.join(work, "elaborate.log")) != 0:
        sys.exit("FOUR-STATE FAIL: Yosys could not elaborate the RTL, see " + os.path.join(work, "elaborate.log"))
    return output


def drop_reset(path, target):
    """Planted fault: one register of the elaborated RTL loses its asynchronous reset."""
    instance, signal = target.rsplit(".", 1)
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\nmodule \\\w+\$acq_top\.{} \(".format(re.escape(instance)), text)
    if not found:
        sys.exit("FOUR-STATE FAIL: instance {} not found for --drop-reset".format(instance))
    start = found.start()
    end = text.find("\nendmodule", start)
    body = text[start:end]
    pattern = re.compile(r"always @\(posedge (\w+), negedge \w+\)\s*\n\s*if \(!\w+\) {0} <= [^;]+;\s*\n\s*else {0} <= ([^;]+);"
                         .format(re.escape(signal)))
    body, count = pattern.subn(r"always @(posedge \1) {} <= \2;".format(signal), body)
    if count != 1:
        sys.exit("FOUR-STATE FAIL: register {} with an asynchronous reset not found in {}".format(signal, instance))
    patched = path.replace(".v", "_no_reset.v")
    with open(patched, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    return patched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist of acq_top instead of the RTL")
    parser.add_argument("--design", default="design.json", help="design file of the RTL, such as a revision's")
    parser.add_argument("--out", default="build/four_state", help="work folder")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles after rst_n rises")
    parser.add_argument("--drop-reset", metavar="INSTANCE.REGISTER",
                        help="remove the reset of one RTL register, to see the check fail")
    parser.add_argument("-D", dest="defines", action="append", default=[], help="define for Icarus")
    args = parser.parse_args()

    work = os.path.join(ROOT, args.out)
    os.makedirs(work, exist_ok=True)
    for path in CELL_MODELS + SRAM_MODELS:
        if not os.path.isfile(path):
            sys.exit("FOUR-STATE FAIL: model missing: " + path)

    if args.netlist:
        design = os.path.abspath(args.netlist)
        if not os.path.isfile(design):
            sys.exit("FOUR-STATE FAIL: netlist missing: " + design)
        if args.drop_reset:
            sys.exit("FOUR-STATE FAIL: --drop-reset applies to the RTL only")
    else:
        design = elaborate_rtl(work, args.design)
        if args.drop_reset:
            design = drop_reset(design, args.drop_reset)

    bench = BENCH.replace("@CYCLES@", str(args.cycles))
    bench = bench.replace("@CLK_CHECKS@", "\n".join(CHECK.format(name=name) for name in CLK_OUTPUTS))
    bench = bench.replace("@PCLK_CHECKS@", "\n".join(CHECK.format(name=name) for name in PCLK_OUTPUTS))
    bench_path = os.path.join(work, "four_state_tb.v")
    with open(bench_path, "w") as handle:
        handle.write(bench)

    image = os.path.join(work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "four_state_tb"]
    command += ["-D" + define for define in args.defines]
    command += CELL_MODELS + SRAM_MODELS + [design, bench_path]
    if run(command, os.path.join(work, "iverilog.log")) != 0:
        sys.exit("FOUR-STATE FAIL: Icarus could not compile, see " + os.path.join(work, "iverilog.log"))

    log = os.path.join(work, "simulation.log")
    run(["vvp", "-n", image], log)
    with open(log) as handle:
        text = handle.read()
    verdicts = [line for line in text.splitlines() if line.startswith("FOUR-STATE ")]
    for line in text.splitlines():
        if line.startswith("X or Z"):
            print(line)
    source = args.netlist if args.netlist else ("RTL" if args.design == "design.json" else "RTL of " + args.design) + (" without the reset of " + args.drop_reset if args.drop_reset else "")
    if len(verdicts) != 1:
        print("FOUR-STATE FAIL ({}): no verdict from the simulation, see {}".format(source, log))
        return 1
    print("{} ({})".format(verdicts[0], source))
    return 0 if verdicts[0].startswith("FOUR-STATE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
