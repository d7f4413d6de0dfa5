// ===========================================================================
// lane_arbiter.v : round-robin tracklet pick with output credits
// ===========================================================================

module lane_arbiter #(
    parameter LANES = 4
) (
    input                     clk,
    input                     reset,
    input                     test_enable,

    // Lane queue heads, each {tag, inner stub, outer stub}
    input      [LANES-1:0]    head_valid,
    input      [67*LANES-1:0] head_data,
    output     [LANES-1:0]    head_pop,

    // Event windows
    input                     window_start,
    input      [2:0]          window_tag,

    // Calculator's last stage
    input                     calc_out_valid,
    input      [3:0]          calc_out_proj_valid,

    // Registered port handshakes of the output buffers
    input      [3:0]          proj_sent,
    input                     tpar_sent,

    // Calculator input, edge t+5
    output reg                calc_valid,
    output reg [31:0]         calc_inner,
    output reg [31:0]         calc_outer,
    output reg [2:0]          calc_tag,
    output reg [9:0]          calc_index,

    output reg [15:0]         tracklets,
    output                    empty
);

    localparam LANE_BITS = (LANES > 2) ? 2 : 1;

    // -----------------------------------------------------------------------
    // Credits
    // -----------------------------------------------------------------------

    reg [5:0] proj_credit [0:3];
    reg [7:0] tpar_credit;

    wire credits_ok = (proj_credit[0] != 0) & (proj_credit[1] != 0) & (proj_credit[2] != 0)
                    & (proj_credit[3] != 0) & (tpar_credit != 0);

    wire take = (|head_valid) & credits_ok;

    // Every take needs a valid head, so the gates of the registers that load
    // on a take open on any valid head instead. The credit check is left
    // out to keep the enable short.
    wire any_head = |head_valid;

    // A credit comes back one cycle after its word leaves the port, because
    // the handshake is registered in the buffer. Out-of-range layers give
    // theirs back as the tracklet leaves the calculator.
    integer layer;

    wire credit_clk;

    clock_gate u_credit_gate (
        .clk         (clk),
        .enable      (reset | any_head | (|proj_sent) | tpar_sent | calc_out_valid),
        .test_enable (test_enable),
        .gated_clk   (credit_clk)
    );

    always @(posedge credit_clk) begin
        if (reset) begin
            for (layer = 0; layer < 4; layer = layer + 1) begin
                proj_credit[layer] <= 6'd32;
            end
            tpar_credit <= 8'd128;
        end else begin
            for (layer = 0; layer < 4; layer = layer + 1) begin
                proj_credit[layer] <= proj_credit[layer] - {5'd0, take} + {5'd0, proj_sent[layer]}
                                    + {5'd0, calc_out_valid & ~calc_out_proj_valid[layer]};
            end
            tpar_credit <= tpar_credit - {7'd0, take} + {7'd0, tpar_sent};
        end
    end

    // -----------------------------------------------------------------------
    // Round robin
    // -----------------------------------------------------------------------

    reg [LANE_BITS-1:0] last_lane;
    reg [LANE_BITS-1:0] chosen_lane;
    reg                 found;

    integer offset;
    integer candidate;

    // Search from the lane after the one taken last.
    always @(*) begin
        chosen_lane = last_lane;
        found       = 1'b0;
        for (offset = 1; offset <= LANES; offset = offset + 1) begin
            candidate = {{(32-LANE_BITS){1'b0}}, last_lane} + offset;
            if (candidate >= LANES) begin
                candidate = candidate - LANES;
            end
            if (!found && head_valid[candidate]) begin
                chosen_lane = candidate[LANE_BITS-1:0];
                found       = 1'b1;
            end
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : pop
            assign head_pop[lane] = take & (chosen_lane == lane);
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            last_lane <= 0;
        end else if (take) begin
            last_lane <= chosen_lane;
        end
    end

    // -----------------------------------------------------------------------
    // Tracklet indices
    // -----------------------------------------------------------------------

    wire [66:0] chosen_data = head_data[67*chosen_lane +: 67];
    wire [2:0]  chosen_tag  = chosen_data[66:64];

    wire [9:0] next_index [0:7];

    // Each lane's index is looked up while the round robin decides, so that
    // only the final choice follows the arbitration.
    reg [9:0] lane_index [0:LANES-1];

    integer head;

    always @(*) begin
        for (head = 0; head < LANES; head = head + 1) begin
            lane_index[head] = next_index[head_data[67*head+64 +: 3]];
        end
    end

    // A window opens only when its tag is free, so no tracklet of the tag's
    // previous event is taken in the cycle that clears the count. The
    // indices are gated in two groups by the tag's top bit, and a group's
    // gate opens on its window start or on a valid head of one of its tags.
    genvar group;
    genvar member;

    generate
        for (group = 0; group < 2; group = group + 1) begin : index_groups
            wire [LANES-1:0] group_head;
            wire             next_index_clk;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : heads
                assign group_head[lane] = head_valid[lane] & (head_data[67*lane+66] == group);
            end

            clock_gate u_next_index_gate (
                .clk         (clk),
                .enable      (reset | (window_start & (window_tag[2] == group)) | (|group_head)),
                .test_enable (test_enable),
                .gated_clk   (next_index_clk)
            );

            for (member = 0; member < 4; member = member + 1) begin : tags
                localparam [2:0] TAG = 4*group + member;

                reg [9:0] value;

                always @(posedge next_index_clk) begin
                    if (reset || (window_start && window_tag == TAG)) begin
                        value <= 10'd0;
                    end else if (take && chosen_tag == TAG) begin
                        value <= value + 10'd1;
                    end
                end

                assign next_index[TAG] = value;
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Calculator input register
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            calc_valid <= 1'b0;
        end else begin
            calc_valid <= take;
        end
    end

    // Inner stub with its tag and index, and outer stub, on two gates
    wire calc_inner_clk;
    wire calc_outer_clk;

    clock_gate u_calc_inner_gate (
        .clk         (clk),
        .enable      (any_head),
        .test_enable (test_enable),
        .gated_clk   (calc_inner_clk)
    );

    clock_gate u_calc_outer_gate (
        .clk         (clk),
        .enable      (any_head),
        .test_enable (test_enable),
        .gated_clk   (calc_outer_clk)
    );

    always @(posedge calc_inner_clk) begin
        if (take) begin
            calc_tag   <= chosen_tag;
            calc_inner <= chosen_data[63:32];
            calc_index <= lane_index[chosen_lane];
        end
    end

    always @(posedge calc_outer_clk) begin
        if (take) begin
            calc_outer <= chosen_data[31:0];
        end
    end

    assign empty = ~calc_valid;

    // -----------------------------------------------------------------------
    // TRACKLETS counter
    // -----------------------------------------------------------------------

    wire tracklets_clk;

    clock_gate u_tracklets_gate (
        .clk         (clk),
        .enable      (reset | any_head),
        .test_enable (test_enable),
        .gated_clk   (tracklets_clk)
    );

    always @(posedge tracklets_clk) begin
        if (reset) begin
            tracklets <= 16'd0;
        end else if (take && tracklets != 16'hFFFF) begin
            tracklets <= tracklets + 16'd1;
        end
    end

endmodule
