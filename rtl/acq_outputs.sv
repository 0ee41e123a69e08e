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

    logic [13:0] count_east;
    logic        handoff_offered;
    logic        pointing_offered;

    // Sample count carried east
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_east <= '0;
        end else begin
            count_east <= pin_sample_count;
        end
    end

    // Handoff to the demodulator
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dm_valid <= 1'b0;
            dm_code_phase <= '0;
            dm_doppler <= '0;
            dm_cn0 <= '0;
            handoff_done <= 1'b0;
        end else begin
            handoff_done <= dm_valid && dm_ready;
            if (detect) begin
                dm_valid <= 1'b1;
                dm_code_phase <= handoff_phase_base + count_east;
                dm_doppler <= handoff_doppler;
                dm_cn0 <= handoff_cn0;
            end else if (dm_ready) begin
                dm_valid <= 1'b0;
            end
        end
    end

    // Pointing error to the gimbal controller
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gc_valid <= 1'b0;
            gc_az_error <= '0;
            gc_el_error <= '0;
            gc_quality <= '0;
            pointing_done <= 1'b0;
        end else begin
            pointing_done <= gc_valid && gc_ready;
            if (pointing_valid) begin
                gc_valid <= 1'b1;
                gc_az_error <= pointing_az_error;
                gc_el_error <= pointing_el_error;
                gc_quality <= pointing_quality;
            end else if (gc_ready) begin
                gc_valid <= 1'b0;
            end
        end
    end

    // Copies for the result registers, taken in the first cycle of each offer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            handoff_offered <= 1'b0;
            pointing_offered <= 1'b0;
        end else begin
            handoff_offered <= detect;
            pointing_offered <= pointing_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_phase <= '0;
            result_doppler <= '0;
            result_cn0 <= '0;
            result_quality <= '0;
            result_az_error <= '0;
            result_el_error <= '0;
        end else begin
            if (handoff_offered) begin
                result_phase <= dm_code_phase;
                result_doppler <= dm_doppler;
                result_cn0 <= dm_cn0;
            end
            if (pointing_offered) begin
                result_quality <= gc_quality;
                result_az_error <= gc_az_error;
                result_el_error <= gc_el_error;
            end
        end
    end

endmodule
