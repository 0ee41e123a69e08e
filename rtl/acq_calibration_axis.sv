// Complex coefficient multiply for one difference channel
module acq_calibration_axis (
    input  logic              clk,
    input  logic              rst_n,
    input  logic signed [7:0] sample_i,
    input  logic signed [7:0] sample_q,
    input  logic signed [9:0] coefficient_real,
    input  logic signed [9:0] coefficient_imag,
    output logic signed [7:0] corrected_i,
    output logic signed [7:0] corrected_q
);

    logic signed [17:0] product_real_real;
    logic signed [17:0] product_imag_imag;
    logic signed [17:0] product_real_imag;
    logic signed [17:0] product_imag_real;

    logic signed [10:0] sum_i_whole;
    logic signed [10:0] sum_q_whole;

    // The fraction bits are not read yet. We keep them for the round-half-even change of the
    // third stage, which needs them as registers that synthesis has not removed.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep *) logic [7:0] sum_i_fraction;
    (* keep *) logic [7:0] sum_q_fraction;
    /* verilator lint_on UNUSEDSIGNAL */

    logic signed [18:0] sum_i_next;
    logic signed [18:0] sum_q_next;

    function automatic logic signed [7:0] saturate127(input logic signed [10:0] value);
        if (value > 11'sd127) begin
            return 8'sd127;
        end else if (value < -11'sd127) begin
            return -8'sd127;
        end else begin
            return value[7:0];
        end
    endfunction

    // Products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_real_real <= '0;
            product_imag_imag <= '0;
            product_real_imag <= '0;
            product_imag_real <= '0;
        end else begin
            product_real_real <= sample_i * coefficient_real;
            product_imag_imag <= sample_q * coefficient_imag;
            product_real_imag <= sample_i * coefficient_imag;
            product_imag_real <= sample_q * coefficient_real;
        end
    end

    // Sums
    assign sum_i_next = 19'(product_real_real) - 19'(product_imag_imag);
    assign sum_q_next = 19'(product_real_imag) + 19'(product_imag_real);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i_whole <= '0;
            sum_q_whole <= '0;
            sum_i_fraction <= '0;
            sum_q_fraction <= '0;
        end else begin
            sum_i_whole <= sum_i_next[18:8];
            sum_q_whole <= sum_q_next[18:8];
            sum_i_fraction <= sum_i_next[7:0];
            sum_q_fraction <= sum_q_next[7:0];
        end
    end

    // Shift by 8 with truncation, then saturation
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corrected_i <= '0;
            corrected_q <= '0;
        end else begin
            corrected_i <= saturate127(sum_i_whole);
            corrected_q <= saturate127(sum_q_whole);
        end
    end

endmodule
