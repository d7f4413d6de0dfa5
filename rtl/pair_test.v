// ===========================================================================
// pair_test.v : phi, z and bend windows of one stub pair
// ===========================================================================

module pair_test (
    input  [31:0] inner,
    input  [31:0] outer,
    input  [13:0] dphi_max,
    input  [14:0] window,
    output        pass
);

    // Stub fields
    wire [13:0] inner_phi  = inner[30:17];
    wire [9:0]  inner_z    = inner[16:7];
    wire [2:0]  inner_bend = inner[2:0];
    wire [13:0] outer_phi  = outer[30:17];
    wire [9:0]  outer_z    = outer[16:7];
    wire [2:0]  outer_bend = outer[2:0];

    // Table window for the outer bin
    wire [5:0] z_low  = window[5:0];
    wire [5:0] z_high = window[11:6];
    wire [2:0] bend_tolerance = window[14:12];

    // Phi, both differences against the limit so that the limit is not negated
    wire signed [15:0] phi_up    = {2'b00, outer_phi} - {2'b00, inner_phi};
    wire signed [15:0] phi_down  = {2'b00, inner_phi} - {2'b00, outer_phi};
    wire signed [15:0] phi_limit = {2'b00, dphi_max};
    wire               phi_pass  = (phi_up <= phi_limit) & (phi_down <= phi_limit);

    // Z, shifted right by four with the sign
    wire signed [10:0] z_difference = {outer_z[9], outer_z} - {inner_z[9], inner_z};
    wire signed [6:0]  z_scaled     = z_difference[10:4];
    wire signed [6:0]  z_lower      = {z_low[5], z_low};
    wire signed [6:0]  z_upper      = {z_high[5], z_high};
    wire               z_pass       = (z_scaled >= z_lower) & (z_scaled <= z_upper);

    // Bend
    wire signed [4:0] bend_up    = {{2{outer_bend[2]}}, outer_bend} - {{2{inner_bend[2]}}, inner_bend};
    wire signed [4:0] bend_down  = {{2{inner_bend[2]}}, inner_bend} - {{2{outer_bend[2]}}, outer_bend};
    wire signed [4:0] bend_limit = {2'b00, bend_tolerance};
    wire              bend_pass  = (bend_up <= bend_limit) & (bend_down <= bend_limit);

    assign pass = phi_pass & z_pass & bend_pass;

endmodule
