// Coherent buffer of one lane, with its read-modify-write update
//
// Every dump strobe brings one hypothesis from the lane, two cycles apart. We read the old sum in the
// strobe's cycle and write sat16(old + (accumulator >>> coh_shift)) per component five cycles later,
// with the add and the saturation in separate cycles, so reads and writes alternate on the single port. The written words also leave on the update
// outputs, where the noncoherent update picks up the sum lane. Scan and window reads share the port
// while no dump runs.
module acq_coherent (
    input  logic               clk,
    input  logic               reset_n,
    input  logic [3:0]         coh_shift,

    input  logic               dump_valid,
    input  logic [7:0]         dump_address,
    input  logic               dump_first,
    input  logic signed [15:0] dump_i,
    input  logic signed [15:0] dump_q,

    input  logic               scan_read,
    input  logic [7:0]         scan_address,
    input  logic               window_start,
    input  logic [7:0]         window_address,
    output logic [31:0]        read_data,

    output logic               update_valid,
    output logic [7:0]         update_address,
    output logic signed [15:0] update_i,
    output logic signed [15:0] update_q
);

    // Shift the new sums as they arrive
    logic               shifted_valid;
    logic [7:0]         shifted_address;
    logic               shifted_first;
    logic signed [15:0] shifted_i;
    logic signed [15:0] shifted_q;
    logic               held_valid;
    logic [7:0]         held_address;
    logic               held_first;
    logic signed [15:0] held_i;
    logic signed [15:0] held_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            shifted_valid <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            shifted_valid <= dump_valid;
            held_valid <= shifted_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (dump_valid) begin
            shifted_address <= dump_address;
            shifted_first <= dump_first;
            shifted_i <= dump_i >>> coh_shift;
            shifted_q <= dump_q >>> coh_shift;
        end
        if (shifted_valid) begin
            held_address <= shifted_address;
            held_first <= shifted_first;
            held_i <= shifted_i;
            held_q <= shifted_q;
        end
    end

    // Add against the old sum
    logic               adding;
    logic signed [15:0] old_i;
    logic signed [15:0] old_q;
    logic signed [16:0] total_i;
    logic signed [16:0] total_q;
    logic [7:0]         total_address;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            adding <= 1'b0;
        end else begin
            adding <= held_valid;
        end
    end

    // The first segment takes the new sum alone, selected after the adder to keep it off the
    // read-to-register path.
    assign old_i = read_data[15:0];
    assign old_q = read_data[31:16];

    always_ff @(posedge clk) begin
        if (adding) begin
            total_address <= held_address;
            total_i <= held_first ? 17'(held_i) : 17'(old_i) + 17'(held_i);
            total_q <= held_first ? 17'(held_q) : 17'(old_q) + 17'(held_q);
        end
    end

    // Saturate and write two cycles after the add, not one, because the cycle after the add is a
    // read slot of the port.
    logic               saturating;
    logic               writing;
    logic signed [15:0] new_i;
    logic signed [15:0] new_q;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            saturating <= 1'b0;
            writing <= 1'b0;
        end else begin
            saturating <= adding;
            writing <= saturating;
        end
    end

    always_comb begin
        new_i = total_i[15:0];
        if (total_i[16] != total_i[15]) begin
            new_i = total_i[16] ? -16'sd32768 : 16'sd32767;
        end
        new_q = total_q[15:0];
        if (total_q[16] != total_q[15]) begin
            new_q = total_q[16] ? -16'sd32768 : 16'sd32767;
        end
    end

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
            memory_enable <= writing || dump_valid || scan_read || window_read;
            memory_write <= writing;
        end
    end

    // The address and write data have no reset, so that a core reset asserted between two clock
    // edges cannot change them while the SRAM samples them. The enable and write flops are cleared
    // at once, and the memory stays idle until they are set again.
    always_ff @(posedge clk) begin
        if (writing) begin
            memory_address <= total_address;
            memory_write_data <= {new_q, new_i};
        end else if (dump_valid) begin
            memory_address <= dump_address;
        end else if (scan_read) begin
            memory_address <= scan_address;
        end else if (window_read) begin
            memory_address <= window_address;
        end
    end

    assign update_valid = memory_write;
    assign update_address = memory_address;
    assign update_i = memory_write_data[15:0];
    assign update_q = memory_write_data[31:16];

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
