// ===========================================================================
// ahb_slave.v : AHB-Lite slave and fabric-side registers
// ===========================================================================

module ahb_slave (
    input             clk,
    input             reset,

    // AHB-Lite
    input             ahb_hsel,
    input      [15:0] ahb_haddr,
    input      [1:0]  ahb_htrans,
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input      [31:0] ahb_hwdata,
    input             ahb_hready,
    output reg [31:0] ahb_hrdata,
    output reg        ahb_hreadyout,
    output reg        ahb_hresp,

    // Register bridge
    input             bridge_idle,
    input             core_ready,
    input             fabric_ready,
    output            access_start,
    output reg [15:2] access_address,
    output reg        access_write,
    output     [31:0] access_write_data,
    input             access_done,
    input             access_error,
    input      [31:0] access_read_data
);

    localparam [31:0] ID_VALUE = 32'h5754_4301;

    localparam [2:0] STATE_IDLE         = 3'd0;
    localparam [2:0] STATE_CORE_WAIT    = 3'd1;
    localparam [2:0] STATE_CORE_BUSY    = 3'd2;
    localparam [2:0] STATE_ERROR_FIRST  = 3'd3;
    localparam [2:0] STATE_ERROR_SECOND = 3'd4;

    reg [2:0] state;

    // -----------------------------------------------------------------------
    // Address phase decode
    // -----------------------------------------------------------------------

    wire transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

    wire can_take    = (state == STATE_IDLE) | (state == STATE_ERROR_SECOND);
    wire taken       = can_take & transfer;
    wire fabric_page = (ahb_haddr[15:8] == 8'h00);
    wire fabric_hit  = fabric_page & (ahb_haddr[7:3] == 5'd0);
    wire illegal     = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | (fabric_page & ~fabric_hit);

    wire [31:0] bridge_status = {30'd0, fabric_ready, core_ready};
    wire [31:0] fabric_value  = ahb_haddr[2] ? bridge_status : ID_VALUE;

    // -----------------------------------------------------------------------
    // Core-side access
    // -----------------------------------------------------------------------

    // Write data is valid in the data phase and stays valid through its wait
    // states, so the bridge takes it straight from the bus.
    assign access_start      = (state == STATE_CORE_WAIT) & bridge_idle & core_ready;
    assign access_write_data = ahb_hwdata;

    always @(posedge clk) begin
        if (taken) begin
            access_address <= ahb_haddr[15:2];
            access_write   <= ahb_hwrite;
        end
    end

    // -----------------------------------------------------------------------
    // Response
    // -----------------------------------------------------------------------

    // ahb_hreadyout is low while the fabric side is in reset, so that no
    // transfer is accepted then. A transfer offered in the first cycles
    // after rst_fabric_n rises waits until the synchronized reset ends.
    always @(posedge clk) begin
        if (reset) begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
        end else begin
            case (state)
                // An access is held while the bridge finishes the previous
                // handshake or recovers from a fabric reset.
                STATE_CORE_WAIT: begin
                    if (bridge_idle && !core_ready) begin
                        state     <= STATE_ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                    end else if (access_start) begin
                        state <= STATE_CORE_BUSY;
                    end
                end

                STATE_CORE_BUSY: begin
                    if (access_done) begin
                        state         <= access_error ? STATE_ERROR_FIRST : STATE_IDLE;
                        ahb_hreadyout <= ~access_error;
                        ahb_hresp     <= access_error;
                    end
                end

                STATE_ERROR_FIRST: begin
                    state         <= STATE_ERROR_SECOND;
                    ahb_hreadyout <= 1'b1;
                end

                // Idle, or the last cycle of an ERROR response
                default: begin
                    if (taken && illegal) begin
                        state         <= STATE_ERROR_FIRST;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b1;
                    end else if (taken && !fabric_page) begin
                        state         <= STATE_CORE_WAIT;
                        ahb_hreadyout <= 1'b0;
                        ahb_hresp     <= 1'b0;
                    end else begin
                        state         <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hresp     <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Read data for fabric registers is loaded with the address phase, and
    // for the core side when the handshake returns it.
    always @(posedge clk) begin
        if (taken && fabric_hit && !illegal && !ahb_hwrite) begin
            ahb_hrdata <= fabric_value;
        end else if (state == STATE_CORE_BUSY && access_done) begin
            ahb_hrdata <= access_read_data;
        end
    end

endmodule
