// ===========================================================================
// event_sequencer.v : event windows, halves, tags and idle
// ===========================================================================

module event_sequencer #(
    parameter LANES = 4
) (
    input                    clk,
    input                    reset,
    input                    test_enable,
    input                    run,

    // Stub writer
    input      [1:0]         half_complete,
    output     [1:0]         half_release,
    output     [1:0]         half_clear,
    output     [1:0]         count_hold,

    // Lanes
    input      [LANES-1:0]   lane_done,
    input      [LANES-1:0]   lane_idle,
    input      [2*LANES-1:0] lane_half_busy,

    // Rest of the block
    input      [7:0]         tag_free,
    input                    arbiter_empty,
    input                    calc_empty,

    // Window, in the cycle before its read edge
    output                   window_opening,
    output reg               opening_half,
    output reg               window_read,
    output reg               window_half,
    output reg [2:0]         window_tag,
    output reg               window_start,
    output reg               window_final,

    output reg               idle,
    output reg [15:0]        events
);

    // -----------------------------------------------------------------------
    // Lane summaries
    // -----------------------------------------------------------------------

    reg [1:0] busy;

    integer lane;

    always @(*) begin
        busy = 2'b00;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            busy = busy | lane_half_busy[2*lane +: 2];
        end
    end

    // A half becomes available to a new window one cycle after the last lane
    // lets it go, so that the writer's published counts have caught up.
    reg [1:0] busy_last;

    always @(posedge clk) begin
        if (reset) begin
            busy_last <= 2'b00;
        end else begin
            busy_last <= busy;
        end
    end

    assign count_hold = busy;

    // -----------------------------------------------------------------------
    // Tags held after a window
    // -----------------------------------------------------------------------

    // A window's last reads reach the lane queues, and so the tag tracker,
    // four edges after it closes. The tag stays held for seven.
    localparam [2:0] TAG_HOLD = 3'd7;

    reg [2:0] next_tag;
    reg [2:0] tag_hold [0:7];

    wire tag_ok = tag_free[next_tag] & (tag_hold[next_tag] == 3'd0);
    wire held   = (tag_hold[0] != 3'd0) | (tag_hold[1] != 3'd0) | (tag_hold[2] != 3'd0) | (tag_hold[3] != 3'd0)
                | (tag_hold[4] != 3'd0) | (tag_hold[5] != 3'd0) | (tag_hold[6] != 3'd0) | (tag_hold[7] != 3'd0);

    // -----------------------------------------------------------------------
    // Open and close
    // -----------------------------------------------------------------------

    reg [8:0] read_count;

    wire all_done = &lane_done;
    wire closing  = window_read & (window_final | all_done);
    wire blocked  = busy[opening_half] | busy_last[opening_half];

    assign window_opening = half_complete[opening_half] & run & tag_ok & ~blocked
                          & (~window_read | closing);

    // The tag check and the lanes' busy flags arrive late, so the gates treat
    // an opening as possible once the next half is complete.
    wire may_open = run & half_complete[opening_half];
    wire window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (reset | window_read | may_open),
        .test_enable (test_enable),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (reset) begin
            window_read  <= 1'b0;
            window_half  <= 1'b0;
            window_tag   <= 3'd0;
            window_start <= 1'b0;
            window_final <= 1'b0;
            opening_half <= 1'b0;
            next_tag     <= 3'd0;
            read_count   <= 9'd0;
        end else begin
            window_start <= window_opening;
            if (window_opening) begin
                window_read  <= 1'b1;
                window_half  <= opening_half;
                window_tag   <= next_tag;
                window_final <= 1'b0;
                opening_half <= ~opening_half;
                next_tag     <= next_tag + 3'd1;
                read_count   <= 9'd0;
            end else if (closing) begin
                window_read  <= 1'b0;
                window_final <= 1'b0;
            end else if (window_read) begin
                window_final <= (read_count == 9'd510);
                read_count   <= read_count + 9'd1;
            end
        end
    end

    integer tag;

    wire tag_hold_clk;

    clock_gate u_tag_hold_gate (
        .clk         (clk),
        .enable      (reset | closing | held),
        .test_enable (test_enable),
        .gated_clk   (tag_hold_clk)
    );

    always @(posedge tag_hold_clk) begin
        for (tag = 0; tag < 8; tag = tag + 1) begin
            if (reset) begin
                tag_hold[tag] <= 3'd0;
            end else if (closing && window_tag == tag[2:0]) begin
                tag_hold[tag] <= TAG_HOLD;
            end else if (tag_hold[tag] != 3'd0) begin
                tag_hold[tag] <= tag_hold[tag] - 3'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Halves for the writer
    // -----------------------------------------------------------------------

    // A word taken in a window's last three read cycles is written after the
    // window's last read, so the writer may take it.
    wire late = (read_count >= 9'd509);

    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : halves
            assign half_release[index] = window_read & (window_half == index) & late;
            assign half_clear[index]   = closing & (window_half == index);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Status and EVENTS
    // -----------------------------------------------------------------------

    // idle falls on the edge on which a window opens, together with
    // window_read, so that STATUS never shows both.
    always @(posedge clk) begin
        if (reset) begin
            idle <= 1'b1;
        end else begin
            idle <= ~window_read & ~window_opening & (&lane_idle) & arbiter_empty & calc_empty;
        end
    end

    wire events_clk;

    clock_gate u_events_gate (
        .clk         (clk),
        .enable      (reset | (may_open & (~window_read | window_final | all_done))),
        .test_enable (test_enable),
        .gated_clk   (events_clk)
    );

    always @(posedge events_clk) begin
        if (reset) begin
            events <= 16'd0;
        end else if (window_opening && events != 16'hFFFF) begin
            events <= events + 16'd1;
        end
    end

endmodule
