// Pointing error division and log-ratio quality
module acq_discriminator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               detect,
    input  logic [31:0]        scan_power,
    input  logic signed [32:0] scan_num_az,
    input  logic signed [32:0] scan_num_el,
    input  logic [31:0]        scan_peak,
    input  logic [31:0]        noise_mean,
    input  logic [7:0]         work_cn0_bias,

    output logic               pointing_valid,
    output logic signed [15:0] pointing_az_error,
    output logic signed [15:0] pointing_el_error,
    output logic [7:0]         pointing_quality,
    output logic [7:0]         handoff_cn0
);

endmodule
