// Group of up to eight lags behind one sample register and one clock gate
module acq_lag_group #(
    parameter int SIZE = 8
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic signed [7:0]  sample_i,
    input  logic signed [7:0]  sample_q,
    input  logic               correlate,
    input  logic               shift,
    input  logic [SIZE-1:0]    code,
    input  logic signed [15:0] shift_in_i,
    input  logic signed [15:0] shift_in_q,
    output logic signed [15:0] dump_i,
    output logic signed [15:0] dump_q
);

    logic signed [7:0] group_sample_i;
    logic signed [7:0] group_sample_q;
    logic group_correlate;
    logic group_shift;
    logic gated_clk;

    // Group sample register
    always_ff @(posedge clk) begin
        group_sample_i <= sample_i;
        group_sample_q <= sample_q;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            group_correlate <= 1'b0;
            group_shift <= 1'b0;
        end else begin
            group_correlate <= correlate;
            group_shift <= shift;
        end
    end

    // Accumulators run only to correlate or to shift
    acq_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_correlate | group_shift),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Lags, shifting toward lag 0
    logic signed [15:0] value_i [SIZE+1];
    logic signed [15:0] value_q [SIZE+1];

    assign value_i[SIZE] = shift_in_i;
    assign value_q[SIZE] = shift_in_q;

    for (genvar j = 0; j < SIZE; j++) begin : g_lag
        acq_accumulator u_i (
            .clk      (gated_clk),
            .sample   (group_sample_i),
            .code     (code[j]),
            .shift    (group_shift),
            .shift_in (value_i[j+1]),
            .value    (value_i[j])
        );

        acq_accumulator u_q (
            .clk      (gated_clk),
            .sample   (group_sample_q),
            .code     (code[j]),
            .shift    (group_shift),
            .shift_in (value_q[j+1]),
            .value    (value_q[j])
        );
    end

    assign dump_i = value_i[0];
    assign dump_q = value_q[0];

endmodule
