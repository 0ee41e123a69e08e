// Front-end pin registers, NCO and AGC command registers, pin-side sample counter
module acq_frontend (
    input  logic              clk,
    input  logic              rst_n,

    // west pins
    input  logic              fe_valid,
    input  logic signed [7:0] fe_sum_i,
    input  logic signed [7:0] fe_sum_q,
    input  logic signed [7:0] fe_az_i,
    input  logic signed [7:0] fe_az_q,
    input  logic signed [7:0] fe_el_i,
    input  logic signed [7:0] fe_el_q,
    output logic              fe_nco_valid,
    output logic [23:0]       fe_nco_freq,
    output logic              fe_agc_valid,
    output logic [5:0]        fe_agc_gain,

    // commands from the sequencer
    input  logic              nco_valid,
    input  logic [23:0]       nco_freq,
    input  logic              agc_valid,
    input  logic [5:0]        agc_gain,

    // registered samples
    output logic              pin_valid,
    output logic signed [7:0] pin_sum_i,
    output logic signed [7:0] pin_sum_q,
    output logic signed [7:0] pin_az_i,
    output logic signed [7:0] pin_az_q,
    output logic signed [7:0] pin_el_i,
    output logic signed [7:0] pin_el_q,
    output logic [13:0]       pin_sample_count
);

endmodule
