// Noncoherent buffer, its update and the two shared multipliers
//
// In the last segment of a coherent block, each sum-lane word written to the coherent buffer arrives
// here, and we add (I*I + Q*Q) >> nc_shift to the old noncoherent word with 32-bit saturation. The old
// word is read one cycle after the update and the sum is written five cycles later, with the add split
// over two cycles, so reads and writes alternate on the single port in the dump's two-cycle rhythm.
// While no dump runs, the detector borrows the two multipliers and reads the buffer.
module acq_noncoherent (
    input  logic               clk,
    input  logic               reset_n,
    input  logic [4:0]         nc_shift,
    input  logic               nc_enable,
    input  logic               nc_first,

    input  logic               update_valid,
    input  logic [7:0]         update_address,
    input  logic signed [15:0] update_i,
    input  logic signed [15:0] update_q,

    input  logic               multiply_valid,
    input  logic signed [15:0] multiply_a0,
    input  logic signed [15:0] multiply_b0,
    input  logic signed [15:0] multiply_a1,
    input  logic signed [15:0] multiply_b1,
    output logic signed [32:0] product_sum,

    input  logic               scan_read,
    input  logic [7:0]         scan_address,
    input  logic               window_start,
    input  logic [7:0]         window_address,
    output logic [31:0]        read_data
);

    // Multiplier operands
    logic               accepted;
    logic signed [15:0] operand_a0;
    logic signed [15:0] operand_b0;
    logic signed [15:0] operand_a1;
    logic signed [15:0] operand_b1;

    assign accepted = update_valid & nc_enable;

    always_ff @(posedge clk) begin
        if (multiply_valid) begin
            operand_a0 <= multiply_a0;
            operand_b0 <= multiply_b0;
            operand_a1 <= multiply_a1;
            operand_b1 <= multiply_b1;
        end else if (accepted) begin
            operand_a0 <= update_i;
            operand_b0 <= update_i;
            operand_a1 <= update_q;
            operand_b1 <= update_q;
        end
    end

    // Two multipliers in carry-save form
    logic [32:0] sum_row_0;
    logic [32:0] carry_row_0;
    logic [32:0] sum_row_1;
    logic [32:0] carry_row_1;

    acq_multiplier u_multiplier_0 (
        .clk       (clk),
        .a         (operand_a0),
        .b         (operand_b0),
        .sum_row   (sum_row_0),
        .carry_row (carry_row_0)
    );

    acq_multiplier u_multiplier_1 (
        .clk       (clk),
        .a         (operand_a1),
        .b         (operand_b1),
        .sum_row   (sum_row_1),
        .carry_row (carry_row_1)
    );

    // Four rows into two, then the low half of their add
    logic [32:0] merged_sum;
    logic [32:0] merged_carry;
    logic [32:0] partial_sum;
    logic [32:0] partial_carry;

    assign merged_sum = sum_row_0 ^ carry_row_0 ^ sum_row_1;
    assign merged_carry = {(sum_row_0[31:0] & carry_row_0[31:0]) | (sum_row_0[31:0] & sum_row_1[31:0])
                           | (carry_row_0[31:0] & sum_row_1[31:0]), 1'b0};
    assign partial_sum = merged_sum ^ merged_carry ^ carry_row_1;
    assign partial_carry = {(merged_sum[31:0] & merged_carry[31:0]) | (merged_sum[31:0] & carry_row_1[31:0])
                            | (merged_carry[31:0] & carry_row_1[31:0]), 1'b0};

    logic [16:0] sum_low;
    logic [16:0] high_sum;
    logic [16:0] high_carry;

    always_ff @(posedge clk) begin
        sum_low <= {1'b0, partial_sum[15:0]} + {1'b0, partial_carry[15:0]};
        high_sum <= partial_sum[32:16];
        high_carry <= partial_carry[32:16];
    end

    // High half with the low carry
    always_ff @(posedge clk) begin
        product_sum <= {high_sum + high_carry + 17'(sum_low[16]), sum_low[15:0]};
    end

    // Update pipeline, one stage per cycle
    logic [6:1] stage_valid;
    logic [7:0] stage_address [6:1];
    logic [4:1] stage_first;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[5:1], accepted};
        end
    end

    always_ff @(posedge clk) begin
        stage_address[1] <= update_address;
        stage_first[1] <= nc_first;
        for (int k = 2; k <= 6; k++) begin
            stage_address[k] <= stage_address[k-1];
        end
        for (int k = 2; k <= 4; k++) begin
            stage_first[k] <= stage_first[k-1];
        end
    end

    // Old word and shifted power, then the low half, then the high half with saturation
    logic [31:0] shifted;
    logic [31:0] old_value;
    logic [16:0] low_total;
    logic [16:0] high_total;
    logic [31:0] new_value;

    always_ff @(posedge clk) begin
        shifted <= product_sum[31:0] >> nc_shift;
        old_value <= stage_first[4] ? 32'd0 : read_data;
        low_total <= {1'b0, old_value[15:0]} + {1'b0, shifted[15:0]};
    end

    assign high_total = {1'b0, old_value[31:16]} + {1'b0, shifted[31:16]} + 17'(low_total[16]);
    assign new_value = high_total[16] ? 32'hFFFF_FFFF : {high_total[15:0], low_total[15:0]};

    // Window strobe, registered here from the request decoded a cycle earlier, because the
    // register file and the search control sit across the die from this unit's SRAM.
    logic window_read;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_read <= 1'b0;
        end else begin
            window_read <= window_start;
        end
    end

    // SRAM input registers
    logic        memory_enable;
    logic        memory_write;
    logic [7:0]  memory_address;
    logic [31:0] memory_write_data;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
        end else begin
            memory_enable <= stage_valid[6] || stage_valid[1] || scan_read || window_read;
            memory_write <= stage_valid[6];
        end
    end

    // The address and write data have no reset, so that a core reset asserted between two clock
    // edges cannot change them while the SRAM samples them. The enable and write flops are cleared
    // at once, and the memory stays idle until they are set again.
    always_ff @(posedge clk) begin
        if (stage_valid[6]) begin
            memory_address <= stage_address[6];
            memory_write_data <= new_value;
        end else if (stage_valid[1]) begin
            memory_address <= stage_address[1];
        end else if (scan_read) begin
            memory_address <= scan_address;
        end else if (window_read) begin
            memory_address <= window_address;
        end
    end

    logic [31:0] memory_data;

    acq_sram_256x32 u_mem (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_write_data),
        .read_data  (memory_data)
    );

    // Read register, straight from the SRAM, whose output holds between reads
    always_ff @(posedge clk) begin
        read_data <= memory_data;
    end

endmodule
