// Detector scan over the 256 hypotheses of a dwell
//
// We read one hypothesis every three cycles from the noncoherent buffer and the three coherent
// buffers at the same address. The read registers hold the words for those three cycles, in which
// the borrowed multipliers form S x conj(S), then Re(Daz x conj(S)), then Re(Del x conj(S)). The peak
// test and the sum for the mean run in the first of the three cycles, and the three products of a new
// peak are latched as they leave the multiplier pipeline four cycles later.
module acq_detector (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_start,
    output logic               scan_done,

    output logic               scan_read,
    output logic [7:0]         scan_address,
    input  logic [31:0]        sum_data,
    input  logic [31:0]        az_data,
    input  logic [31:0]        el_data,
    input  logic [31:0]        nc_data,

    output logic               multiply_valid,
    output logic signed [15:0] multiply_a0,
    output logic signed [15:0] multiply_b0,
    output logic signed [15:0] multiply_a1,
    output logic signed [15:0] multiply_b1,
    input  logic signed [32:0] product_sum,

    output logic [31:0]        scan_peak,
    output logic [7:0]         scan_index,
    output logic [31:0]        scan_mean,
    output logic [31:0]        scan_power,
    output logic signed [32:0] scan_num_az,
    output logic signed [32:0] scan_num_el
);

    // Read issue, one hypothesis every three cycles
    logic       issuing;
    logic [1:0] spacing;
    logic [7:0] next_address;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issuing <= 1'b0;
            spacing <= 2'd0;
            next_address <= 8'd0;
            scan_read <= 1'b0;
            scan_address <= 8'd0;
        end else begin
            scan_read <= 1'b0;
            if (scan_start) begin
                issuing <= 1'b1;
                spacing <= 2'd0;
                next_address <= 8'd0;
            end else if (issuing) begin
                if (spacing == 2'd0) begin
                    scan_read <= 1'b1;
                    scan_address <= next_address;
                    next_address <= next_address + 8'd1;
                    if (next_address == 8'd255) begin
                        issuing <= 1'b0;
                    end
                end
                spacing <= (spacing == 2'd2) ? 2'd0 : spacing + 2'd1;
            end
        end
    end

    // Read strobe follows the words through the SRAM and the read registers
    logic [5:1] read_stage;
    logic [5:1] last_stage;
    logic [7:0] address_stage [3:1];

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_stage <= '0;
            last_stage <= '0;
        end else begin
            read_stage <= {read_stage[4:1], scan_read};
            last_stage <= {last_stage[4:1], scan_read && scan_address == 8'd255};
        end
    end

    always_ff @(posedge clk) begin
        address_stage[1] <= scan_address;
        address_stage[2] <= address_stage[1];
        address_stage[3] <= address_stage[2];
    end

    // Peak test and sum, in the first cycle of each hypothesis. The sum's top byte takes the carry
    // a cycle later, which the three-cycle spacing allows.
    logic        first_hypothesis;
    logic        new_peak;
    logic        peak_held;
    logic [32:0] low_total;
    logic [7:0]  high_total;
    logic        carry_pending;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_hypothesis <= 1'b0;
        end else begin
            first_hypothesis <= address_stage[2] == 8'd0;
        end
    end

    assign new_peak = read_stage[3] && (first_hypothesis || nc_data > scan_peak);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scan_peak <= 32'd0;
            scan_index <= 8'd0;
            low_total <= 33'd0;
            high_total <= 8'd0;
            carry_pending <= 1'b0;
            peak_held <= 1'b0;
        end else begin
            if (new_peak) begin
                scan_peak <= nc_data;
                scan_index <= address_stage[3];
            end
            carry_pending <= 1'b0;
            if (read_stage[3]) begin
                peak_held <= new_peak;
                low_total <= {1'b0, first_hypothesis ? 32'd0 : low_total[31:0]} + {1'b0, nc_data};
                if (first_hypothesis) begin
                    high_total <= 8'd0;
                end
            end else if (read_stage[4]) begin
                carry_pending <= low_total[32];
            end
            if (carry_pending) begin
                high_total <= high_total + 8'd1;
            end
        end
    end

    assign scan_mean = {high_total, low_total[31:8]};

    // Operands for the borrowed multipliers
    logic [1:0] kind;

    always_comb begin
        kind = 2'd0;
        if (read_stage[4]) begin
            kind = 2'd1;
        end else if (read_stage[5]) begin
            kind = 2'd2;
        end
    end

    assign multiply_valid = read_stage[3] | read_stage[4] | read_stage[5];
    assign multiply_b0 = sum_data[15:0];
    assign multiply_b1 = sum_data[31:16];

    always_comb begin
        case (kind)
            2'd1: begin
                multiply_a0 = az_data[15:0];
                multiply_a1 = az_data[31:16];
            end
            2'd2: begin
                multiply_a0 = el_data[15:0];
                multiply_a1 = el_data[31:16];
            end
            default: begin
                multiply_a0 = sum_data[15:0];
                multiply_a1 = sum_data[31:16];
            end
        endcase
    end

    // Products leave the multipliers four cycles later
    logic [4:1] product_valid;
    logic [4:1] product_peak;
    logic [4:1] product_last;
    logic [1:0] product_kind [4:1];
    logic       take_peak;

    assign take_peak = read_stage[3] ? new_peak : peak_held;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            product_valid <= '0;
            product_peak <= '0;
            product_last <= '0;
            for (int k = 1; k <= 4; k++) begin
                product_kind[k] <= 2'd0;
            end
        end else begin
            product_valid <= {product_valid[3:1], multiply_valid};
            product_peak <= {product_peak[3:1], multiply_valid & take_peak};
            product_last <= {product_last[3:1], last_stage[5]};
            product_kind[1] <= kind;
            for (int k = 2; k <= 4; k++) begin
                product_kind[k] <= product_kind[k-1];
            end
        end
    end

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scan_power <= 32'd0;
            scan_num_az <= 33'sd0;
            scan_num_el <= 33'sd0;
            scan_done <= 1'b0;
        end else begin
            if (product_valid[4] && product_peak[4]) begin
                case (product_kind[4])
                    2'd0: scan_power <= product_sum[31:0];
                    2'd1: scan_num_az <= product_sum;
                    default: scan_num_el <= product_sum;
                endcase
            end
            scan_done <= product_last[4];
        end
    end

endmodule
