// ===========================================================================
// tag_hold_reset.sv : tag hold reset value proof harness
// ===========================================================================

module tag_hold_reset (
    input          reset,
    input          run,
    input  [7:0]   reset_hold,

    // Stub streams
    input  [31:0]  stub_inner_data,
    input          stub_inner_valid,
    input          stub_inner_last,
    input  [31:0]  stub_outer_data,
    input          stub_outer_valid,
    input          stub_outer_last,

    // Lanes and the rest of the block
    input  [3:0]   lane_done,
    input  [3:0]   lane_idle,
    input  [7:0]   lane_half_busy,
    input  [7:0]   tag_free,
    input          arbiter_empty,
    input          calc_empty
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

    wire [1:0] half_complete;
    wire [1:0] half_release;
    wire [1:0] half_clear;
    wire [1:0] count_hold;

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
        .lookup_valid        (),
        .lookup_half         (),
        .lookup_bin          (),
        .lookup_slot         (),
        .lookup_address      (),
        .inner_write_enable  (),
        .inner_write_address (),
        .inner_write_data    (),
        .inner_write_mask    (),
        .outer_write_enable  (),
        .outer_write_address (),
        .outer_write_data    (),
        .outer_write_mask    (),
        .inner_count         (),
        .outer_count         (),
        .outer_nonempty      (),
        .outer_nonempty_next (),
        .drop_inner          (),
        .drop_outer          ()
    );

    // Sequencer as written
    wire        window_opening;
    wire        opening_half;
    wire        window_read;
    wire        window_half;
    wire [2:0]  window_tag;
    wire        window_start;
    wire        window_final;
    wire        idle;
    wire [15:0] events;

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
        .lane_done      (lane_done),
        .lane_idle      (lane_idle),
        .lane_half_busy (lane_half_busy),
        .tag_free       (tag_free),
        .arbiter_empty  (arbiter_empty),
        .calc_empty     (calc_empty),
        .window_opening (window_opening),
        .opening_half   (opening_half),
        .window_read    (window_read),
        .window_half    (window_half),
        .window_tag     (window_tag),
        .window_start   (window_start),
        .window_final   (window_final),
        .idle           (idle),
        .events         (events)
    );

    // Copy whose tag hold counters reset to reset_hold[tag] in bit 0. The
    // copy is made from the RTL by checks/proofs.mk, and reset_hold is free
    // at every reset, so every set of tags is tried.
    wire [1:0]  copy_half_release;
    wire [1:0]  copy_half_clear;
    wire [1:0]  copy_count_hold;
    wire        copy_window_opening;
    wire        copy_opening_half;
    wire        copy_window_read;
    wire        copy_window_half;
    wire [2:0]  copy_window_tag;
    wire        copy_window_start;
    wire        copy_window_final;
    wire        copy_idle;
    wire [15:0] copy_events;

    event_sequencer_reset_hold #(
        .LANES (4)
    ) u_copy (
        .clk            (clk),
        .reset          (reset),
        .test_enable    (1'b0),
        .run            (run),
        .reset_hold     (reset_hold),
        .half_complete  (half_complete),
        .half_release   (copy_half_release),
        .half_clear     (copy_half_clear),
        .count_hold     (copy_count_hold),
        .lane_done      (lane_done),
        .lane_idle      (lane_idle),
        .lane_half_busy (lane_half_busy),
        .tag_free       (tag_free),
        .arbiter_empty  (arbiter_empty),
        .calc_empty     (calc_empty),
        .window_opening (copy_window_opening),
        .opening_half   (copy_opening_half),
        .window_read    (copy_window_read),
        .window_half    (copy_window_half),
        .window_tag     (copy_window_tag),
        .window_start   (copy_window_start),
        .window_final   (copy_window_final),
        .idle           (copy_idle),
        .events         (copy_events)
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
    // Outputs agree
    // =======================================================================

    // The writer takes the halves from the sequencer as written, so equal
    // outputs in every cycle leave the rest of the block unchanged too.
    wire [31:0] outputs      = {half_release, half_clear, count_hold, window_opening, opening_half,
                                window_read, window_half, window_tag, window_start, window_final,
                                idle, events};
    wire [31:0] copy_outputs = {copy_half_release, copy_half_clear, copy_count_hold, copy_window_opening,
                                copy_opening_half, copy_window_read, copy_window_half, copy_window_tag,
                                copy_window_start, copy_window_final, copy_idle, copy_events};

    always @(*)
        if (started)
            outputs_agree: assert (outputs == copy_outputs);

`ifdef INVARIANTS
    // =======================================================================
    // Invariants for the induction
    // =======================================================================

    // In the first cycle after a reset no half is complete and no window is
    // open, and the copy's counters are at most 1 where the RTL's are 0.
    // In every later cycle the two sequencers hold the same state.
    reg reset_last = 1'b1;

    always @(posedge clk)
        reset_last <= reset;

    wire [38:0] state      = {u_sequencer.next_tag, u_sequencer.window_read, u_sequencer.window_half,
                              u_sequencer.window_tag, u_sequencer.window_start, u_sequencer.window_final,
                              u_sequencer.opening_half, u_sequencer.read_count, u_sequencer.busy_last,
                              u_sequencer.idle, u_sequencer.events};
    wire [38:0] copy_state = {u_copy.next_tag, u_copy.window_read, u_copy.window_half,
                              u_copy.window_tag, u_copy.window_start, u_copy.window_final,
                              u_copy.opening_half, u_copy.read_count, u_copy.busy_last,
                              u_copy.idle, u_copy.events};

    integer tag;

    always @(*) begin
        if (started) begin
            assert (state == copy_state);
            if (reset_last) begin
                assert (u_writer.u_inner.half_ended == 2'b00);
                assert (u_writer.u_outer.half_ended == 2'b00);
                assert (!u_sequencer.window_read);
            end
            for (tag = 0; tag < 8; tag = tag + 1) begin
                if (reset_last) begin
                    assert (u_sequencer.tag_hold[tag] == 3'd0);
                    assert (u_copy.tag_hold[tag] <= 3'd1);
                end else begin
                    assert (u_copy.tag_hold[tag] == u_sequencer.tag_hold[tag]);
                end
            end
        end
    end
`endif

    // =======================================================================
    // Reached states
    // =======================================================================

    // The copy holds a tag in the first cycle after a reset, a window opens
    // in the fourth, the earliest that the writer allows, and a window opens
    // while the tag of the one before is held.
    reg [2:0] since_reset = 3'd0;

    always @(posedge clk)
        if (reset)
            since_reset <= 3'd0;
        else if (since_reset != 3'd7)
            since_reset <= since_reset + 3'd1;

    always @(*) begin
        if (started && !reset) begin
            cover (u_copy.held && since_reset == 3'd0);
            cover (window_opening && since_reset == 3'd3);
            cover (u_sequencer.held && window_opening);
        end
    end

endmodule
