// Signed 16x16 multiplier in two stages: carry-save tree, then the carry-propagate add
module acq_multiplier (
    input  logic               clk,
    input  logic signed [15:0] a,
    input  logic signed [15:0] b,
    output logic signed [31:0] product
);

    localparam int ROWS = 17;
    localparam int LEVELS = 6;

    function automatic int rows_at(int level);
        int count;
        count = ROWS;
        for (int l = 0; l < level; l++) begin
            count = (count / 3) * 2 + count % 3;
        end
        return count;
    endfunction

    // Baugh-Wooley partial products, with the constant row last
    logic [31:0] partial [ROWS];

    for (genvar j = 0; j < 16; j++) begin : g_row
        for (genvar i = 0; i < 16; i++) begin : g_bit
            if ((i == 15) != (j == 15)) begin : g_inverted
                assign partial[j][i+j] = ~(a[i] & b[j]);
            end else begin : g_plain
                assign partial[j][i+j] = a[i] & b[j];
            end
        end
        if (j > 0) begin : g_low
            assign partial[j][j-1:0] = '0;
        end
        assign partial[j][31:j+16] = '0;
    end

    assign partial[16] = 32'h8001_0000;

    // Carry-save reduction, three rows into two per level
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int IN = rows_at(level);
        localparam int OUT = rows_at(level + 1);
        localparam int GROUPS = IN / 3;

        logic [31:0] source [IN];
        logic [31:0] result [OUT];

        if (level == 0) begin : g_first
            assign source = partial;
        end else begin : g_next
            assign source = g_level[level-1].result;
        end

        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
            logic [31:0] x;
            logic [31:0] y;
            logic [31:0] z;
            logic [30:0] carry;

            assign x = source[3*g];
            assign y = source[3*g+1];
            assign z = source[3*g+2];
            assign carry = (x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]);
            assign result[2*g] = x ^ y ^ z;
            assign result[2*g+1] = {carry, 1'b0};
        end

        for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
            assign result[r-GROUPS] = source[r];
        end
    end

    logic [31:0] sum_row;
    logic [31:0] carry_row;

    always_ff @(posedge clk) begin
        sum_row <= g_level[LEVELS-1].result[0];
        carry_row <= g_level[LEVELS-1].result[1];
    end

    always_ff @(posedge clk) begin
        product <= sum_row + carry_row;
    end

endmodule
