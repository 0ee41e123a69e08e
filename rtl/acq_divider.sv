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

    logic               negative;
    logic signed [33:0] remainder;
    logic [15:0]        quotient_bits;

    logic [32:0]        magnitude;
    logic [33:0]        shifted;
    logic               add_back;
    logic [33:0]        operand;
    logic [17:0]        low_sum;
    logic [16:0]        high_sum;
    logic [16:0]        high_sum_carry;
    logic signed [33:0] remainder_next;

    assign magnitude = numerator[32] ? 33'(-numerator) : 33'(numerator);

    // One add or subtract per step. The adder is split into two halves with the upper half
    // computed for both carries, because a 34-bit ripple carry does not fit the cycle.
    assign add_back = remainder[33] && !first;
    assign shifted = first ? remainder : {remainder[32:0], 1'b0};
    assign operand = add_back ? {2'b00, denominator} : ~{2'b00, denominator};
    assign low_sum = 18'(({1'b0, shifted[16:0], 1'b1} + {1'b0, operand[16:0], !add_back}) >> 1);
    assign high_sum = shifted[33:17] + operand[33:17];
    assign high_sum_carry = 17'(({shifted[33:17], 1'b1} + {operand[33:17], 1'b1}) >> 1);
    assign remainder_next = {low_sum[17] ? high_sum_carry : high_sum, low_sum[16:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            negative <= 1'b0;
            remainder <= '0;
            quotient_bits <= '0;
        end else if (load) begin
            negative <= numerator[32];
            remainder <= {1'b0, magnitude};
            quotient_bits <= '0;
        end else if (step) begin
            remainder <= remainder_next;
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
