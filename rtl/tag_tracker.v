// ===========================================================================
// tag_tracker.v : words in flight for each event tag
// ===========================================================================

module tag_tracker #(
    parameter LANES = 4
) (
    input                 clk,
    input                 reset,
    input                 test_enable,

    // Tracklets entering the lane queues
    input [2*LANES-1:0]   push_count,
    input [3*LANES-1:0]   push_tag,

    // Calculator's last stage
    input                 calc_out_valid,
    input [2:0]           calc_out_tag,
    input [3:0]           calc_out_proj_valid,

    // Registered port handshakes: projections 0 to 3, then parameters
    input [4:0]           sent,
    input [14:0]          sent_tag,

    output [7:0]          tag_free
);

    // A tracklet counts one word from its push into a queue. At the
    // calculator's last stage it adds one word for each layer in range, and
    // each word subtracts one as it leaves its port.
    wire [9:0] in_flight [0:7];
    reg  [3:0] added     [0:7];
    reg  [2:0] removed   [0:7];

    // The calculator's share is registered first. It still lands before
    // the parameter word of the same tracklet can leave its buffer.
    reg       calc_added_valid;
    reg [2:0] calc_added_tag;
    reg [2:0] calc_added_count;

    always @(posedge clk) begin
        if (reset) begin
            calc_added_valid <= 1'b0;
        end else begin
            calc_added_valid <= calc_out_valid;
        end
    end

    always @(posedge clk) begin
        calc_added_tag   <= calc_out_tag;
        calc_added_count <= {2'd0, calc_out_proj_valid[0]} + {2'd0, calc_out_proj_valid[1]}
                          + {2'd0, calc_out_proj_valid[2]} + {2'd0, calc_out_proj_valid[3]};
    end

    // Pushes are registered too. A window's tag stays held for some cycles
    // after it closes, which covers the one cycle that a push waits here.
    reg [2*LANES-1:0] pushed_count;
    reg [3*LANES-1:0] pushed_tag;

    // The gate opens while a count is pushed or still held. A tag is only
    // read beside a count that is not zero, so a tag that is not taken while
    // the gate is closed is never used.
    wire pushed_clk;

    clock_gate u_pushed_gate (
        .clk         (clk),
        .enable      (reset | (push_count != 0) | (pushed_count != 0)),
        .test_enable (test_enable),
        .gated_clk   (pushed_clk)
    );

    always @(posedge pushed_clk) begin
        if (reset) begin
            pushed_count <= 0;
        end else begin
            pushed_count <= push_count;
        end
    end

    always @(posedge pushed_clk) begin
        pushed_tag <= push_tag;
    end

    integer tag;
    integer lane;
    integer port;

    always @(*) begin
        for (tag = 0; tag < 8; tag = tag + 1) begin
            added[tag]   = 4'd0;
            removed[tag] = 3'd0;

            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (pushed_tag[3*lane +: 3] == tag[2:0]) begin
                    added[tag] = added[tag] + {2'd0, pushed_count[2*lane +: 2]};
                end
            end

            if (calc_added_valid && calc_added_tag == tag[2:0]) begin
                added[tag] = added[tag] + {1'd0, calc_added_count};
            end

            for (port = 0; port < 5; port = port + 1) begin
                if (sent[port] && sent_tag[3*port +: 3] == tag[2:0]) begin
                    removed[tag] = removed[tag] + 3'd1;
                end
            end
        end
    end

    // The small signed change is formed first, so that only one carry chain
    // runs the width of the count.
    reg [4:0] change [0:7];

    always @(*) begin
        for (tag = 0; tag < 8; tag = tag + 1) begin
            change[tag] = {1'b0, added[tag]} - {2'b00, removed[tag]};
        end
    end

    // The counts are gated in two groups by the tag's top bit. A group's gate
    // opens when a registered push, calculator share or sent word carries one
    // of its tags, which every change of its counts needs.
    genvar index;
    genvar group;
    genvar member;

    generate
        for (group = 0; group < 2; group = group + 1) begin : count_groups
            wire [LANES-1:0] group_push;
            wire [4:0]       group_sent;
            wire             in_flight_clk;

            for (index = 0; index < LANES; index = index + 1) begin : pushes
                assign group_push[index] = (pushed_count[2*index +: 2] != 2'd0) & (pushed_tag[3*index+2] == group);
            end

            for (index = 0; index < 5; index = index + 1) begin : ports
                assign group_sent[index] = sent[index] & (sent_tag[3*index+2] == group);
            end

            clock_gate u_in_flight_gate (
                .clk         (clk),
                .enable      (reset | (|group_push) | (calc_added_valid & (calc_added_tag[2] == group)) | (|group_sent)),
                .test_enable (test_enable),
                .gated_clk   (in_flight_clk)
            );

            for (member = 0; member < 4; member = member + 1) begin : tags
                reg [9:0] value;

                always @(posedge in_flight_clk) begin
                    if (reset) begin
                        value <= 10'd0;
                    end else begin
                        value <= value + {{5{change[4*group+member][4]}}, change[4*group+member]};
                    end
                end

                assign in_flight[4*group + member] = value;
            end
        end
    endgenerate

    generate
        for (index = 0; index < 8; index = index + 1) begin : free
            assign tag_free[index] = (in_flight[index] == 10'd0);
        end
    endgenerate

endmodule
