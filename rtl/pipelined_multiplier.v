// ===========================================================================
// pipelined_multiplier.v : two-stage signed by unsigned multiplier
// ===========================================================================

module pipelined_multiplier #(
    parameter A_WIDTH   = 18,
    parameter B_WIDTH   = 17,
    parameter LOW_WIDTH = 9,
    parameter SHIFT     = 9
) (
    input                                  partial_clk,
    input                                  sum_clk,
    input      [A_WIDTH-1:0]               a,
    input      [B_WIDTH-1:0]               b,
    output reg [A_WIDTH+B_WIDTH-SHIFT-1:0] product
);

    // The product is a * b >>> SHIFT, with a signed and b unsigned. SHIFT must
    // be at least LOW_WIDTH, so the low product bits under LOW_WIDTH can be
    // dropped at once because they never carry into the result.
    localparam HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
    localparam SUM_WIDTH  = A_WIDTH + HIGH_WIDTH;

    // -----------------------------------------------------------------------
    // Stage 1: partial products
    // -----------------------------------------------------------------------

    wire signed [A_WIDTH-1:0]           a_signed  = a;
    wire signed [LOW_WIDTH:0]           b_low     = {1'b0, b[LOW_WIDTH-1:0]};
    wire signed [HIGH_WIDTH:0]          b_high    = {1'b0, b[B_WIDTH-1:LOW_WIDTH]};
    wire signed [A_WIDTH+LOW_WIDTH-1:0] low_full  = a_signed * b_low;
    wire signed [SUM_WIDTH-1:0]         high_full = a_signed * b_high;

    reg [A_WIDTH-1:0]   low_product;
    reg [SUM_WIDTH-1:0] high_product;

    always @(posedge partial_clk) begin
        low_product  <= low_full[A_WIDTH+LOW_WIDTH-1:LOW_WIDTH];
        high_product <= high_full;
    end

    // -----------------------------------------------------------------------
    // Stage 2: sum and shift
    // -----------------------------------------------------------------------

    wire [SUM_WIDTH-1:0] low_extended = {{HIGH_WIDTH{low_product[A_WIDTH-1]}}, low_product};
    wire [SUM_WIDTH-1:0] sum          = high_product + low_extended;

    always @(posedge sum_clk) begin
        product <= sum[SUM_WIDTH-1:SHIFT-LOW_WIDTH];
    end

endmodule
