// Complex coefficient multiply for one difference channel
module acq_calibration_axis (
    input  logic              clk,
    input  logic              rst_n,
    input  logic signed [7:0] sample_i,
    input  logic signed [7:0] sample_q,
    input  logic signed [9:0] coefficient_real,
    input  logic signed [9:0] coefficient_imag,
    output logic signed [7:0] corrected_i,
    output logic signed [7:0] corrected_q
);

endmodule
