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

    // We divide magnitudes and apply the sign at the end. The first step subtracts the
    // denominator without a shift and gives the integer bit, so a set integer bit means
    // |N| >= P and the result saturates. The other 15 steps give the fraction bits.
    // The step and first controls come registered from the step counter, and the add or
    // subtract choice is registered with the remainder, so no decode sits ahead of the adder.

    logic               negative;
    logic signed [33:0] remainder;
    logic               add_back;
    logic [15:0]        quotient_bits;

    logic [32:0]        magnitude;
    logic [33:0]        shifted;
    logic signed [33:0] remainder_next;

    assign magnitude = numerator[32] ? 33'(-numerator) : 33'(numerator);

    // One add or subtract per step
    assign shifted = first ? remainder : {remainder[32:0], 1'b0};
    assign remainder_next = add_back ? shifted + {2'b00, denominator}
                                     : shifted - {2'b00, denominator};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            negative <= 1'b0;
            remainder <= '0;
            add_back <= 1'b0;
            quotient_bits <= '0;
        end else if (load) begin
            negative <= numerator[32];
            remainder <= {1'b0, magnitude};
            add_back <= 1'b0;
            quotient_bits <= '0;
        end else if (step) begin
            remainder <= remainder_next;
            add_back <= remainder_next[33];
            quotient_bits <= {quotient_bits[14:0], !remainder_next[33]};
        end
    end

    // Sign and saturation
    always_comb begin
        if (quotient_bits[15]) begin
            quotient = negative ? -16'sd32768 : 16'sd32767;
        end else if (negative) begin
            quotient = -$signed({1'b0, quotient_bits[14:0]});
        end else begin
            quotient = $signed({1'b0, quotient_bits[14:0]});
        end
    end

endmodule
