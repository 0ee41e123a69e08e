// APB register map and memory windows, core side
module acq_registers #(
    parameter int LAGS = 32
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    // bridge
    input  logic              reg_request,
    input  logic              reg_write,
    input  logic [10:0]       reg_address,
    input  logic [31:0]       reg_write_data,
    output logic              reg_done,
    output logic              reg_error,
    output logic [31:0]       reg_read_data,

    // commands and settings
    output logic              command_start,
    output logic              command_abort,
    output logic signed [9:0] coefficient_az_real,
    output logic signed [9:0] coefficient_az_imag,
    output logic signed [9:0] coefficient_el_real,
    output logic signed [9:0] coefficient_el_imag,
    output logic [3:0]        coh_shift,
    output logic [4:0]        nc_shift,
    output logic [7:0]        coh_count,
    output logic [7:0]        nc_count,
    output logic [7:0]        bin_count,
    output logic [7:0]        threshold,
    output logic [31:0]       noise_floor,
    output logic [23:0]       doppler_start,
    output logic [23:0]       doppler_step,
    output logic [15:0]       settle,
    output logic [5:0]        agc_gain,
    output logic [5:0]        agc_rounds,
    output logic [7:0]        clip_low,
    output logic [7:0]        clip_high,
    output logic [13:0]       code_start,
    output logic [15:0]       lfsr_seed,
    output logic [7:0]        cn0_bias,

    // status
    input  logic              status_busy,
    input  logic              status_found,
    input  logic              status_not_found,
    input  logic              status_aborted,
    input  logic              status_refused,
    input  logic              status_agc_settled,
    input  logic [7:0]        status_bin,
    input  logic              dm_valid,
    input  logic              gc_valid,
    input  logic [13:0]       result_phase,
    input  logic [23:0]       result_doppler,
    input  logic [7:0]        result_cn0,
    input  logic [7:0]        result_quality,
    input  logic [15:0]       result_az_error,
    input  logic [15:0]       result_el_error,
    input  logic [31:0]       last_peak,
    input  logic [7:0]        last_peak_index,
    input  logic [7:0]        last_peak_bin,
    input  logic [31:0]       noise_mean,
    input  logic [5:0]        agc_gain_now,
    input  logic [8:0]        agc_clip_count,
    input  logic [13:0]       capture_time,
    input  logic [15:0]       capture_count,
    input  logic [13:0]       search_time,
    input  logic [15:0]       search_count,

    // memory windows
    output logic              mem_start,
    output logic              mem_start_write,
    output logic [2:0]        mem_start_select,
    output logic              mem_request,
    output logic              mem_write,
    output logic [2:0]        mem_select,
    output logic [7:0]        mem_address,
    output logic [31:0]       mem_write_data,
    input  logic              mem_done,
    input  logic [31:0]       mem_read_data
);

    // Settings live in clock-gated banks, one gate per register, because they change only on
    // an APB write. Reads and memory requests are answered in the cycle of reg_request, except
    // memory accesses, which finish with mem_done.

    localparam logic [10:0] CONTROL = 11'h000;
    localparam logic [10:0] STATUS = 11'h001;
    localparam logic [10:0] CAL_AZ = 11'h002;
    localparam logic [10:0] CAL_EL = 11'h003;
    localparam logic [10:0] SHIFTS = 11'h004;
    localparam logic [10:0] COUNTS = 11'h005;
    localparam logic [10:0] THRESHOLD = 11'h006;
    localparam logic [10:0] NOISE_FLOOR = 11'h007;
    localparam logic [10:0] DOPPLER_START = 11'h008;
    localparam logic [10:0] DOPPLER_STEP = 11'h009;
    localparam logic [10:0] SETTLE = 11'h00A;
    localparam logic [10:0] AGC = 11'h00B;
    localparam logic [10:0] CODE_START = 11'h00C;
    localparam logic [10:0] LFSR_SEED = 11'h00D;
    localparam logic [10:0] CN0_BIAS = 11'h00E;
    localparam logic [10:0] RESULT_PHASE = 11'h010;
    localparam logic [10:0] RESULT_DOPPLER = 11'h011;
    localparam logic [10:0] RESULT_QUALITY = 11'h012;
    localparam logic [10:0] RESULT_ERRORS = 11'h013;
    localparam logic [10:0] PEAK = 11'h014;
    localparam logic [10:0] PEAK_INDEX = 11'h015;
    localparam logic [10:0] NOISE_MEAN = 11'h016;
    localparam logic [10:0] AGC_STATE = 11'h017;
    localparam logic [10:0] CAPTURE_INFO = 11'h018;
    localparam logic [10:0] SEARCH_INFO = 11'h019;
    localparam logic [10:0] IDENT = 11'h01A;
    localparam logic [10:0] REVISION = 11'h01F;

    logic        write_access;
    logic        reset_active;
    logic        register_window;
    logic [2:0]  memory_window;
    logic        memory_start;
    logic        decode_error;
    logic        register_error;
    logic        read_only;
    logic [31:0] register_value;
    logic        memory_waiting;
    logic [7:0]  revision_code;

    assign write_access = reg_request && reg_write;

    // The gates are open during reset. Otherwise a simulation that starts with the reset already
    // low would never apply it to the gated registers, because they see no clock edge.
    assign reset_active = !rst_n;

    // Address decode
    assign register_window = (reg_address[10:8] == 3'd0);
    assign memory_window = reg_address[10:8];

    always_comb begin
        register_error = 1'b0;
        read_only = 1'b0;
        if (((reg_address[7:0] > 8'h1A) && (reg_address[7:0] != 8'h1F)) || (reg_address[7:0] == 8'h0F)) begin
            register_error = 1'b1;
        end
        if ((reg_address[7:0] == 8'h01) || (reg_address[7:0] >= 8'h10)) begin
            read_only = 1'b1;
        end
    end

    always_comb begin
        if (register_window) begin
            decode_error = register_error || (reg_write && read_only);
        end else if (memory_window <= 3'd5) begin
            decode_error = status_busy || (reg_write && (memory_window != 3'd1));
        end else begin
            decode_error = 1'b1;
        end
    end

    assign memory_start = reg_request && !register_window && !decode_error;

    // The window access in its first cycle, for the units that register their own strobes
    assign mem_start = memory_start;
    assign mem_start_write = reg_write;
    assign mem_start_select = memory_window - 3'd1;

    // Commands
    assign command_start = write_access && (reg_address == CONTROL) && reg_write_data[0] && !reg_write_data[1];
    assign command_abort = write_access && (reg_address == CONTROL) && reg_write_data[1];

    // CAL_AZ
    logic clock_cal_az;

    acq_clock_gate u_gate_cal_az (
        .clk         (clk),
        .enable      ((write_access && (reg_address == CAL_AZ)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_cal_az)
    );

    always_ff @(posedge clock_cal_az or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_az_real <= 10'sd256;
            coefficient_az_imag <= 10'sd0;
        end else begin
            coefficient_az_real <= $signed(reg_write_data[9:0]);
            coefficient_az_imag <= $signed(reg_write_data[25:16]);
        end
    end

    // CAL_EL
    logic clock_cal_el;

    acq_clock_gate u_gate_cal_el (
        .clk         (clk),
        .enable      ((write_access && (reg_address == CAL_EL)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_cal_el)
    );

    always_ff @(posedge clock_cal_el or negedge rst_n) begin
        if (!rst_n) begin
            coefficient_el_real <= 10'sd256;
            coefficient_el_imag <= 10'sd0;
        end else begin
            coefficient_el_real <= $signed(reg_write_data[9:0]);
            coefficient_el_imag <= $signed(reg_write_data[25:16]);
        end
    end

    // SHIFTS
    logic clock_shifts;

    acq_clock_gate u_gate_shifts (
        .clk         (clk),
        .enable      ((write_access && (reg_address == SHIFTS)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_shifts)
    );

    always_ff @(posedge clock_shifts or negedge rst_n) begin
        if (!rst_n) begin
            coh_shift <= 4'd0;
            nc_shift <= 5'd0;
        end else begin
            coh_shift <= reg_write_data[3:0];
            nc_shift <= reg_write_data[12:8];
        end
    end

    // COUNTS
    logic clock_counts;

    acq_clock_gate u_gate_counts (
        .clk         (clk),
        .enable      ((write_access && (reg_address == COUNTS)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_counts)
    );

    always_ff @(posedge clock_counts or negedge rst_n) begin
        if (!rst_n) begin
            coh_count <= 8'd1;
            nc_count <= 8'd1;
            bin_count <= 8'd1;
        end else begin
            coh_count <= reg_write_data[7:0];
            nc_count <= reg_write_data[15:8];
            bin_count <= reg_write_data[23:16];
        end
    end

    // THRESHOLD
    logic clock_threshold;

    acq_clock_gate u_gate_threshold (
        .clk         (clk),
        .enable      ((write_access && (reg_address == THRESHOLD)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_threshold)
    );

    always_ff @(posedge clock_threshold or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 8'h80;
        end else begin
            threshold <= reg_write_data[7:0];
        end
    end

    // NOISE_FLOOR
    logic clock_noise_floor;

    acq_clock_gate u_gate_noise_floor (
        .clk         (clk),
        .enable      ((write_access && (reg_address == NOISE_FLOOR)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_noise_floor)
    );

    always_ff @(posedge clock_noise_floor or negedge rst_n) begin
        if (!rst_n) begin
            noise_floor <= 32'd1;
        end else begin
            noise_floor <= reg_write_data[31:0];
        end
    end

    // DOPPLER_START
    logic clock_doppler_start;

    acq_clock_gate u_gate_doppler_start (
        .clk         (clk),
        .enable      ((write_access && (reg_address == DOPPLER_START)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_doppler_start)
    );

    always_ff @(posedge clock_doppler_start or negedge rst_n) begin
        if (!rst_n) begin
            doppler_start <= 24'd0;
        end else begin
            doppler_start <= reg_write_data[23:0];
        end
    end

    // DOPPLER_STEP
    logic clock_doppler_step;

    acq_clock_gate u_gate_doppler_step (
        .clk         (clk),
        .enable      ((write_access && (reg_address == DOPPLER_STEP)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_doppler_step)
    );

    always_ff @(posedge clock_doppler_step or negedge rst_n) begin
        if (!rst_n) begin
            doppler_step <= 24'd0;
        end else begin
            doppler_step <= reg_write_data[23:0];
        end
    end

    // SETTLE
    logic clock_settle;

    acq_clock_gate u_gate_settle (
        .clk         (clk),
        .enable      ((write_access && (reg_address == SETTLE)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_settle)
    );

    always_ff @(posedge clock_settle or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 16'd16;
        end else begin
            settle <= reg_write_data[15:0];
        end
    end

    // AGC
    logic clock_agc;

    acq_clock_gate u_gate_agc (
        .clk         (clk),
        .enable      ((write_access && (reg_address == AGC)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_agc)
    );

    always_ff @(posedge clock_agc or negedge rst_n) begin
        if (!rst_n) begin
            agc_gain <= 6'h20;
            agc_rounds <= 6'h00;
            clip_low <= 8'h10;
            clip_high <= 8'h20;
        end else begin
            agc_gain <= reg_write_data[5:0];
            agc_rounds <= reg_write_data[13:8];
            clip_low <= reg_write_data[23:16];
            clip_high <= reg_write_data[31:24];
        end
    end

    // CODE_START
    logic clock_code_start;

    acq_clock_gate u_gate_code_start (
        .clk         (clk),
        .enable      ((write_access && (reg_address == CODE_START)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_code_start)
    );

    always_ff @(posedge clock_code_start or negedge rst_n) begin
        if (!rst_n) begin
            code_start <= 14'd0;
        end else begin
            code_start <= reg_write_data[13:0];
        end
    end

    // LFSR_SEED
    logic clock_lfsr_seed;

    acq_clock_gate u_gate_lfsr_seed (
        .clk         (clk),
        .enable      ((write_access && (reg_address == LFSR_SEED)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_lfsr_seed)
    );

    always_ff @(posedge clock_lfsr_seed or negedge rst_n) begin
        if (!rst_n) begin
            lfsr_seed <= 16'hACE1;
        end else begin
            lfsr_seed <= reg_write_data[15:0];
        end
    end

    // CN0_BIAS
    logic clock_cn0_bias;

    acq_clock_gate u_gate_cn0_bias (
        .clk         (clk),
        .enable      ((write_access && (reg_address == CN0_BIAS)) || reset_active),
        .test_enable (scan_en),
        .gated_clk   (clock_cn0_bias)
    );

    always_ff @(posedge clock_cn0_bias or negedge rst_n) begin
        if (!rst_n) begin
            cn0_bias <= 8'd0;
        end else begin
            cn0_bias <= reg_write_data[7:0];
        end
    end

    // Revision code
    acq_revision_code #(
        .CODE (8'h10)
    ) u_revision_code (
        .code (revision_code)
    );

    // Register read
    always_comb begin
        register_value = '0;
        case (reg_address)
            STATUS: begin
                register_value = {16'd0, status_bin, status_agc_settled, status_refused, gc_valid, dm_valid,
                    status_aborted, status_not_found, status_found, status_busy};
            end
            CAL_AZ: register_value = {6'd0, coefficient_az_imag, 6'd0, coefficient_az_real};
            CAL_EL: register_value = {6'd0, coefficient_el_imag, 6'd0, coefficient_el_real};
            SHIFTS: register_value = {19'd0, nc_shift, 4'd0, coh_shift};
            COUNTS: register_value = {8'd0, bin_count, nc_count, coh_count};
            THRESHOLD: register_value = {24'd0, threshold};
            NOISE_FLOOR: register_value = noise_floor;
            DOPPLER_START: register_value = {8'd0, doppler_start};
            DOPPLER_STEP: register_value = {8'd0, doppler_step};
            SETTLE: register_value = {16'd0, settle};
            AGC: register_value = {clip_high, clip_low, 2'd0, agc_rounds, 2'd0, agc_gain};
            CODE_START: register_value = {18'd0, code_start};
            LFSR_SEED: register_value = {16'd0, lfsr_seed};
            CN0_BIAS: register_value = {24'd0, cn0_bias};
            RESULT_PHASE: register_value = {18'd0, result_phase};
            RESULT_DOPPLER: register_value = {8'd0, result_doppler};
            RESULT_QUALITY: register_value = {16'd0, result_cn0, result_quality};
            RESULT_ERRORS: register_value = {result_el_error, result_az_error};
            PEAK: register_value = last_peak;
            PEAK_INDEX: register_value = {16'd0, last_peak_bin, last_peak_index};
            NOISE_MEAN: register_value = noise_mean;
            AGC_STATE: register_value = {15'd0, agc_clip_count, 2'd0, agc_gain_now};
            CAPTURE_INFO: register_value = {capture_count, 2'd0, capture_time};
            SEARCH_INFO: register_value = {search_count, 2'd0, search_time};
            IDENT: register_value = {24'h414351, 8'(LAGS)};
            REVISION: register_value = {24'd0, revision_code};
            default: register_value = '0;
        endcase
    end

    // Memory windows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_request <= 1'b0;
            mem_write <= 1'b0;
            mem_select <= '0;
            mem_address <= '0;
            mem_write_data <= '0;
            memory_waiting <= 1'b0;
        end else begin
            mem_request <= memory_start;
            if (memory_start) begin
                mem_write <= reg_write;
                mem_select <= mem_start_select;
                mem_address <= reg_address[7:0];
                mem_write_data <= reg_write_data;
                memory_waiting <= 1'b1;
            end else if (mem_done) begin
                memory_waiting <= 1'b0;
            end
        end
    end

    // Response to the bridge
    assign reg_done = (reg_request && !memory_start) || (memory_waiting && mem_done);
    assign reg_error = reg_request && decode_error;

    always_comb begin
        if (memory_waiting) begin
            reg_read_data = mem_write ? 32'd0 : mem_read_data;
        end else if (decode_error || reg_write) begin
            reg_read_data = '0;
        end else begin
            reg_read_data = register_value;
        end
    end

endmodule
