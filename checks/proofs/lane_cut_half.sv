// ===========================================================================
// lane_cut_half.sv : lane 3 truncation half proof harness
// ===========================================================================

module lane_cut_half (
    input          reset,
    input          run,
    input  [13:0]  dphi_max,

    // Stub streams
    input  [31:0]  stub_inner_data,
    input          stub_inner_valid,
    input          stub_inner_last,
    input  [31:0]  stub_outer_data,
    input          stub_outer_valid,
    input          stub_outer_last,

    // Lanes 0 to 2 and the rest of the block
    input  [2:0]   other_done,
    input  [2:0]   other_idle,
    input  [5:0]   other_half_busy,
    input  [2:0]   other_request_valid,
    input  [5:0]   other_request_bin,
    input  [17:0]  other_request_word,
    input  [7:0]   tag_free,
    input          arbiter_empty,
    input          calc_empty,
    input          head_pop,

    // Macro read data
    input  [255:0] inner_read_data,
    input  [255:0] table_read_data,
    input  [255:0] outer_read_data
);

    // =======================================================================
    // Clock
    // =======================================================================

    // The clock toggles on every step of the formal global clock, so that
    // each clock gate's latch is open for one step before the rising edge.
    (* gclk *) wire step;

    reg clk = 1'b0;

    always @(posedge step)
        clk <= ~clk;

    // =======================================================================
    // Design
    // =======================================================================

    wire [1:0]   half_complete;
    wire [1:0]   half_release;
    wire [1:0]   half_clear;
    wire [1:0]   count_hold;
    wire         lookup_valid;
    wire         lookup_half;
    wire [1:0]   lookup_bin;
    wire [6:0]   lookup_slot;
    wire [7:0]   lookup_address;
    wire [3:0]   inner_write_enable;
    wire [6:0]   inner_write_address;
    wire [63:0]  inner_count;
    wire [63:0]  outer_count;
    wire [7:0]   outer_nonempty;
    wire [7:0]   outer_nonempty_next;

    wire         window_opening;
    wire         opening_half;
    wire         window_read;
    wire         window_half;
    wire [2:0]   window_tag;
    wire         window_final;

    wire         lane_done;
    wire         lane_idle;
    wire [1:0]   lane_half_busy;
    wire         request_valid;
    wire [1:0]   request_bin;
    wire [5:0]   request_word;
    wire [3:0]   grant;
    wire [255:0] lane_outer_data;

    stub_writer u_writer (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (1'b0),
        .stub_inner_data     (stub_inner_data),
        .stub_inner_valid    (stub_inner_valid),
        .stub_inner_last     (stub_inner_last),
        .stub_inner_ready    (),
        .stub_outer_data     (stub_outer_data),
        .stub_outer_valid    (stub_outer_valid),
        .stub_outer_last     (stub_outer_last),
        .stub_outer_ready    (),
        .half_release        (half_release),
        .half_clear          (half_clear),
        .count_hold          (count_hold),
        .half_complete       (half_complete),
        .lookup_valid        (lookup_valid),
        .lookup_half         (lookup_half),
        .lookup_bin          (lookup_bin),
        .lookup_slot         (lookup_slot),
        .lookup_address      (lookup_address),
        .inner_write_enable  (inner_write_enable),
        .inner_write_address (inner_write_address),
        .inner_write_data    (),
        .inner_write_mask    (),
        .outer_write_enable  (),
        .outer_write_address (),
        .outer_write_data    (),
        .outer_write_mask    (),
        .inner_count         (inner_count),
        .outer_count         (outer_count),
        .outer_nonempty      (outer_nonempty),
        .outer_nonempty_next (outer_nonempty_next),
        .drop_inner          (),
        .drop_outer          ()
    );

    event_sequencer #(
        .LANES (4)
    ) u_sequencer (
        .clk            (clk),
        .reset          (reset),
        .test_enable    (1'b0),
        .run            (run),
        .half_complete  (half_complete),
        .half_release   (half_release),
        .half_clear     (half_clear),
        .count_hold     (count_hold),
        .lane_done      ({lane_done, other_done}),
        .lane_idle      ({lane_idle, other_idle}),
        .lane_half_busy ({lane_half_busy, other_half_busy}),
        .tag_free       (tag_free),
        .arbiter_empty  (arbiter_empty),
        .calc_empty     (calc_empty),
        .window_opening (window_opening),
        .opening_half   (opening_half),
        .window_read    (window_read),
        .window_half    (window_half),
        .window_tag     (window_tag),
        .window_start   (),
        .window_final   (window_final),
        .idle           (),
        .events         ()
    );

    pair_engine #(
        .LANES (4),
        .LANE  (3)
    ) u_lane (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (1'b0),
        .run                 (run),
        .dphi_max            (dphi_max),
        .window_opening      (window_opening),
        .opening_half        (opening_half),
        .window_read         (window_read),
        .window_half         (window_half),
        .window_tag          (window_tag),
        .window_final        (window_final),
        .count_hold          (count_hold),
        .lane_done           (lane_done),
        .lane_idle           (lane_idle),
        .half_busy           (lane_half_busy),
        .inner_count         (inner_count),
        .outer_count         (outer_count),
        .outer_nonempty      (outer_nonempty),
        .outer_nonempty_next (outer_nonempty_next),
        .lookup_valid        (lookup_valid),
        .lookup_half         (lookup_half),
        .lookup_bin          (lookup_bin),
        .lookup_slot         (lookup_slot),
        .lookup_address      (lookup_address),
        .inner_write_enable  (inner_write_enable),
        .inner_write_address (inner_write_address),
        .inner_read_enable   (),
        .inner_read_address  (),
        .inner_read_data     (inner_read_data),
        .table_enable        (),
        .table_address       (),
        .table_read_data     (table_read_data),
        .request_valid       (request_valid),
        .request_bin         (request_bin),
        .request_word        (request_word),
        .grant               (grant[3]),
        .outer_data          (lane_outer_data[255:192]),
        .head_valid          (),
        .head_data           (),
        .head_pop            (head_pop),
        .push_count          (),
        .push_tag            (),
        .trunc_count         ()
    );

    outer_crossbar #(
        .LANES (4)
    ) u_crossbar (
        .clk                (clk),
        .reset              (reset),
        .test_enable        (1'b0),
        .window_half        (window_half),
        .request_valid      ({request_valid, other_request_valid}),
        .request_bin        ({request_bin, other_request_bin}),
        .request_word       ({request_word, other_request_word}),
        .grant              (grant),
        .outer_read_enable  (),
        .outer_read_address (),
        .outer_read_data    (outer_read_data),
        .lane_outer_data    (lane_outer_data)
    );

    // =======================================================================
    // Start from a reset
    // =======================================================================

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (reset);

    // =======================================================================
    // Names inside the units
    // =======================================================================

    wire       half     = window_half;
    wire [8:0] reads    = u_sequencer.read_count;
    wire [1:0] stubs    = u_lane.stubs;
    wire       cursor   = u_lane.cursor_valid;
    wire       pending  = u_lane.pending;
    wire       take     = u_lane.take;
    wire       insert   = u_lane.insert;
    wire       reloaded = u_lane.second_load;

    wire [127:0] live [0:1];
    wire [7:0]   issued [0:1];
    wire [7:0]   known [0:1];
    wire [7:0]   count [0:1];

    assign live[0]   = u_lane.u_reach_masks.served[0].entries[0].live_bits;
    assign live[1]   = u_lane.u_reach_masks.served[0].entries[1].live_bits;
    assign issued[0] = u_lane.u_reach_masks.served[0].entries[0].issue_count;
    assign issued[1] = u_lane.u_reach_masks.served[0].entries[1].issue_count;
    assign known[0]  = u_lane.u_reach_masks.served[0].entries[0].known_count;
    assign known[1]  = u_lane.u_reach_masks.served[0].entries[1].known_count;
    assign count[0]  = inner_count[31:24];
    assign count[1]  = inner_count[63:56];

    wire       reread_valid = u_lane.u_reach_masks.served[0].reread_valid;
    wire       reread_half  = u_lane.u_reach_masks.served[0].reread_half;
    wire [6:0] reread_slot  = u_lane.u_reach_masks.served[0].reread_slot;
    wire       table_valid  = u_lane.u_reach_masks.served[0].table_valid;
    wire       table_half   = u_lane.u_reach_masks.served[0].table_half;
    wire [6:0] table_slot   = u_lane.u_reach_masks.served[0].table_slot;

    // =======================================================================
    // Window bookkeeping
    // =======================================================================

    // clean: no second queue entry loaded since the window opened
    // taken: stubs taken from the search, the one at the opening included
    // granted: queued stubs whose first word was granted
    // last_slot: slot of the last stub taken
    reg       clean;
    reg [8:0] taken;
    reg [8:0] granted;
    reg [6:0] last_slot;

    always @(posedge clk) begin
        if (reset) begin
            clean   <= 1'b0;
            taken   <= 9'd0;
            granted <= 9'd0;
        end else if (window_opening) begin
            clean   <= 1'b1;
            taken   <= {8'd0, u_lane.found[opening_half]};
            granted <= 9'd0;
            if (u_lane.found[opening_half])
                last_slot <= u_lane.found_slot[7*opening_half +: 7];
        end else if (window_read && !pending) begin
            if (reloaded)
                clean <= 1'b0;
            taken   <= taken + {8'd0, insert};
            granted <= granted + {8'd0, take};
            if (insert)
                last_slot <= u_lane.found_slot[7*half +: 7];
        end
    end

    wire active = window_read & clean & ~lane_done;

    // =======================================================================
    // Invariants
    // =======================================================================

    function automatic [127:0] up_to(input [6:0] slot);
        up_to = (128'd2 << slot) - 128'd1;
    endfunction

    function automatic [127:0] from(input [7:0] slot);
        from = (slot[7] ? 128'd0 : ~128'd0 << slot[6:0]);
    endfunction

    always @(*) begin
        if (started && !reset) begin

            // Stub writer
            for (int entry = 0; entry < 8; entry++) begin
                assert (u_writer.u_inner.count[entry] <= 8'd128);
                assert (u_writer.u_inner.published[entry] <= 8'd128);
            end
            assert (!u_writer.u_inner.port_valid || u_writer.u_inner.port_count <= 8'd128);

            // Event sequencer
            assert (window_final == (window_read && reads == 9'd511));
            assert (!window_read || reads <= 9'd511);

            // Lane against the sequencer
            assert (!window_read || u_lane.mode[half] == 2'd1);
            assert (stubs <= 2'd2);
            assert (!u_lane.source_ready || cursor || stubs != 2'd0);

            // Look-ups in flight, each half
            for (int h = 0; h < 2; h++) begin
                assert (issued[h] <= 8'd128);
                assert (issued[h] == known[h] + {7'd0, reread_valid && reread_half == h}
                                              + {7'd0, table_valid && table_half == h});
                assert ((live[h] & from(known[h])) == 128'd0);
            end
            assert (!table_valid || {1'b0, table_slot} == known[table_half]);
            assert (!reread_valid || {1'b0, reread_slot} == known[reread_half]
                                     + {7'd0, table_valid && table_half == reread_half});

            // Window accounting
            if (active) begin
                assert (stubs <= 2'd1);
                assert ({7'd0, stubs} == taken - granted);
            end
            if (window_read && !clean)
                assert (u_lane.stub_half[1] == half);
            if (active && taken != 9'd0) begin
                assert ({1'b0, last_slot} < known[half]);
                assert ((live[half] & up_to(last_slot)) == 128'd0);
                assert (taken <= {2'd0, last_slot} + 9'd1);
            end

            // Look-ups of the window's half come one a cycle, except in the
            // cycles in which a queued stub is granted.
            if (active) begin
                assert (granted <= reads);
                assert (issued[half] >= count[half] || {1'b0, issued[half]} >= reads - granted);
            end

            // After read cycle 258 no look-up of the half is left, so no stub
            // becomes live, and a live stub is taken in every cycle.
            if (active && reads >= 9'd258) begin
                assert (issued[half] >= count[half]);
                assert (!(reread_valid && reread_half == half));
                assert (!(table_valid && table_half == half));
            end
            if (active && reads >= 9'd259 && live[half] != 128'd0)
                assert (taken >= reads - 9'd259);

            // The state in which the mutant's register differs
            if (window_final && clean)
                assert (!(cursor && stubs != 2'd0));
            if (window_final && u_lane.queued_first && u_lane.stub_reach[0] != 4'd0)
                assert (u_lane.stub_half[1] == u_lane.stub_half[0]);
        end
    end

    // =======================================================================
    // Reached states
    // =======================================================================

    // The accounting above is in use within a few cycles of a reset.
    always @(*) begin
        if (started && !reset) begin
            cover (active && granted != 9'd0 && stubs == 2'd1);
            cover (active && reread_valid && reread_half == half);
            cover (window_read && !clean);
        end
    end

endmodule
