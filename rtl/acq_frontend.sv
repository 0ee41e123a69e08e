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

    // Pin registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
            pin_sum_i <= '0;
            pin_sum_q <= '0;
            pin_az_i <= '0;
            pin_az_q <= '0;
            pin_el_i <= '0;
            pin_el_q <= '0;
        end else begin
            pin_valid <= fe_valid;
            pin_sum_i <= fe_sum_i;
            pin_sum_q <= fe_sum_q;
            pin_az_i <= fe_az_i;
            pin_az_q <= fe_az_q;
            pin_el_i <= fe_el_i;
            pin_el_q <= fe_el_q;
        end
    end

    // Valid sample count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_sample_count <= '0;
        end else if (pin_valid) begin
            pin_sample_count <= pin_sample_count + 14'd1;
        end
    end

    // NCO and AGC command registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_nco_valid <= 1'b0;
            fe_nco_freq <= '0;
            fe_agc_valid <= 1'b0;
            fe_agc_gain <= '0;
        end else begin
            fe_nco_valid <= nco_valid;
            fe_agc_valid <= agc_valid;
            if (nco_valid) begin
                fe_nco_freq <= nco_freq;
            end
            if (agc_valid) begin
                fe_agc_gain <= agc_gain;
            end
        end
    end

endmodule
