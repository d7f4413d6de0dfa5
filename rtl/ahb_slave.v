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
    localparam [2:0] STATE_HELD         = 3'd5;

    reg [2:0] state;

    // -----------------------------------------------------------------------
    // Address phase decode
    // -----------------------------------------------------------------------

    // ahb_hready may come from another slave's data phase, so a transfer can
    // be offered on any edge on which this slave owns no data phase, the
    // edges of its own reset included. In reset such a transfer is held
    // (see Response).
    wire transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

    wire can_take    = (state == STATE_IDLE) | (state == STATE_ERROR_SECOND);
    wire taken       = can_take & transfer;
    wire captured    = transfer & (can_take | reset);
    wire fabric_page = (ahb_haddr[15:8] == 8'h00);
    wire fabric_hit  = fabric_page & (ahb_haddr[7:3] == 5'd0);
    wire illegal     = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | (fabric_page & ~fabric_hit);

    wire [31:0] bridge_status = {30'd0, fabric_ready, core_ready};
    wire [31:0] fabric_value  = ahb_haddr[2] ? bridge_status : ID_VALUE;

    // A held transfer's decode: its address is in access_address, and
    // held_error, a data register that STATE_HELD qualifies, keeps whether
    // it is refused.
    reg         held_error;
    wire        held_fabric = (access_address[15:8] == 8'h00);
    wire [31:0] held_value  = access_address[2] ? bridge_status : ID_VALUE;

    // -----------------------------------------------------------------------
    // Core-side access
    // -----------------------------------------------------------------------

    // Write data is valid in the data phase and stays valid through its wait
    // states, so the bridge takes it straight from the bus.
    assign access_start      = (state == STATE_CORE_WAIT) & bridge_idle & core_ready;
    assign access_write_data = ahb_hwdata;

    always @(posedge clk) begin
        if (captured) begin
            access_address <= ahb_haddr[15:2];
            access_write   <= ahb_hwrite;
            held_error     <= illegal;
        end
    end

    // -----------------------------------------------------------------------
    // Response
    // -----------------------------------------------------------------------

    // While the fabric side is in reset no transfer is accepted, and
    // ahb_hreadyout is low but in the last cycle of an ERROR response.
    //
    // A transfer taken on an edge of the reset is held in STATE_HELD. The
    // synchronized reset lasts two edges after rst_fabric_n rises, so a
    // transfer taken on either of them is held until the reset ends and then
    // runs as if its address phase came then. One that is still held on the
    // second edge after it was taken was taken while rst_fabric_n was low,
    // and ends with ERROR within the reset. A data phase that the reset cuts
    // short also ends with ERROR within the reset.
    //
    // In reset the next state follows from the bus, the flags below and,
    // on the reset's first edge alone, the state before it. The flags follow
    // from the bus and the reset alone, so four edges of reset bring the
    // slave to idle from any state.
    reg reset_last;
    reg held_once;
    reg held_twice;
    reg error_begun;

    wire reset_first = reset & ~reset_last;
    wire owned       = (state == STATE_CORE_WAIT) | (state == STATE_CORE_BUSY) | (state == STATE_HELD);
    wire cut_short   = reset_first & owned;
    wire hold        = transfer | held_once;
    wire error_start = ~hold & (held_twice | cut_short);
    wire error_end   = error_begun | (reset_first & (state == STATE_ERROR_FIRST));

    always @(posedge clk) begin
        reset_last  <= reset;
        held_once   <= reset & transfer;
        held_twice  <= reset & held_once;
        error_begun <= reset & error_start;
    end

    always @(posedge clk) begin
        if (reset) begin
            if (hold) begin
                state         <= STATE_HELD;
                ahb_hreadyout <= 1'b0;
                ahb_hresp     <= 1'b0;
            end else if (error_start) begin
                state         <= STATE_ERROR_FIRST;
                ahb_hreadyout <= 1'b0;
                ahb_hresp     <= 1'b1;
            end else if (error_end) begin
                state         <= STATE_ERROR_SECOND;
                ahb_hreadyout <= 1'b1;
                ahb_hresp     <= 1'b1;
            end else begin
                state         <= STATE_IDLE;
                ahb_hreadyout <= 1'b0;
                ahb_hresp     <= 1'b0;
            end
        end else begin
            case (state)
                // A transfer held through the reset
                STATE_HELD: begin
                    if (held_error) begin
                        state     <= STATE_ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                    end else if (!held_fabric) begin
                        state <= STATE_CORE_WAIT;
                    end else begin
                        state         <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end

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
        end else if (state == STATE_HELD && !reset && !held_error && held_fabric && !access_write) begin
            ahb_hrdata <= held_value;
        end else if (state == STATE_CORE_BUSY && access_done) begin
            ahb_hrdata <= access_read_data;
        end
    end

endmodule
