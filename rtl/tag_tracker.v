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

    wire [2:0] projections = {2'd0, calc_out_proj_valid[0]} + {2'd0, calc_out_proj_valid[1]}
                           + {2'd0, calc_out_proj_valid[2]} + {2'd0, calc_out_proj_valid[3]};

    integer tag;
    integer lane;
    integer port;

    always @(*) begin
        for (tag = 0; tag < 8; tag = tag + 1) begin
            added[tag]   = 4'd0;
            removed[tag] = 3'd0;

            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (push_tag[3*lane +: 3] == tag[2:0]) begin
                    added[tag] = added[tag] + {2'd0, push_count[2*lane +: 2]};
                end
            end

            if (calc_out_valid && calc_out_tag == tag[2:0]) begin
                added[tag] = added[tag] + {1'd0, projections};
            end

            for (port = 0; port < 5; port = port + 1) begin
                if (sent[port] && sent_tag[3*port +: 3] == tag[2:0]) begin
                    removed[tag] = removed[tag] + 3'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (tag = 0; tag < 8; tag = tag + 1) begin
            if (reset) begin
                in_flight[tag] <= 10'd0;
            end else begin
                in_flight[tag] <= in_flight[tag] + {6'd0, added[tag]} - {7'd0, removed[tag]};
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
