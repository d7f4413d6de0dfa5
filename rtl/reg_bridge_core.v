// ===========================================================================
// reg_bridge_core.v : core side of the register bridge
// ===========================================================================

module reg_bridge_core (
    input             clk,
    input             reset,

    // Handshake with the fabric side
    input             req,
    input             core_ready_seen,
    input      [15:2] hold_address,
    input             hold_write,
    input      [31:0] hold_write_data,
    output reg        ack,
    output reg        core_ready,
    output reg [31:0] read_data_hold,
    output reg        error_hold,

    // Register file
    output reg        access_valid,
    output reg [15:2] access_address,
    output reg        access_write,
    output reg [31:0] access_write_data,
    input             response_valid,
    input      [31:0] response_data,
    input             response_error
);

    reg [1:0] settle_count;
    reg       busy;

    wire req_sync;
    wire seen_sync;

    sync_bit u_req_sync (
        .clk      (clk),
        .data_in  (req),
        .data_out (req_sync)
    );

    sync_bit u_seen_sync (
        .clk      (clk),
        .data_in  (core_ready_seen),
        .data_out (seen_sync)
    );

    wire take = core_ready & req_sync & ~ack & ~busy;

    // -----------------------------------------------------------------------
    // Handshake
    // -----------------------------------------------------------------------

    // core_ready stays low after a core reset until trusted samples show the
    // request low and the fabric side's own copy of core_ready low. Waiting
    // for that copy makes sure the fabric side has seen the reset, so that it
    // aborts a request that it raised before it knew, even when no access was
    // in flight during the reset.
    always @(posedge clk) begin
        if (reset) begin
            settle_count <= 2'd0;
            core_ready   <= 1'b0;
            ack          <= 1'b0;
            busy         <= 1'b0;
            access_valid <= 1'b0;
        end else begin
            if (settle_count != 2'd2) begin
                settle_count <= settle_count + 2'd1;
            end

            if (settle_count == 2'd2 && !req_sync && !seen_sync) begin
                core_ready <= 1'b1;
            end

            access_valid <= take;

            if (take) begin
                busy <= 1'b1;
            end else if (response_valid) begin
                busy <= 1'b0;
            end

            if (response_valid) begin
                ack <= 1'b1;
            end else if (!req_sync) begin
                ack <= 1'b0;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Command and response registers
    // -----------------------------------------------------------------------

    // The fabric holding registers are stable while req is high, so they are
    // copied once, when the request is taken.
    always @(posedge clk) begin
        if (take) begin
            access_address    <= hold_address;
            access_write      <= hold_write;
            access_write_data <= hold_write_data;
        end
    end

    always @(posedge clk) begin
        if (response_valid) begin
            read_data_hold <= response_data;
            error_hold     <= response_error;
        end
    end

endmodule
