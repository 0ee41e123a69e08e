// Radix-2 nonrestoring divider, signed Q1.15 quotient
module acq_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic               step,
    input  logic               first,
    input  logic signed [32:0] numerator,
    input  logic [31:0]        denominator,
    output logic signed [15:0] quotient
);

endmodule
