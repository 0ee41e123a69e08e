// Code generator: code memory and replica stream
//
// For every pass the generator reads the word holding the pass's first chip and the word after it,
// then streams the replica at two samples per chip, one bit per cycle, for LAGS + 255 cycles. The
// first bit leaves five cycles after the start pulse. Each following word is fetched while the
// current one streams. Between passes the memory window reads and writes the code words.
module acq_code #(
    parameter int LAGS = 32
) (
    input  logic        clk,
    input  logic        reset_n,

    input  logic        stream_start,
    input  logic [13:0] stream_phase,
    output logic        replica_valid,
    output logic        replica,

    input  logic        window_start_read,
    input  logic        window_start_write,
    input  logic [7:0]  window_address,
    input  logic [31:0] window_write_data,
    output logic [31:0] read_data
);

    localparam int STREAM_LENGTH = LAGS + 255;

    // Stream state
    logic [2:0]  prime;
    logic        streaming;
    logic [13:0] phase;
    logic [7:0]  next_word;
    logic [8:0]  remaining;
    logic [31:0] current_word;
    logic        word_end;

    assign word_end = streaming && phase[5:0] == 6'd63;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            prime <= 3'd0;
            streaming <= 1'b0;
            phase <= 14'd0;
            next_word <= 8'd0;
            remaining <= 9'd0;
            replica_valid <= 1'b0;
            replica <= 1'b0;
        end else begin
            prime <= {prime[1:0], stream_start};
            replica_valid <= streaming;
            if (stream_start) begin
                phase <= stream_phase;
                next_word <= stream_phase[13:6] + 8'd1;
                remaining <= 9'(STREAM_LENGTH);
            end else if (prime[0] || word_end) begin
                next_word <= next_word + 8'd1;
            end
            if (prime[2]) begin
                streaming <= 1'b1;
            end else if (streaming && remaining == 9'd1) begin
                streaming <= 1'b0;
            end
            if (streaming) begin
                replica <= current_word[phase[5:1]];
                phase <= phase + 14'd1;
                remaining <= remaining - 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (prime[2] || word_end) begin
            current_word <= read_data;
        end
    end

    // Window strobes, registered here from the request decoded a cycle earlier, because the
    // register file and the search control sit across the die from the code memory.
    logic window_read;
    logic window_write;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_read <= 1'b0;
            window_write <= 1'b0;
        end else begin
            window_read <= window_start_read;
            window_write <= window_start_write;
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
            memory_enable <= stream_start || prime[0] || word_end || window_write || window_read;
            memory_write <= !stream_start && !prime[0] && !word_end && window_write;
        end
    end

    // The address and write data have no reset, so that a core reset asserted between two clock
    // edges cannot change them while the SRAM samples them. The enable and write flops are cleared
    // at once, and the memory stays idle until they are set again.
    always_ff @(posedge clk) begin
        if (stream_start) begin
            memory_address <= stream_phase[13:6];
        end else if (prime[0] || word_end) begin
            memory_address <= next_word;
        end else if (window_write) begin
            memory_address <= window_address;
            memory_write_data <= window_write_data;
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
