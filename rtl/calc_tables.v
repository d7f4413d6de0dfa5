// ===========================================================================
// calc_tables.v : reciprocal and correction tables in flip-flops
// ===========================================================================

module calc_tables (
    input         clk,
    input         test_enable,

    input         table_write,
    input         table_select,
    input  [6:0]  table_address,
    input  [16:0] table_write_data,
    output [16:0] table_read_data,

    input  [5:0]  recip_index,
    output [16:0] recip_value,
    input  [4:0]  corr_index,
    output [31:0] corr_values
);

    wire [16:0] recip [0:63];
    wire [7:0]  corr  [0:127];

    wire recip_write = table_write & ~table_select;
    wire corr_write  = table_write & table_select;

    // -----------------------------------------------------------------------
    // Table entries
    // -----------------------------------------------------------------------

    // Every entry has its own clock gate, so the flip-flops load the write
    // data directly and hold without an enable multiplexer.
    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : recip_entry
            wire       gated_clk;
            reg [16:0] value;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (recip_write & (table_address == entry)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= table_write_data;
            end

            assign recip[entry] = value;
        end

        for (entry = 0; entry < 128; entry = entry + 1) begin : corr_entry
            wire      gated_clk;
            reg [7:0] value;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (corr_write & (table_address == entry)),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= table_write_data[7:0];
            end

            assign corr[entry] = value;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Look-ups
    // -----------------------------------------------------------------------

    assign recip_value = recip[recip_index];

    genvar layer;
    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : corr_layer
            assign corr_values[8*layer+7:8*layer] = corr[32*layer + corr_index];
        end
    endgenerate

    // Register read-back
    wire [16:0] recip_read = recip[table_address[5:0]];
    wire [16:0] corr_read  = {9'd0, corr[table_address]};

    assign table_read_data = table_select ? corr_read : recip_read;

endmodule
