// Handoff and pointing output registers
module acq_outputs (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               detect,
    input  logic [13:0]        handoff_phase_base,
    input  logic [23:0]        handoff_doppler,
    input  logic [7:0]         handoff_cn0,
    input  logic [13:0]        pin_sample_count,
    input  logic               pointing_valid,
    input  logic signed [15:0] pointing_az_error,
    input  logic signed [15:0] pointing_el_error,
    input  logic [7:0]         pointing_quality,

    // east pins
    output logic               dm_valid,
    input  logic               dm_ready,
    output logic [13:0]        dm_code_phase,
    output logic [23:0]        dm_doppler,
    output logic [7:0]         dm_cn0,
    output logic               gc_valid,
    input  logic               gc_ready,
    output logic signed [15:0] gc_az_error,
    output logic signed [15:0] gc_el_error,
    output logic [7:0]         gc_quality,

    output logic               handoff_done,
    output logic               pointing_done,
    output logic [13:0]        result_phase,
    output logic [23:0]        result_doppler,
    output logic [7:0]         result_cn0,
    output logic [7:0]         result_quality,
    output logic [15:0]        result_az_error,
    output logic [15:0]        result_el_error
);

endmodule
