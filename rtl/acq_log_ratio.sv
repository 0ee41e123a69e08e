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

    // The ratio is L(peak) - L(mean), where L(v) = 16 * e + T[m], e is the position of the
    // leading one and m the four bits below it. Inputs are held for many cycles around a
    // detection, so the four stages run freely and settle four cycles after the inputs.

    logic [4:0] peak_exponent;
    logic [4:0] mean_exponent;
    logic [8:0] peak_log;
    logic [8:0] mean_log;
    logic [7:0] ratio;

    logic [9:0] ratio_wide;
    logic [9:0] cn0_wide;

    function automatic logic [4:0] leading_one(input logic [31:0] value);
        logic [4:0] position;
        position = '0;
        for (int i = 0; i < 32; i++) begin
            if (value[i]) begin
                position = 5'(i);
            end
        end
        return position;
    endfunction

    function automatic logic [8:0] log_value(input logic [31:0] value, input logic [4:0] exponent);
        logic [3:0]  mantissa;
        logic [3:0]  fraction;
        mantissa = 4'((value << (5'd31 - exponent)) >> 27);
        case (mantissa)
            4'd0:  fraction = 4'd0;
            4'd1:  fraction = 4'd1;
            4'd2:  fraction = 4'd3;
            4'd3:  fraction = 4'd4;
            4'd4:  fraction = 4'd5;
            4'd5:  fraction = 4'd6;
            4'd6:  fraction = 4'd7;
            4'd7:  fraction = 4'd8;
            4'd8:  fraction = 4'd9;
            4'd9:  fraction = 4'd10;
            4'd10: fraction = 4'd11;
            4'd11: fraction = 4'd12;
            4'd12: fraction = 4'd13;
            4'd13: fraction = 4'd14;
            4'd14: fraction = 4'd15;
            default: fraction = 4'd15;
        endcase
        return {exponent, fraction};
    endfunction

    // Leading-one detection
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_exponent <= '0;
            mean_exponent <= '0;
        end else begin
            peak_exponent <= leading_one(peak);
            mean_exponent <= leading_one(mean);
        end
    end

    // Table lookup
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_log <= '0;
            mean_log <= '0;
        end else begin
            peak_log <= log_value(peak, peak_exponent);
            mean_log <= log_value(mean, mean_exponent);
        end
    end

    // Ratio limited to [0, 255]
    assign ratio_wide = {1'b0, peak_log} - {1'b0, mean_log};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio <= '0;
        end else if (ratio_wide[9]) begin
            ratio <= '0;
        end else if (ratio_wide[8]) begin
            ratio <= 8'd255;
        end else begin
            ratio <= ratio_wide[7:0];
        end
    end

    // Quality and C/N0
    assign cn0_wide = 10'(cn0_bias) + 10'((10'(ratio) + {1'b0, ratio, 1'b0}) >> 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quality <= '0;
            cn0 <= '0;
        end else begin
            quality <= ratio;
            cn0 <= (cn0_wide > 10'd255) ? 8'd255 : cn0_wide[7:0];
        end
    end

endmodule
