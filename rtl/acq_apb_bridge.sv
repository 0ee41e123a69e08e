// APB3 slave and clock-domain bridge to the core registers
module acq_apb_bridge (
    // APB side
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [12:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // core side
    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_request,
    output logic        reg_write,
    output logic [10:0] reg_address,
    output logic [31:0] reg_write_data,
    input  logic        reg_done,
    input  logic        reg_error,
    input  logic [31:0] reg_read_data
);

endmodule
