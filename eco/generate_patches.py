#!/usr/bin/env python3
"""Writes eco/a and eco/b rtl.patch and model.patch from the base sources and the edits below.

Run from the repository root: python3 eco/generate_patches.py [a] [b]
Each edit replaces text that must occur exactly once, so a base that has moved under an edit stops
the script instead of giving a patch that does something else. B is written against the base with A
applied, which is the order in which flow/revisions.mk applies them.
"""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTS = {"rtl": ["rtl"], "model": ["model"]}


# ECO A: a second scan of the noncoherent buffer after every dwell's scan, with the non-adjacent peak
# test, STATUS bit 16, and the revision code 0x11

DETECTOR_SECOND_SCAN = """
    // Second scan. A value more than one hypothesis from the peak that reaches half of it sets the
    // reject flag. Reads come one a cycle, so when a value is compared, the peak-index flags of the
    // read after it, its own read and the read before it are in check_peak[1], [2] and [3]. A flag is
    // taken a cycle after its read, because the index of a peak at the first scan's last hypothesis
    // is latched only then. Nothing is read before hypothesis 0 or after 255, so hypotheses 0 and 255
    // are not neighbours. The peak, the total and the products above see none of these reads.
    logic [3:1] check_stage;
    logic [3:1] check_peak;
    logic       near;

    assign near = |check_peak;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            check_stage <= '0;
            check_peak <= '0;
            check_reject <= 1'b0;
        end else begin
            check_stage <= {check_stage[2:1], scan_read && checking};
            check_peak <= {check_peak[2:1], check_stage[1] && address_stage[1] == scan_index};
            if (scan_start) begin
                check_reject <= 1'b0;
            end else if (check_stage[3] && !near && {nc_data, 1'b0} >= {1'b0, scan_peak}) begin
                check_reject <= 1'b1;
            end
        end
    end

endmodule
"""

ECO_A = {
    "rtl/acq_detector.sv": [
        ("// peak are latched as they leave the multiplier pipeline four cycles later.\n",
         "// peak are latched as they leave the multiplier pipeline four cycles later. A second scan follows\n"
         "// at once, reading one hypothesis a cycle, and looks for a value away from the peak that reaches\n"
         "// half of it. scan_done waits for its end.\n"),
        ("    output logic               scan_done,\n",
         "    output logic               scan_done,\n"
         "    output logic               check_reject,\n"),
        ("    // Read issue, one hypothesis every three cycles\n"
         "    logic       issuing;\n",
         "    // Read issue, one hypothesis every three cycles, then one a cycle in the second scan\n"
         "    logic       issuing;\n"
         "    logic       checking;\n"),
        ("            issuing <= 1'b0;\n"
         "            spacing <= 2'd0;\n",
         "            issuing <= 1'b0;\n"
         "            checking <= 1'b0;\n"
         "            spacing <= 2'd0;\n"),
        ("            scan_read <= 1'b0;\n"
         "            if (scan_start) begin\n"
         "                issuing <= 1'b1;\n",
         "            scan_read <= 1'b0;\n"
         "            // The read of hypothesis 255 ends each scan, so it toggles the second-scan flag.\n"
         "            if (scan_read && scan_address == 8'd255) begin\n"
         "                checking <= !checking;\n"
         "            end\n"
         "            if (scan_start) begin\n"
         "                issuing <= 1'b1;\n"
         "                checking <= 1'b0;\n"),
        ("                    if (next_address == 8'd255) begin\n"
         "                        issuing <= 1'b0;\n",
         "                    if (next_address == 8'd255 && checking) begin\n"
         "                        issuing <= 1'b0;\n"),
        ("                spacing <= (spacing == 2'd2) ? 2'd0 : spacing + 2'd1;\n",
         "                spacing <= (checking || spacing == 2'd2) ? 2'd0 : spacing + 2'd1;\n"),
        ("            read_stage <= {read_stage[4:1], scan_read};\n",
         "            read_stage <= {read_stage[4:1], scan_read && !checking};\n"),
        ("            scan_done <= product_last[4];\n",
         "            scan_done <= product_last[4] && !checking;\n"),
        ("\nendmodule\n", DETECTOR_SECOND_SCAN),
    ],
    "rtl/acq_sequencer.sv": [
        ("    input  logic [31:0]        scan_mean,\n",
         "    input  logic [31:0]        scan_mean,\n"
         "    input  logic               check_reject,\n"),
        ("    output logic               status_agc_settled,\n",
         "    output logic               status_agc_settled,\n"
         "    output logic               status_sidelobe_rejected,\n"),
        ("    // updated and the detection test applied over about a dozen cycles. The best passing bin is\n",
         "    // updated and the detection test applied over about a dozen cycles, together with the\n"
         "    // detector's non-adjacent peak test. The best passing bin is\n"),
        ("    logic               pass;\n",
         "    logic               threshold_met;\n"
         "    logic               pass;\n"),
        ("            status_agc_settled <= 1'b0;\n"
         "            last_peak <= '0;\n",
         "            status_agc_settled <= 1'b0;\n"
         "            status_sidelobe_rejected <= 1'b0;\n"
         "            last_peak <= '0;\n"),
        ("                        status_agc_settled <= 1'b0;\n"
         "                        settle_count",
         "                        status_agc_settled <= 1'b0;\n"
         "                        status_sidelobe_rejected <= 1'b0;\n"
         "                        settle_count"),
        ("                COMPARE: begin\n"
         "                    state <= DECIDE;\n"
         "                end\n",
         "                COMPARE: begin\n"
         "                    if (threshold_met && check_reject) begin\n"
         "                        status_sidelobe_rejected <= 1'b1;\n"
         "                    end\n"
         "                    state <= DECIDE;\n"
         "                end\n"),
        ("    assign scaled_peak = {4'd0, last_peak, 4'd0};\n",
         "    assign scaled_peak = {4'd0, last_peak, 4'd0};\n"
         "    assign threshold_met = floor_met && (greater_high || (equal_high && greater_low));\n"),
        ("                COMPARE: begin\n"
         "                    pass <= floor_met && (greater_high || (equal_high && greater_low));\n"
         "                end\n",
         "                COMPARE: begin\n"
         "                    pass <= threshold_met && !check_reject;\n"
         "                end\n"),
    ],
    "rtl/acq_registers.sv": [
        ("    input  logic              status_agc_settled,\n",
         "    input  logic              status_agc_settled,\n"
         "    input  logic              status_sidelobe_rejected,\n"),
        ("                register_value = {16'd0, status_bin, status_agc_settled,",
         "                register_value = {15'd0, status_sidelobe_rejected, status_bin, status_agc_settled,"),
        ("        .CODE (8'h10)\n",
         "        .CODE (8'h11)\n"),
    ],
    "rtl/acq_top.sv": [
        ("    logic               scan_done;\n",
         "    logic               scan_done;\n"
         "    logic               check_reject;\n"),
        ("        .scan_done      (scan_done),\n",
         "        .scan_done      (scan_done),\n"
         "        .check_reject   (check_reject),\n"),
        ("    logic               status_agc_settled;\n",
         "    logic               status_agc_settled;\n"
         "    logic               status_sidelobe_rejected;\n"),
        ("        .scan_mean                (scan_mean),\n",
         "        .scan_mean                (scan_mean),\n"
         "        .check_reject             (check_reject),\n"),
        ("        .status_agc_settled       (status_agc_settled),\n",
         "        .status_agc_settled       (status_agc_settled),\n"
         "        .status_sidelobe_rejected (status_sidelobe_rejected),\n"),
        ("        .status_agc_settled  (status_agc_settled),\n",
         "        .status_agc_settled  (status_agc_settled),\n"
         "        .status_sidelobe_rejected (status_sidelobe_rejected),\n"),
    ],
    "model/acq_model.py": [
        ("def dwell_passes(peak, running_mean, settings):\n"
         "    return 16 * peak > settings.threshold * running_mean and running_mean >= settings.noise_floor\n",
         "def dwell_passes(peak, running_mean, settings):\n"
         "    return 16 * peak > settings.threshold * running_mean and running_mean >= settings.noise_floor\n"
         "\n"
         "\n"
         "def sidelobe_rejects(noncoherent, peak, index):\n"
         "    \"\"\"True when a hypothesis more than one index from the peak, with no wrap, reaches half of it.\"\"\"\n"
         "    return any(2 * int(v) >= peak for h, v in enumerate(noncoherent) if abs(h - index) > 1)\n"
         "\n"
         "\n"
         "def judge_dwell(dwell, running_mean, settings):\n"
         "    dwell.running_mean = running_mean\n"
         "    threshold_met = dwell_passes(dwell.peak, running_mean, settings)\n"
         "    dwell.sidelobe_rejected = threshold_met and sidelobe_rejects(dwell.noncoherent, dwell.peak, dwell.index)\n"
         "    dwell.passed = threshold_met and not dwell.sidelobe_rejected\n"),
        ("        running_mean = update_mean(running_mean, dwell.mean, not dwells)\n"
         "        dwell.running_mean = running_mean\n"
         "        dwell.passed = dwell_passes(dwell.peak, running_mean, settings)\n",
         "        running_mean = update_mean(running_mean, dwell.mean, not dwells)\n"
         "        judge_dwell(dwell, running_mean, settings)\n"),
        ("        running_mean = update_mean(running_mean, dwell.mean, False)\n"
         "        dwell.running_mean = running_mean\n"
         "        dwell.passed = dwell_passes(dwell.peak, running_mean, settings)\n",
         "        running_mean = update_mean(running_mean, dwell.mean, False)\n"
         "        judge_dwell(dwell, running_mean, settings)\n"),
        ("    result[\"running_mean\"] = running_mean\n",
         "    result[\"sidelobe_rejected\"] = any(d.sidelobe_rejected for d in dwells)\n"
         "    result[\"running_mean\"] = running_mean\n"),
        ("REVISION = 0x10\n",
         "REVISION = 0x11\n"),
    ],
    "model/make_cases.py": [
        ("        words[LAYOUT[\"flags\"]] = int(result[\"found\"]) | int(result[\"not_found\"]) << 1"
         " | int(result[\"settled\"]) << 2\n",
         "        words[LAYOUT[\"flags\"]] = (int(result[\"found\"]) | int(result[\"not_found\"]) << 1"
         " | int(result[\"settled\"]) << 2\n"
         "                                   | int(result[\"sidelobe_rejected\"]) << 3)\n"),
        ("            words[base] = dwell.bin | int(dwell.passed) << 8 | confirmation << 9\n",
         "            words[base] = (dwell.bin | int(dwell.passed) << 8 | confirmation << 9\n"
         "                           | int(dwell.sidelobe_rejected) << 10)\n"),
    ],
}


# ECO B: round-half-even ahead of the saturation in the third calibration stage, and the revision
# code 0x20 of the next stepping

ECO_B = {
    "rtl/acq_calibration_axis.sv": [
        ("    // The fraction bits are not read yet. We keep them for the round-half-even change of the\n"
         "    // shift stage, which needs them as registers that synthesis has not removed.\n"
         "    /* verilator lint_off UNUSEDSIGNAL */\n"
         "    (* keep *) logic [7:0] sum_i_fraction;\n"
         "    (* keep *) logic [7:0] sum_q_fraction;\n"
         "    /* verilator lint_on UNUSEDSIGNAL */\n",
         "    (* keep *) logic [7:0] sum_i_fraction;\n"
         "    (* keep *) logic [7:0] sum_q_fraction;\n"),
        ("            return value[7:0];\n"
         "        end\n"
         "    endfunction\n",
         "            return value[7:0];\n"
         "        end\n"
         "    endfunction\n"
         "\n"
         "    // Round half to even: up when the fraction is above one half, or exactly one half with an\n"
         "    // odd whole part\n"
         "    function automatic logic signed [10:0] round_half_even(input logic signed [10:0] whole,\n"
         "                                                            input logic [7:0] fraction);\n"
         "        return whole + 11'(fraction[7] && (fraction[6:0] != 7'd0 || whole[0]));\n"
         "    endfunction\n"),
        ("    // Shift by 8 with truncation, then saturation\n",
         "    // Shift by 8 with round-half-even, then saturation\n"),
        ("            corrected_i <= saturate127(sum_i_whole);\n"
         "            corrected_q <= saturate127(sum_q_whole);\n",
         "            corrected_i <= saturate127(round_half_even(sum_i_whole, sum_i_fraction));\n"
         "            corrected_q <= saturate127(round_half_even(sum_q_whole, sum_q_fraction));\n"),
    ],
    "model/acq_model.py": [
        ("def calibrate_difference(sample_i, sample_q, coefficient):\n"
         "    real, imaginary = coefficient\n"
         "    sample_i = clip127(sample_i)\n"
         "    sample_q = clip127(sample_q)\n"
         "    out_i = (sample_i * real - sample_q * imaginary) >> 8\n"
         "    out_q = (sample_i * imaginary + sample_q * real) >> 8\n",
         "def shift_round_half_even(value):\n"
         "    \"\"\"value / 256 rounded to the nearest integer, ties to even.\"\"\"\n"
         "    whole = value >> 8\n"
         "    fraction = value & 0xFF\n"
         "    if fraction > 128 or (fraction == 128 and whole & 1):\n"
         "        whole += 1\n"
         "    return whole\n"
         "\n"
         "\n"
         "def calibrate_difference(sample_i, sample_q, coefficient):\n"
         "    real, imaginary = coefficient\n"
         "    sample_i = clip127(sample_i)\n"
         "    sample_q = clip127(sample_q)\n"
         "    out_i = shift_round_half_even(sample_i * real - sample_q * imaginary)\n"
         "    out_q = shift_round_half_even(sample_i * imaginary + sample_q * real)\n"),
        ("REVISION = 0x11\n",
         "REVISION = 0x20\n"),
    ],
    "rtl/acq_registers.sv": [
        ("        .CODE (8'h11)\n",
         "        .CODE (8'h20)\n"),
    ],
}

ECOS = {"a": ECO_A, "b": ECO_B}
ORDER = ["a", "b"]


def apply(tree, edits, letter):
    for path, changes in edits.items():
        target = tree / path
        text = target.read_text()
        for old, new in changes:
            count = text.count(old)
            if count != 1:
                sys.exit(f"ECO {letter.upper()}: {path}: the text to replace occurs {count} times, not once:\n{old}")
            text = text.replace(old, new)
        target.write_text(text)


def difference(before, after, folder):
    """diff -ruN of one folder, with the a/ and b/ prefixes of patch -p1 and no timestamps."""
    result = subprocess.run(["diff", "-ruN", f"a/{folder}", f"b/{folder}"], cwd=before.parent,
                            capture_output=True, text=True)
    if result.returncode not in (0, 1):
        sys.exit(f"diff failed: {result.stderr}")
    return re.sub(r"^((?:---|\+\+\+) \S+)\t.*$", r"\1", result.stdout, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("letters", nargs="*", help="a, b or both (the default)")
    letters = parser.parse_args().letters or ORDER
    if set(letters) - set(ORDER):
        parser.error(f"the ECOs are {', '.join(ORDER)}")

    with tempfile.TemporaryDirectory() as scratch:
        before, after = Path(scratch) / "a", Path(scratch) / "b"
        for tree in (before, after):
            for folders in PARTS.values():
                for folder in folders:
                    shutil.copytree(ROOT / folder, tree / folder)
        for letter in ORDER:
            apply(after, ECOS[letter], letter)
            if letter in letters:
                for part, folders in PARTS.items():
                    text = "".join(difference(before, after, folder) for folder in folders)
                    if not text:
                        sys.exit(f"ECO {letter.upper()}: the {part} patch is empty")
                    output = ROOT / "eco" / letter / f"{part}.patch"
                    output.parent.mkdir(exist_ok=True)
                    output.write_text(text)
                    print(f"wrote {output.relative_to(ROOT)}")
            apply(before, ECOS[letter], letter)


if __name__ == "__main__":
    main()
