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
    output logic              mem_request,
    output logic              mem_write,
    output logic [2:0]        mem_select,
    output logic [7:0]        mem_address,
    output logic [31:0]       mem_write_data,
    input  logic              mem_done,
    input  logic [31:0]       mem_read_data
);

endmodule
