// ===========================================================================
// sram_1p_256x64.v : 256x64 single-port RAM macro
// ===========================================================================

module sram_1p_256x64 (
    input         clk,
    input         enable,
    input         write_enable,
    input  [7:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    // Read data is valid after the edge that registers the address and only
    // until the next edge, so users register it in the following cycle.
    fakeram_256x64 u_macro (
        .clk    (clk),
        .ce_in  (enable),
        .we_in  (write_enable),
        .addr_in (address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
