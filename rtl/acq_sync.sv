// Two-flop synchronizer
module acq_sync #(
    parameter int RESET_VALUE = 0
) (
    input  logic clk,
    input  logic reset_n,
    input  logic data_in,
    output logic data_out
);

    logic first_stage;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'(RESET_VALUE);
            data_out <= 1'(RESET_VALUE);
        end else begin
            first_stage <= data_in;
            data_out <= first_stage;
        end
    end

endmodule
