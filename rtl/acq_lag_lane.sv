// One channel's lags, its sample tree and its code delay line
module acq_lag_lane #(
    parameter int LAGS = 32
) (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_en,
    input  logic signed [7:0]  sample_i,
    input  logic signed [7:0]  sample_q,
    input  logic               sample_valid,
    input  logic               dump_shift,
    input  logic               replica_valid,
    input  logic               replica,
    output logic signed [15:0] dump_i,
    output logic signed [15:0] dump_q
);

    localparam int GROUPS = (LAGS + 7) / 8;

    // Lane register, root of the sample tree
    logic signed [7:0] lane_sample_i;
    logic signed [7:0] lane_sample_q;
    logic lane_correlate;
    logic lane_shift;

    always_ff @(posedge clk) begin
        lane_sample_i <= sample_i;
        lane_sample_q <= sample_q;
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lane_correlate <= 1'b0;
            lane_shift <= 1'b0;
        end else begin
            lane_correlate <= sample_valid;
            lane_shift <= dump_shift;
        end
    end

    // Replica pipeline from the code generator
    logic [1:0] replica_stage_valid;
    logic [1:0] replica_stage;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            replica_stage_valid <= 2'b00;
            replica_stage <= 2'b00;
        end else begin
            replica_stage_valid <= {replica_stage_valid[0], replica_valid};
            replica_stage <= {replica_stage[0], replica};
        end
    end

    // Code delay line: tap LAGS-1-k feeds lag k, so lag k runs k samples ahead in code phase
    logic [LAGS-1:0] code_line;

    always_ff @(posedge clk) begin
        if (replica_stage_valid[1]) begin
            code_line <= {code_line[LAGS-2:0], replica_stage[1]};
        end
    end

    // Groups of eight lags, dumping toward lag 0
    logic signed [15:0] chain_i [GROUPS+1];
    logic signed [15:0] chain_q [GROUPS+1];

    assign chain_i[GROUPS] = 16'sd0;
    assign chain_q[GROUPS] = 16'sd0;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        localparam int SIZE = (g == GROUPS - 1) ? LAGS - 8 * g : 8;

        logic [SIZE-1:0] group_code;

        for (genvar j = 0; j < SIZE; j++) begin : g_tap
            assign group_code[j] = code_line[LAGS - 1 - 8 * g - j];
        end

        acq_lag_group #(
            .SIZE (SIZE)
        ) u_group (
            .clk        (clk),
            .reset_n    (reset_n),
            .scan_en    (scan_en),
            .sample_i   (lane_sample_i),
            .sample_q   (lane_sample_q),
            .correlate  (lane_correlate),
            .shift      (lane_shift),
            .code       (group_code),
            .shift_in_i (chain_i[g+1]),
            .shift_in_q (chain_q[g+1]),
            .dump_i     (chain_i[g]),
            .dump_q     (chain_q[g])
        );
    end

    assign dump_i = chain_i[0];
    assign dump_q = chain_q[0];

endmodule
