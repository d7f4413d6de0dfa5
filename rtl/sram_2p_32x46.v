// ===========================================================================
// sram_2p_32x46.v : 32x46 two-port register file macro
// ===========================================================================

module sram_2p_32x46 (
    input          clk,

    input          read_enable,
    input  [4:0]   read_address,
    output [45:0]  read_data,

    input          write_enable,
    input  [4:0]   write_address,
    input  [45:0]  write_data,
    input  [45:0]  write_mask
);

    // Both ports run on the one clock. Read data appears about 240 ps after
    // the edge that registers the read address and holds until the next read.
    fakeregfile_32x46 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
