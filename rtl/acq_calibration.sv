// Clipping and difference-channel calibration
module acq_calibration (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              pin_valid,
    input  logic signed [7:0] pin_sum_i,
    input  logic signed [7:0] pin_sum_q,
    input  logic signed [7:0] pin_az_i,
    input  logic signed [7:0] pin_az_q,
    input  logic signed [7:0] pin_el_i,
    input  logic signed [7:0] pin_el_q,

    input  logic signed [9:0] work_coefficient_az_real,
    input  logic signed [9:0] work_coefficient_az_imag,
    input  logic signed [9:0] work_coefficient_el_real,
    input  logic signed [9:0] work_coefficient_el_imag,

    output logic              cal_valid,
    output logic signed [7:0] cal_sum_i,
    output logic signed [7:0] cal_sum_q,
    output logic signed [7:0] cal_az_i,
    output logic signed [7:0] cal_az_q,
    output logic signed [7:0] cal_el_i,
    output logic signed [7:0] cal_el_q,
    output logic              cal_clip
);

endmodule
