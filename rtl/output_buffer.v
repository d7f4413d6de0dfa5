// ===========================================================================
// output_buffer.v : output stream FIFO with port register
// ===========================================================================

module output_buffer #(
    parameter WIDTH         = 46,
    parameter DEPTH         = 32,
    parameter ADDRESS_WIDTH = 5
) (
    input                  clk,
    input                  reset,
    input                  test_enable,

    // From the calculator's last stage
    input                  in_valid,
    input      [WIDTH-1:0] in_data,
    input                  in_update,

    // Port
    output reg             out_valid,
    output reg [WIDTH-1:0] out_data,
    input                  out_ready,

    // Registered port handshake, for credits and tags
    output reg             sent,
    output reg [2:0]       sent_tag
);

    // The words of the buffer, oldest first, are held in the port register,
    // the skid register, the macro's read data, and the macro itself.
    reg                     skid_valid;
    reg [WIDTH-1:0]         skid_data;
    reg                     fetched_valid;
    reg [ADDRESS_WIDTH:0]   stored;
    reg [ADDRESS_WIDTH-1:0] write_pointer;
    reg [ADDRESS_WIDTH-1:0] read_pointer;

    wire [WIDTH-1:0] fetched_data;

    // -----------------------------------------------------------------------
    // Macro side
    // -----------------------------------------------------------------------

    // Nothing here depends on out_ready. A word goes to the macro unless the
    // whole buffer behind the port register is empty, and the macro is read
    // only when the word on its read data is sure to move on at this edge.
    // The stored count covers words written on earlier edges only, so no
    // word is read in its write cycle.
    wire behind_empty = (stored == 0) & ~fetched_valid & ~skid_valid;
    wire bypass       = in_valid & behind_empty;
    wire write_macro  = in_valid & ~behind_empty;
    wire read_macro   = (stored != 0) & (~fetched_valid | ~skid_valid);

    wire [ADDRESS_WIDTH:0] stored_up   = stored + 1'b1;
    wire [ADDRESS_WIDTH:0] stored_down = stored - 1'b1;

    always @(posedge clk) begin
        if (reset) begin
            stored        <= 0;
            write_pointer <= 0;
            read_pointer  <= 0;
        end else begin
            if (write_macro && !read_macro) begin
                stored <= stored_up;
            end else if (read_macro && !write_macro) begin
                stored <= stored_down;
            end

            if (write_macro) begin
                write_pointer <= write_pointer + 1'b1;
            end

            if (read_macro) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    generate
        if (DEPTH == 32) begin : g_ram
            sram_2p_32x46 u_fifo_ram (
                .clk           (clk),
                .read_enable   (read_macro),
                .read_address  (read_pointer),
                .read_data     (fetched_data),
                .write_enable  (write_macro),
                .write_address (write_pointer),
                .write_data    (in_data),
                .write_mask    ({WIDTH{1'b1}})
            );
        end else begin : g_ram
            sram_2p_128x64 u_fifo_ram (
                .clk           (clk),
                .read_enable   (read_macro),
                .read_address  (read_pointer),
                .read_data     (fetched_data),
                .write_enable  (write_macro),
                .write_address (write_pointer),
                .write_data    (in_data),
                .write_mask    ({WIDTH{1'b1}})
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Port side
    // -----------------------------------------------------------------------

    // out_ready reaches only the valid bits and the load enables of the two
    // data registers, to stay within the port's input budget. The choice of
    // the word to load never depends on it.
    wire advance   = ~out_valid | out_ready;
    wire skid_load = ~out_valid | ~skid_valid | out_ready;

    always @(posedge clk) begin
        if (reset) begin
            out_valid     <= 1'b0;
            skid_valid    <= 1'b0;
            fetched_valid <= 1'b0;
            sent          <= 1'b0;
        end else begin
            if (advance) begin
                out_valid  <= skid_valid | fetched_valid | bypass;
                skid_valid <= skid_valid & fetched_valid;
            end else begin
                skid_valid <= skid_valid | fetched_valid | bypass;
            end

            fetched_valid <= read_macro | (fetched_valid & skid_valid & ~advance);
            sent          <= out_valid & out_ready;
        end
    end

    // Data register gates
    // out_ready is too late for a gate's enable, so the gates open on an
    // earlier superset and the registers keep their own load conditions. A
    // drained port register follows the source's data, which changes only
    // on the edge that in_update marks, so the port's gate opens then and
    // whenever a word is held or on offer. The skid register matters only
    // once its valid bit is set, which needs a word on offer.
    wire port_clk;
    wire skid_clk;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (out_valid | skid_valid | fetched_valid | in_valid | in_update),
        .test_enable (test_enable),
        .gated_clk   (port_clk)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (fetched_valid | in_valid),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    // Port register
    always @(posedge port_clk) begin
        if (advance) begin
            if (skid_valid) begin
                out_data <= skid_data;
            end else if (fetched_valid) begin
                out_data <= fetched_data;
            end else begin
                out_data <= in_data;
            end
        end
    end

    // An empty skid register loads whatever is on offer. Its valid bit
    // decides whether that word counts.
    always @(posedge skid_clk) begin
        if (skid_load) begin
            skid_data <= fetched_valid ? fetched_data : in_data;
        end
    end

    // Tag field, the top three bits of both word formats
    always @(posedge clk) begin
        sent_tag <= out_data[WIDTH-1:WIDTH-3];
    end

endmodule
