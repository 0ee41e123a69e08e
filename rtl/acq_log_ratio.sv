// Log-ratio of peak over mean, quality and C/N0
module acq_log_ratio (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [31:0] peak,
    input  logic [31:0] mean,
    input  logic [7:0]  cn0_bias,
    output logic [7:0]  quality,
    output logic [7:0]  cn0
);

endmodule
