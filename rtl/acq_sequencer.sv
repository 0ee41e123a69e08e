// Acquisition sequencer
module acq_sequencer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // commands and settings from the registers
    input  logic               command_start,
    input  logic               command_abort,
    input  logic signed [9:0]  coefficient_az_real,
    input  logic signed [9:0]  coefficient_az_imag,
    input  logic signed [9:0]  coefficient_el_real,
    input  logic signed [9:0]  coefficient_el_imag,
    input  logic [3:0]         coh_shift,
    input  logic [4:0]         nc_shift,
    input  logic [7:0]         coh_count,
    input  logic [7:0]         nc_count,
    input  logic [7:0]         bin_count,
    input  logic [7:0]         threshold,
    input  logic [31:0]        noise_floor,
    input  logic [23:0]        doppler_start,
    input  logic [23:0]        doppler_step,
    input  logic [15:0]        settle,
    input  logic [5:0]         agc_gain,
    input  logic [5:0]         agc_rounds,
    input  logic [7:0]         clip_low,
    input  logic [7:0]         clip_high,
    input  logic [13:0]        code_start,
    input  logic [15:0]        lfsr_seed,
    input  logic [7:0]         cn0_bias,

    // working settings
    output logic signed [9:0]  work_coefficient_az_real,
    output logic signed [9:0]  work_coefficient_az_imag,
    output logic signed [9:0]  work_coefficient_el_real,
    output logic signed [9:0]  work_coefficient_el_imag,
    output logic [7:0]         work_coh_count,
    output logic [7:0]         work_nc_count,
    output logic [3:0]         work_coh_shift,
    output logic [4:0]         work_nc_shift,
    output logic [13:0]        work_code_start,
    output logic [15:0]        work_lfsr_seed,
    output logic [7:0]         work_cn0_bias,
    output logic               lfsr_load,

    // engine control
    output logic               agc_capture_start,
    input  logic               agc_capture_done,
    input  logic [8:0]         clip_count,
    output logic               dwell_start,
    input  logic               dwell_done,
    input  logic               dwell_aborted,
    output logic               abort_request,
    input  logic [31:0]        scan_peak,
    input  logic [7:0]         scan_index,
    input  logic [31:0]        scan_mean,

    // front-end commands
    output logic               nco_valid,
    output logic [23:0]        nco_freq,
    output logic               agc_valid,
    output logic [5:0]         agc_gain_now,

    // detection
    output logic               detect,
    output logic [13:0]        handoff_phase_base,
    output logic [23:0]        handoff_doppler,
    input  logic               handoff_done,
    input  logic               pointing_done,

    // status
    output logic               status_busy,
    output logic               status_found,
    output logic               status_not_found,
    output logic               status_aborted,
    output logic               status_refused,
    output logic               status_agc_settled,
    output logic [7:0]         status_bin,
    output logic [31:0]        last_peak,
    output logic [7:0]         last_peak_index,
    output logic [7:0]         last_peak_bin,
    output logic [31:0]        noise_mean,
    output logic [8:0]         agc_clip_count
);

endmodule
