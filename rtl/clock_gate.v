// ===========================================================================
// clock_gate.v : integrated clock gate of the kit
// ===========================================================================

module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    // The RVT cell is used because the kit ships simulation models for RVT
    // cells only. The clock tree balances its extra insertion delay.
    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
