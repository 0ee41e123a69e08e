// One 16-bit correlation accumulator of a lag
module acq_accumulator (
    input  logic               clk,
    input  logic signed [7:0]  sample,
    input  logic               code,
    input  logic               shift,
    input  logic signed [15:0] shift_in,
    output logic signed [15:0] value
);

    logic signed [15:0] addend;
    logic signed [15:0] sum;

    // code 1 means -1, so the sample is negated by inversion and a carry in
    assign addend = {{8{sample[7] ^ code}}, sample ^ {8{code}}};
    assign sum = value + addend + 16'(code);

    // The clock is gated, so every edge either correlates or shifts. The dump shifts zeros in
    // behind the last lag, so each pass starts from cleared accumulators.
    always_ff @(posedge clk) begin
        if (shift) begin
            value <= shift_in;
        end else begin
            value <= sum;
        end
    end

endmodule
