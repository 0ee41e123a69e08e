// APB bridge, core side
module acq_apb_bridge_core (
    input  logic        clk,
    input  logic        rst_n,

    // crossing from the pclk side
    input  logic        request,
    input  logic        request_write,
    input  logic [10:0] request_address,
    input  logic [31:0] request_data,
    input  logic        reset_acknowledge,
    output logic        core_acknowledge,
    output logic        core_reset_pending,
    output logic        core_ready,
    output logic [31:0] response_data,
    output logic        response_error,

    // register file
    output logic        reg_request,
    output logic        reg_write,
    output logic [10:0] reg_address,
    output logic [31:0] reg_write_data,
    input  logic        reg_done,
    input  logic        reg_error,
    input  logic [31:0] reg_read_data
);

    // After a core reset the reset level stays up until the pclk side has acknowledged it and the
    // request has then been seen low. Requests are taken only once that acknowledge has fallen
    // again and core_ready is up, so a stale acknowledge from an earlier reset can never let a
    // request through that the pclk side will answer with an error.

    typedef enum logic [2:0] {
        PENDING_ACKNOWLEDGE,
        PENDING_LOW,
        CLEARED,
        READY,
        EXECUTE,
        RESPOND
    } state_t;

    state_t state;
    state_t state_next;
    logic   request_seen;
    logic   acknowledge_seen;
    logic   set_acknowledge;

    // Synchronizers, left without reset like those of the pclk side
    acq_sync #(.RESET_VALUE(0)) u_request_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (request),
        .data_out (request_seen)
    );

    acq_sync #(.RESET_VALUE(0)) u_acknowledge_sync (
        .clk      (clk),
        .reset_n  (1'b1),
        .data_in  (reset_acknowledge),
        .data_out (acknowledge_seen)
    );

    // Handshake state
    always_comb begin
        state_next = state;
        case (state)
            PENDING_ACKNOWLEDGE: begin
                if (acknowledge_seen) begin
                    state_next = PENDING_LOW;
                end
            end
            PENDING_LOW: begin
                if (!request_seen) begin
                    state_next = CLEARED;
                end
            end
            CLEARED: begin
                if (!acknowledge_seen) begin
                    state_next = READY;
                end
            end
            READY: begin
                if (request_seen && !core_acknowledge) begin
                    state_next = EXECUTE;
                end
            end
            EXECUTE: begin
                if (reg_done) begin
                    state_next = RESPOND;
                end
            end
            RESPOND: begin
                if (!request_seen) begin
                    state_next = READY;
                end
            end
            default: state_next = PENDING_ACKNOWLEDGE;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= PENDING_ACKNOWLEDGE;
            core_reset_pending <= 1'b1;
            core_ready <= 1'b0;
            reg_request <= 1'b0;
        end else begin
            state <= state_next;
            core_reset_pending <= (state_next == PENDING_ACKNOWLEDGE) || (state_next == PENDING_LOW);
            core_ready <= (state_next == READY);
            reg_request <= (state == READY) && (state_next == EXECUTE);
        end
    end

    // Request fields, copied when the access is taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_write <= 1'b0;
            reg_address <= '0;
            reg_write_data <= '0;
        end else if ((state == READY) && (state_next == EXECUTE)) begin
            reg_write <= request_write;
            reg_address <= request_address;
            reg_write_data <= request_data;
        end
    end

    // Acknowledge and response
    assign set_acknowledge = (state == EXECUTE) && reg_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_acknowledge <= 1'b0;
        end else begin
            core_acknowledge <= set_acknowledge || (core_acknowledge && request_seen);
        end
    end

    // The response changes only when the acknowledge rises, so it needs no reset.
    always_ff @(posedge clk) begin
        if (set_acknowledge) begin
            response_data <= reg_read_data;
            response_error <= reg_error;
        end
    end

endmodule
