// ===========================================================================
// saturate.v : clamp a two's complement value to fewer bits
// ===========================================================================

module saturate #(
    parameter IN_WIDTH  = 16,
    parameter OUT_WIDTH = 8
) (
    input  [IN_WIDTH-1:0]  value,
    output [OUT_WIDTH-1:0] result
);

    wire sign = value[IN_WIDTH-1];

    // Upper bits must all equal the sign for the value to fit
    wire fits = (value[IN_WIDTH-1:OUT_WIDTH-1] == {(IN_WIDTH-OUT_WIDTH+1){sign}});

    wire [OUT_WIDTH-1:0] limit = {sign, {(OUT_WIDTH-1){~sign}}};

    assign result = fits ? value[OUT_WIDTH-1:0] : limit;

endmodule
