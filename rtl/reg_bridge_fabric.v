// ===========================================================================
// reg_bridge_fabric.v : fabric side of the register bridge
// ===========================================================================

module reg_bridge_fabric (
    input             clk,
    input             reset,

    // AHB slave
    input             access_start,
    input      [15:2] access_address,
    input             access_write,
    input      [31:0] access_write_data,
    output            access_done,
    output            access_error,
    output     [31:0] access_read_data,
    output            idle,
    output            core_ready,
    output reg        fabric_ready,

    // Handshake with the core side
    output reg        req,
    output reg [15:2] hold_address,
    output reg        hold_write,
    output reg [31:0] hold_write_data,
    input             ack,
    input             core_ready_flag,
    input      [31:0] core_read_data,
    input             core_error
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_REQUEST = 2'd1;
    localparam [1:0] STATE_RELEASE = 2'd2;
    localparam [1:0] STATE_ABORT   = 2'd3;

    reg [1:0] state;
    reg [1:0] settle_count;

    wire ack_sync;

    // -----------------------------------------------------------------------
    // Synchronizers
    // -----------------------------------------------------------------------

    sync_bit u_ack_sync (
        .clk      (clk),
        .data_in  (ack),
        .data_out (ack_sync)
    );

    sync_bit u_core_ready_sync (
        .clk      (clk),
        .data_in  (core_ready_flag),
        .data_out (core_ready)
    );

    // -----------------------------------------------------------------------
    // Handshake
    // -----------------------------------------------------------------------

    // After a fabric reset the acknowledge is trusted only once it has been
    // seen low, two edges or more after the reset, so that a handshake that
    // the core side finishes late cannot complete the next access.
    always @(posedge clk) begin
        if (reset) begin
            state        <= STATE_IDLE;
            req          <= 1'b0;
            settle_count <= 2'd0;
            fabric_ready <= 1'b0;
        end else begin
            if (settle_count != 2'd2) begin
                settle_count <= settle_count + 2'd1;
            end

            if (settle_count == 2'd2 && !ack_sync) begin
                fabric_ready <= 1'b1;
            end

            case (state)
                STATE_REQUEST: begin
                    if (ack_sync) begin
                        state <= STATE_RELEASE;
                        req   <= 1'b0;
                    end else if (!core_ready) begin
                        state <= STATE_ABORT;
                        req   <= 1'b0;
                    end
                end

                STATE_RELEASE,
                STATE_ABORT: begin
                    if (!ack_sync) begin
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    if (access_start) begin
                        state <= STATE_REQUEST;
                        req   <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign idle = fabric_ready & (state == STATE_IDLE) & ~ack_sync;

    // An abort ends with ERROR once the acknowledge is low, whatever the
    // core side did with the request.
    assign access_done      = ((state == STATE_REQUEST) & ack_sync) | ((state == STATE_ABORT) & ~ack_sync);
    assign access_error     = (state == STATE_ABORT) | core_error;
    assign access_read_data = core_read_data;

    // -----------------------------------------------------------------------
    // Holding registers
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (access_start) begin
            hold_address    <= access_address;
            hold_write      <= access_write;
            hold_write_data <= access_write_data;
        end
    end

endmodule
