// APB bridge, pclk side
module acq_apb_bridge_pclk (
    input  logic        pclk,
    input  logic        presetn,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [12:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // crossing to the core side
    output logic        request,
    output logic        request_write,
    output logic [10:0] request_address,
    output logic [31:0] request_data,
    output logic        reset_acknowledge,
    input  logic        core_acknowledge,
    input  logic        core_reset_pending,
    input  logic        core_ready,
    input  logic [31:0] response_data,
    input  logic        response_error
);

    // An accepted access raises the request once the core is ready and the previous handshake
    // has finished, and completes when the acknowledge is seen. Once the core's reset level is
    // seen the access completes with an error instead, even if an acknowledge arrives with it.
    // The request and the held fields have no presetn reset, so an access that the core is
    // carrying out finishes its handshake across an APB reset and the core never sees its fields
    // change, and the next access cannot start before that handshake has ended.
    //
    // The direction, address and write data are taken from the pins at the edge that accepts the
    // access, the edge at which owed rises, and presetn is high there, or owed would not rise.
    // The held fields load from these accepted fields, never from the pins, so an access launched
    // after presetn has fallen carries the requester's own fields, whatever the pins show once
    // the requester is in reset.
    //
    // owed is cleared at a pclk edge by the reset level, not asynchronously, because it is the
    // load enable of the accepted fields and launch, formed from it, loads the request and the
    // held fields. An asynchronous clear would let these enables fall between two edges while
    // presetn is asserted, and the loads would then take different values of them. launched,
    // the other state of the access, is cleared the same way. The response flops keep their
    // asynchronous clear, so that apb_pready is low at once.

    logic acknowledge_seen;
    logic acknowledge_previous;
    logic acknowledged;
    logic pending_seen;
    logic ready_seen;
    logic owed;
    logic launched;
    logic accept;
    logic launch;
    logic complete;
    logic refuse;
    logic        accepted_write;
    logic [10:0] accepted_address;
    logic [31:0] accepted_data;

    // Synchronizers, left without reset so that they follow the core through an APB reset
    acq_sync #(.RESET_VALUE(0)) u_acknowledge_sync (
        .clk      (pclk),
        .reset_n  (1'b1),
        .data_in  (core_acknowledge),
        .data_out (acknowledge_seen)
    );

    acq_sync #(.RESET_VALUE(0)) u_pending_sync (
        .clk      (pclk),
        .reset_n  (1'b1),
        .data_in  (core_reset_pending),
        .data_out (pending_seen)
    );

    acq_sync #(.RESET_VALUE(0)) u_ready_sync (
        .clk      (pclk),
        .reset_n  (1'b1),
        .data_in  (core_ready),
        .data_out (ready_seen)
    );

    // The acknowledge is taken only on its second cycle. A core reset that falls while the
    // acknowledge is crossing is then seen first, and the access completes with an error, because
    // the reset has cleared whatever a register write did.
    always_ff @(posedge pclk) begin
        acknowledge_previous <= acknowledge_seen;
    end

    assign acknowledged = acknowledge_seen && acknowledge_previous;

    // Access control, answering only in the access phase
    assign accept = apb_psel && !owed && !apb_pready;
    assign launch = owed && !request && !acknowledge_seen && ready_seen && !pending_seen;
    assign complete = launched && apb_penable && request && acknowledged && !pending_seen;
    assign refuse = owed && apb_penable && pending_seen;

    always_ff @(posedge pclk) begin
        if (!presetn) begin
            owed <= 1'b0;
        end else if (owed) begin
            owed <= !(complete || refuse);
        end else begin
            owed <= accept;
        end
    end

    // A request left over from before an APB reset is not this access's own, so its
    // acknowledge must not complete the access.
    always_ff @(posedge pclk) begin
        if (!presetn) begin
            launched <= 1'b0;
        end else if (launch) begin
            launched <= 1'b1;
        end else if (complete || refuse) begin
            launched <= 1'b0;
        end
    end

    // Accepted fields: they follow the pins while no access is owed and hold from the edge that
    // accepts one until it has completed or been refused, or presetn has cleared owed. They have
    // no reset, so they never change between two edges.
    always_ff @(posedge pclk) begin
        if (!owed) begin
            accepted_write <= apb_pwrite;
            accepted_address <= apb_paddr[12:2];
            accepted_data <= apb_pwdata;
        end
    end

    // Request and held fields
    always_ff @(posedge pclk) begin
        request <= !(acknowledged || pending_seen) && (request || launch);
    end

    always_ff @(posedge pclk) begin
        if (launch) begin
            request_write <= accepted_write;
            request_address <= accepted_address;
            request_data <= accepted_data;
        end
    end

    // Reset acknowledge
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            reset_acknowledge <= 1'b0;
        end else begin
            reset_acknowledge <= pending_seen && !request;
        end
    end

    // APB response
    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            apb_pready <= complete || refuse;
            apb_pslverr <= refuse || (complete && response_error);
            apb_prdata <= (complete && !response_error) ? response_data : 32'd0;
        end
    end

endmodule
