// Correlator array: three lanes of LAGS lags, each lag with I and Q accumulators
module acq_lag_array #(
    parameter int LAGS = 32
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic               sample_valid,
    input  logic signed [7:0]  sample_sum_i,
    input  logic signed [7:0]  sample_sum_q,
    input  logic signed [7:0]  sample_az_i,
    input  logic signed [7:0]  sample_az_q,
    input  logic signed [7:0]  sample_el_i,
    input  logic signed [7:0]  sample_el_q,
    input  logic               dump_shift,
    input  logic               replica_valid,
    input  logic               replica,
    output logic signed [15:0] dump_sum_i,
    output logic signed [15:0] dump_sum_q,
    output logic signed [15:0] dump_az_i,
    output logic signed [15:0] dump_az_q,
    output logic signed [15:0] dump_el_i,
    output logic signed [15:0] dump_el_q
);

    acq_lag_lane #(
        .LAGS (LAGS)
    ) u_sum (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .sample_i      (sample_sum_i),
        .sample_q      (sample_sum_q),
        .sample_valid  (sample_valid),
        .dump_shift    (dump_shift),
        .replica_valid (replica_valid),
        .replica       (replica),
        .dump_i        (dump_sum_i),
        .dump_q        (dump_sum_q)
    );

    acq_lag_lane #(
        .LAGS (LAGS)
    ) u_az (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .sample_i      (sample_az_i),
        .sample_q      (sample_az_q),
        .sample_valid  (sample_valid),
        .dump_shift    (dump_shift),
        .replica_valid (replica_valid),
        .replica       (replica),
        .dump_i        (dump_az_i),
        .dump_q        (dump_az_q)
    );

    acq_lag_lane #(
        .LAGS (LAGS)
    ) u_el (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .sample_i      (sample_el_i),
        .sample_q      (sample_el_q),
        .sample_valid  (sample_valid),
        .dump_shift    (dump_shift),
        .replica_valid (replica_valid),
        .replica       (replica),
        .dump_i        (dump_el_i),
        .dump_q        (dump_el_q)
    );

endmodule
