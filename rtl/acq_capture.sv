// Segment capture into ping and pong banks of the three channels
//
// A capture writes the next 256 calibrated samples into one bank of every channel and latches the
// number of its first sample, while the correlator reads the other bank. The engine counts the
// calibrated samples itself, so its numbers match the numbering at the pins. AGC captures also count
// the clipped sum-channel samples.
module acq_capture (
    input  logic              clk,
    input  logic              reset_n,

    input  logic              cal_valid,
    input  logic signed [7:0] cal_sum_i,
    input  logic signed [7:0] cal_sum_q,
    input  logic signed [7:0] cal_az_i,
    input  logic signed [7:0] cal_az_q,
    input  logic signed [7:0] cal_el_i,
    input  logic signed [7:0] cal_el_q,
    input  logic              cal_clip,

    input  logic              capture_start,
    input  logic              capture_stop,
    input  logic              capture_bank,
    input  logic              capture_agc,
    output logic              capture_done,
    output logic [8:0]        clip_count,
    output logic [13:0]       sample_count,
    output logic [13:0]       ping_time,
    output logic [13:0]       pong_time,
    output logic [13:0]       capture_time,
    output logic [15:0]       capture_count,

    input  logic              read_enable,
    input  logic              read_bank,
    input  logic [7:0]        read_address,
    output logic              sample_valid,
    output logic signed [7:0] sample_sum_i,
    output logic signed [7:0] sample_sum_q,
    output logic signed [7:0] sample_az_i,
    output logic signed [7:0] sample_az_q,
    output logic signed [7:0] sample_el_i,
    output logic signed [7:0] sample_el_q
);

    // Sample numbering
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_count <= 14'd0;
        end else if (cal_valid) begin
            sample_count <= sample_count + 14'd1;
        end
    end

    // Capture state
    logic       capturing;
    logic       target_bank;
    logic       counting_clips;
    logic [7:0] write_count;
    logic       write_sample;

    assign write_sample = capturing & cal_valid;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            capturing <= 1'b0;
            target_bank <= 1'b0;
            counting_clips <= 1'b0;
            write_count <= 8'd0;
            capture_done <= 1'b0;
            clip_count <= 9'd0;
        end else begin
            capture_done <= 1'b0;
            if (capture_stop) begin
                capturing <= 1'b0;
            end else if (capture_start) begin
                capturing <= 1'b1;
                target_bank <= capture_bank;
                counting_clips <= capture_agc;
                write_count <= 8'd0;
                if (capture_agc) begin
                    clip_count <= 9'd0;
                end
            end else if (write_sample) begin
                write_count <= write_count + 8'd1;
                if (counting_clips && cal_clip) begin
                    clip_count <= clip_count + 9'd1;
                end
                if (write_count == 8'd255) begin
                    capturing <= 1'b0;
                    capture_done <= 1'b1;
                end
            end
        end
    end

    // Segment start times
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ping_time <= 14'd0;
            pong_time <= 14'd0;
            capture_time <= 14'd0;
            capture_count <= 16'd0;
        end else if (write_sample && write_count == 8'd0) begin
            capture_time <= sample_count;
            capture_count <= capture_count + 16'd1;
            if (target_bank) begin
                pong_time <= sample_count;
            end else begin
                ping_time <= sample_count;
            end
        end
    end

    // SRAM input registers, one set per bank
    logic       ping_enable;
    logic       ping_write;
    logic [7:0] ping_address;
    logic       pong_enable;
    logic       pong_write;
    logic [7:0] pong_address;
    logic [15:0] write_sum;
    logic [15:0] write_az;
    logic [15:0] write_el;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ping_enable <= 1'b0;
            ping_write <= 1'b0;
            pong_enable <= 1'b0;
            pong_write <= 1'b0;
        end else begin
            ping_enable <= (write_sample && !target_bank) || (read_enable && !read_bank);
            ping_write <= write_sample && !target_bank;
            pong_enable <= (write_sample && target_bank) || (read_enable && read_bank);
            pong_write <= write_sample && target_bank;
        end
    end

    // The addresses have no reset, so that a core reset asserted between two clock edges cannot
    // change them while the SRAMs sample them. The enable and write flops are cleared at once.
    always_ff @(posedge clk) begin
        if (write_sample && !target_bank) begin
            ping_address <= write_count;
        end else if (read_enable && !read_bank) begin
            ping_address <= read_address;
        end
        if (write_sample && target_bank) begin
            pong_address <= write_count;
        end else if (read_enable && read_bank) begin
            pong_address <= read_address;
        end
    end

    // Word: I over Q
    always_ff @(posedge clk) begin
        if (write_sample) begin
            write_sum <= {cal_sum_i, cal_sum_q};
            write_az <= {cal_az_i, cal_az_q};
            write_el <= {cal_el_i, cal_el_q};
        end
    end

    // Banks
    logic [15:0] sum_ping_data;
    logic [15:0] sum_pong_data;
    logic [15:0] az_ping_data;
    logic [15:0] az_pong_data;
    logic [15:0] el_ping_data;
    logic [15:0] el_pong_data;

    acq_sram_256x16 u_sum_ping (
        .clk        (clk),
        .enable     (ping_enable),
        .write      (ping_write),
        .address    (ping_address),
        .write_data (write_sum),
        .read_data  (sum_ping_data)
    );

    acq_sram_256x16 u_sum_pong (
        .clk        (clk),
        .enable     (pong_enable),
        .write      (pong_write),
        .address    (pong_address),
        .write_data (write_sum),
        .read_data  (sum_pong_data)
    );

    acq_sram_256x16 u_az_ping (
        .clk        (clk),
        .enable     (ping_enable),
        .write      (ping_write),
        .address    (ping_address),
        .write_data (write_az),
        .read_data  (az_ping_data)
    );

    acq_sram_256x16 u_az_pong (
        .clk        (clk),
        .enable     (pong_enable),
        .write      (pong_write),
        .address    (pong_address),
        .write_data (write_az),
        .read_data  (az_pong_data)
    );

    acq_sram_256x16 u_el_ping (
        .clk        (clk),
        .enable     (ping_enable),
        .write      (ping_write),
        .address    (ping_address),
        .write_data (write_el),
        .read_data  (el_ping_data)
    );

    acq_sram_256x16 u_el_pong (
        .clk        (clk),
        .enable     (pong_enable),
        .write      (pong_write),
        .address    (pong_address),
        .write_data (write_el),
        .read_data  (el_pong_data)
    );

    // Read pipeline: SRAM access, then read registers, whose SRAM outputs hold between reads
    logic access_valid;
    logic access_bank;
    logic data_valid;
    logic data_bank;
    logic output_bank;
    logic [15:0] sum_ping_word;
    logic [15:0] sum_pong_word;
    logic [15:0] az_ping_word;
    logic [15:0] az_pong_word;
    logic [15:0] el_ping_word;
    logic [15:0] el_pong_word;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            access_valid <= 1'b0;
            access_bank <= 1'b0;
            data_valid <= 1'b0;
            data_bank <= 1'b0;
            sample_valid <= 1'b0;
            output_bank <= 1'b0;
        end else begin
            access_valid <= read_enable;
            access_bank <= read_bank;
            data_valid <= access_valid;
            data_bank <= access_bank;
            sample_valid <= data_valid;
            output_bank <= data_bank;
        end
    end

    always_ff @(posedge clk) begin
        sum_ping_word <= sum_ping_data;
        az_ping_word <= az_ping_data;
        el_ping_word <= el_ping_data;
        sum_pong_word <= sum_pong_data;
        az_pong_word <= az_pong_data;
        el_pong_word <= el_pong_data;
    end

    assign sample_sum_i = output_bank ? sum_pong_word[15:8] : sum_ping_word[15:8];
    assign sample_sum_q = output_bank ? sum_pong_word[7:0] : sum_ping_word[7:0];
    assign sample_az_i = output_bank ? az_pong_word[15:8] : az_ping_word[15:8];
    assign sample_az_q = output_bank ? az_pong_word[7:0] : az_ping_word[7:0];
    assign sample_el_i = output_bank ? el_pong_word[15:8] : el_ping_word[15:8];
    assign sample_el_q = output_bank ? el_pong_word[7:0] : el_ping_word[7:0];

endmodule
