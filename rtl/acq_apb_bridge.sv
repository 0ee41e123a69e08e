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

    logic        request;
    logic        request_write;
    logic [10:0] request_address;
    logic [31:0] request_data;
    logic        reset_acknowledge;
    logic        core_acknowledge;
    logic        core_reset_pending;
    logic        core_ready;
    logic [31:0] response_data;
    logic        response_error;

    acq_apb_bridge_pclk u_pclk_side (
        .pclk               (pclk),
        .presetn            (presetn),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .reset_acknowledge  (reset_acknowledge),
        .core_acknowledge   (core_acknowledge),
        .core_reset_pending (core_reset_pending),
        .core_ready         (core_ready),
        .response_data      (response_data),
        .response_error     (response_error)
    );

    acq_apb_bridge_core u_core_side (
        .clk                (clk),
        .rst_n              (rst_n),
        .request            (request),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .reset_acknowledge  (reset_acknowledge),
        .core_acknowledge   (core_acknowledge),
        .core_reset_pending (core_reset_pending),
        .core_ready         (core_ready),
        .response_data      (response_data),
        .response_error     (response_error),
        .reg_request        (reg_request),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_done           (reg_done),
        .reg_error          (reg_error),
        .reg_read_data      (reg_read_data)
    );

endmodule
