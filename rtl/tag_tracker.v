// ===========================================================================
// tag_tracker.v : words in flight for each event tag
// ===========================================================================

module tag_tracker #(
    parameter LANES = 4
) (
    input                 clk,
    input                 reset,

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
    reg [9:0] in_flight [0:7];
    reg [3:0] added     [0:7];
    reg [2:0] removed   [0:7];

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

    always @(posedge clk) begin
        if (reset) begin
            pushed_count <= 0;
        end else begin
            pushed_count <= push_count;
        end
    end

    always @(posedge clk) begin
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

    always @(posedge clk) begin
        for (tag = 0; tag < 8; tag = tag + 1) begin
            if (reset) begin
                in_flight[tag] <= 10'd0;
            end else begin
                in_flight[tag] <= in_flight[tag] + {{5{change[tag][4]}}, change[tag]};
            end
        end
    end

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : free
            assign tag_free[index] = (in_flight[index] == 10'd0);
        end
    endgenerate

endmodule
