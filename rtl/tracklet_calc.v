// ===========================================================================
// tracklet_calc.v : fixed-point tracklet parameters and projections
// ===========================================================================

module tracklet_calc (
    input          clk,
    input          reset,
    input          test_enable,

    input          in_valid,
    input  [31:0]  in_inner,
    input  [31:0]  in_outer,
    input  [2:0]   in_tag,
    input  [9:0]   in_index,

    input  [11:0]  radius_inner,
    input  [11:0]  radius_outer,
    input  [47:0]  radius_proj,

    input          table_write,
    input          table_select,
    input  [6:0]   table_address,
    input  [16:0]  table_write_data,
    output [16:0]  table_read_data,

    output         out_valid,
    output [63:0]  out_tpar,
    output [3:0]   out_proj_valid,
    output [183:0] out_proj,
    output         empty
);

    // -----------------------------------------------------------------------
    // Valid, tag and index
    // -----------------------------------------------------------------------

    reg [10:1] valid;

    always @(posedge clk) begin
        if (reset) begin
            valid <= 10'd0;
        end else begin
            valid <= {valid[9:1], in_valid};
        end
    end

    // Stage clocks
    // Each stage's registers take a clock edge only when the word they hold
    // next is valid. Nothing reads a stage while its valid bit is low, so the
    // stale values they keep are never seen.
    wire [10:1] stage_load = {valid[9:1], in_valid};
    wire [10:1] stage_clk;

    reg [29:0] tag_pipe;
    reg [99:0] index_pipe;

    genvar stage;
    generate
        for (stage = 1; stage <= 10; stage = stage + 1) begin : stages
            clock_gate u_stage_gate (
                .clk         (clk),
                .enable      (stage_load[stage]),
                .test_enable (test_enable),
                .gated_clk   (stage_clk[stage])
            );

            if (stage == 1) begin : first
                always @(posedge stage_clk[stage]) begin
                    tag_pipe[2:0]   <= in_tag;
                    index_pipe[9:0] <= in_index;
                end
            end else begin : later
                always @(posedge stage_clk[stage]) begin
                    tag_pipe[3*stage-1 -: 3]     <= tag_pipe[3*stage-4 -: 3];
                    index_pipe[10*stage-1 -: 10] <= index_pipe[10*stage-11 -: 10];
                end
            end
        end
    endgenerate

    wire [2:0] tag_10   = tag_pipe[29:27];
    wire [9:0] index_10 = index_pipe[99:90];

    assign empty = ~|valid;

    // -----------------------------------------------------------------------
    // Local copies of the radii
    // -----------------------------------------------------------------------

    // The radii come from the register file at the far end of the block and
    // change only while the calculator is empty. Registering them here keeps
    // that wire out of the adder and multiplier paths.
    wire [8:0] radius_gap = radius_outer[8:0] - radius_inner[8:0];

    reg [11:0] radius_inner_copy;
    reg [6:0]  radius_difference;
    reg [47:0] radius_proj_copy;

    always @(posedge clk) begin
        radius_inner_copy <= radius_inner;
        radius_difference <= radius_gap[8:2];
        radius_proj_copy  <= radius_proj;
    end

    // -----------------------------------------------------------------------
    // Tables
    // -----------------------------------------------------------------------

    wire [5:0]  recip_index;
    wire [16:0] recip_value;
    wire [4:0]  corr_index;
    wire [31:0] corr_values;

    calc_tables u_tables (
        .clk              (clk),
        .test_enable      (test_enable),
        .table_write      (table_write),
        .table_select     (table_select),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_read_data  (table_read_data),
        .recip_index      (recip_index),
        .recip_value      (recip_value),
        .corr_index       (corr_index),
        .corr_values      (corr_values)
    );

    // -----------------------------------------------------------------------
    // Stage 1: stub differences and reciprocal index
    // -----------------------------------------------------------------------

    wire [13:0] inner_phi  = in_inner[30:17];
    wire [9:0]  inner_z    = in_inner[16:7];
    wire [2:0]  inner_roff = in_inner[5:3];
    wire [13:0] outer_phi  = in_outer[30:17];
    wire [9:0]  outer_z    = in_outer[16:7];
    wire [2:0]  outer_roff = in_outer[5:3];

    // Only dr[8:3] is used, so dr is formed in units of 4, modulo 512
    wire [6:0] dr_quarter = radius_difference + {4'd0, outer_roff} - {4'd0, inner_roff};

    reg [5:0]  recip_index_1;
    reg [2:0]  roff_1;
    reg [14:0] dphi_1;
    reg [10:0] dz_1;
    reg [13:0] phi_1;
    reg [9:0]  z_1;

    always @(posedge stage_clk[1]) begin
        recip_index_1 <= dr_quarter[6:1];
        roff_1        <= inner_roff;
        dphi_1        <= {1'b0, outer_phi} - {1'b0, inner_phi};
        dz_1          <= {outer_z[9], outer_z} - {inner_z[9], inner_z};
        phi_1         <= inner_phi;
        z_1           <= inner_z;
    end

    // -----------------------------------------------------------------------
    // Stage 2: reciprocal look-up
    // -----------------------------------------------------------------------

    assign recip_index = recip_index_1;

    reg [16:0] inv_2;
    reg [14:0] dphi_2;
    reg [10:0] dz_2;
    reg [2:0]  roff_2;
    reg [13:0] phi_2;
    reg [9:0]  z_2;

    always @(posedge stage_clk[2]) begin
        inv_2    <= recip_value;
        dphi_2   <= dphi_1;
        dz_2     <= dz_1;
        roff_2   <= roff_1;
        phi_2    <= phi_1;
        z_2      <= z_1;
    end

    // -----------------------------------------------------------------------
    // Stages 3 and 4: slopes
    // -----------------------------------------------------------------------

    wire [19:0] phi_slope_4;
    wire [17:0] z_slope_4;

    pipelined_multiplier #(
        .A_WIDTH   (15),
        .B_WIDTH   (17),
        .LOW_WIDTH (9),
        .SHIFT     (12)
    ) u_phi_slope (
        .partial_clk (stage_clk[3]),
        .sum_clk     (stage_clk[4]),
        .a       (dphi_2),
        .b       (inv_2),
        .product (phi_slope_4)
    );

    pipelined_multiplier #(
        .A_WIDTH   (11),
        .B_WIDTH   (17),
        .LOW_WIDTH (9),
        .SHIFT     (10)
    ) u_z_slope (
        .partial_clk (stage_clk[3]),
        .sum_clk     (stage_clk[4]),
        .a       (dz_2),
        .b       (inv_2),
        .product (z_slope_4)
    );

    reg [2:0]  roff_3;
    reg [13:0] phi_3;
    reg [9:0]  z_3;
    reg [2:0]  roff_4;
    reg [13:0] phi_4;
    reg [9:0]  z_4;

    always @(posedge stage_clk[3]) begin
        roff_3   <= roff_2;
        phi_3    <= phi_2;
        z_3      <= z_2;
    end

    always @(posedge stage_clk[4]) begin
        roff_4   <= roff_3;
        phi_4    <= phi_3;
        z_4      <= z_3;
    end

    // -----------------------------------------------------------------------
    // Stage 5: curvature, dip and inner radius
    // -----------------------------------------------------------------------

    wire [13:0] rinv;
    wire [10:0] t;

    saturate #(
        .IN_WIDTH  (20),
        .OUT_WIDTH (14)
    ) u_rinv_saturate (
        .value  (phi_slope_4),
        .result (rinv)
    );

    saturate #(
        .IN_WIDTH  (18),
        .OUT_WIDTH (11)
    ) u_t_saturate (
        .value  (z_slope_4),
        .result (t)
    );

    reg [13:0] rinv_5;
    reg [10:0] t_5;
    reg [12:0] radius_5;
    reg [13:0] phi_5;
    reg [9:0]  z_5;

    always @(posedge stage_clk[5]) begin
        rinv_5   <= rinv;
        t_5      <= t;
        radius_5 <= {1'b0, radius_inner_copy} + {8'd0, roff_4, 2'd0};
        phi_5    <= phi_4;
        z_5      <= z_4;
    end

    // -----------------------------------------------------------------------
    // Stages 6 and 7: phi0 and z0 offsets
    // -----------------------------------------------------------------------

    wire [12:0] phi0_offset_7;
    wire [13:0] z0_offset_7;

    pipelined_multiplier #(
        .A_WIDTH   (14),
        .B_WIDTH   (13),
        .LOW_WIDTH (7),
        .SHIFT     (14)
    ) u_phi0_offset (
        .partial_clk (stage_clk[6]),
        .sum_clk     (stage_clk[7]),
        .a       (rinv_5),
        .b       (radius_5),
        .product (phi0_offset_7)
    );

    pipelined_multiplier #(
        .A_WIDTH   (11),
        .B_WIDTH   (13),
        .LOW_WIDTH (7),
        .SHIFT     (10)
    ) u_z0_offset (
        .partial_clk (stage_clk[6]),
        .sum_clk     (stage_clk[7]),
        .a       (t_5),
        .b       (radius_5),
        .product (z0_offset_7)
    );

    assign corr_index = rinv_5[13:9];

    reg [31:0] corr_6;
    reg [13:0] rinv_6;
    reg [10:0] t_6;
    reg [13:0] phi_6;
    reg [9:0]  z_6;
    reg [31:0] corr_7;
    reg [13:0] rinv_7;
    reg [10:0] t_7;
    reg [13:0] phi_7;
    reg [9:0]  z_7;

    always @(posedge stage_clk[6]) begin
        corr_6 <= corr_values;
        rinv_6 <= rinv_5;
        t_6    <= t_5;
        phi_6  <= phi_5;
        z_6    <= z_5;
    end

    always @(posedge stage_clk[7]) begin
        corr_7 <= corr_6;
        rinv_7 <= rinv_6;
        t_7    <= t_6;
        phi_7  <= phi_6;
        z_7    <= z_6;
    end

    // -----------------------------------------------------------------------
    // Stage 8: phi0 and z0
    // -----------------------------------------------------------------------

    wire [15:0] phi0_sum = {2'b00, phi_7} + {{3{phi0_offset_7[12]}}, phi0_offset_7};
    wire [15:0] z0_sum   = {{6{z_7[9]}}, z_7} - {{2{z0_offset_7[13]}}, z0_offset_7};
    wire [14:0] phi0;
    wire [10:0] z0;

    saturate #(
        .IN_WIDTH  (16),
        .OUT_WIDTH (15)
    ) u_phi0_saturate (
        .value  (phi0_sum),
        .result (phi0)
    );

    saturate #(
        .IN_WIDTH  (16),
        .OUT_WIDTH (11)
    ) u_z0_saturate (
        .value  (z0_sum),
        .result (z0)
    );

    reg [14:0] phi0_8;
    reg [10:0] z0_8;
    reg [13:0] rinv_8;
    reg [10:0] t_8;
    reg [14:0] phi0_9;
    reg [10:0] z0_9;
    reg [13:0] rinv_9;
    reg [10:0] t_9;
    reg [14:0] phi0_10;
    reg [10:0] z0_10;
    reg [13:0] rinv_10;
    reg [10:0] t_10;

    always @(posedge stage_clk[8]) begin
        phi0_8  <= phi0;
        z0_8    <= z0;
        rinv_8  <= rinv_7;
        t_8     <= t_7;
    end

    always @(posedge stage_clk[9]) begin
        phi0_9  <= phi0_8;
        z0_9    <= z0_8;
        rinv_9  <= rinv_8;
        t_9     <= t_8;
    end

    always @(posedge stage_clk[10]) begin
        phi0_10 <= phi0_9;
        z0_10   <= z0_9;
        rinv_10 <= rinv_9;
        t_10    <= t_9;
    end

    assign out_valid = valid[10];
    assign out_tpar  = {tag_10, index_10, rinv_10, phi0_10, z0_10, t_10};

    // -----------------------------------------------------------------------
    // Projections to the outer layers
    // -----------------------------------------------------------------------

    genvar layer;
    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : projection
            wire [11:0] radius = radius_proj_copy[12*layer+11:12*layer];
            wire [11:0] phi_layer_7;
            wire [12:0] z_layer_7;

            // Stage clocks of this layer, apart from the main stages' so
            // that each gate sits by its own registers
            wire [10:6] layer_clk;

            for (stage = 6; stage <= 10; stage = stage + 1) begin : layer_stages
                clock_gate u_layer_gate (
                    .clk         (clk),
                    .enable      (stage_load[stage]),
                    .test_enable (test_enable),
                    .gated_clk   (layer_clk[stage])
                );
            end

            // Stages 6 and 7: layer products
            pipelined_multiplier #(
                .A_WIDTH   (14),
                .B_WIDTH   (12),
                .LOW_WIDTH (7),
                .SHIFT     (14)
            ) u_phi_layer (
                .partial_clk (layer_clk[6]),
                .sum_clk     (layer_clk[7]),
                .a       (rinv_5),
                .b       (radius),
                .product (phi_layer_7)
            );

            pipelined_multiplier #(
                .A_WIDTH   (11),
                .B_WIDTH   (12),
                .LOW_WIDTH (7),
                .SHIFT     (10)
            ) u_z_layer (
                .partial_clk (layer_clk[6]),
                .sum_clk     (layer_clk[7]),
                .a       (t_5),
                .b       (radius),
                .product (z_layer_7)
            );

            // Stage 8: correction less the phi product
            wire [7:0] corr = corr_7[8*layer+7:8*layer];

            reg [12:0] phi_term_8;
            reg [12:0] z_term_8;

            always @(posedge layer_clk[8]) begin
                phi_term_8 <= {{5{corr[7]}}, corr} - {phi_layer_7[11], phi_layer_7};
                z_term_8   <= z_layer_7;
            end

            // Stage 9: projected phi and z
            reg [15:0] pphi_9;
            reg [13:0] pz_9;

            always @(posedge layer_clk[9]) begin
                pphi_9 <= {phi0_8[14], phi0_8} + {{3{phi_term_8[12]}}, phi_term_8};
                pz_9   <= {{3{z0_8[10]}}, z0_8} + {z_term_8[12], z_term_8};
            end

            // Stage 10: range check on the untruncated values
            reg        in_range_10;
            reg [13:0] pphi_10;
            reg [9:0]  pz_10;

            always @(posedge layer_clk[10]) begin
                in_range_10 <= (pphi_9[15:14] == 2'b00) & (pz_9[13:9] == {5{pz_9[9]}});
                pphi_10     <= pphi_9[13:0];
                pz_10       <= pz_9[9:0];
            end

            // rinv >>> 9 and t >>> 7 already fit their 5-bit and 4-bit fields
            assign out_proj_valid[layer]          = valid[10] & in_range_10;
            assign out_proj[46*layer+45:46*layer] = {tag_10, index_10, pphi_10, pz_10, rinv_10[13:9], t_10[10:7]};
        end
    endgenerate

endmodule
