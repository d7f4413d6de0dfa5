// ===========================================================================
// stub_writer.v : both stub streams into the inner and outer bins
// ===========================================================================

module stub_writer (
    input         clk,
    input         reset,
    input         test_enable,

    // Stub streams
    input  [31:0] stub_inner_data,
    input         stub_inner_valid,
    input         stub_inner_last,
    output        stub_inner_ready,
    input  [31:0] stub_outer_data,
    input         stub_outer_valid,
    input         stub_outer_last,
    output        stub_outer_ready,

    // Event sequencer
    input  [1:0]  half_release,
    input  [1:0]  half_clear,
    input  [1:0]  count_hold,
    output [1:0]  half_complete,

    // Inner port register, for reach-mask look-ups
    output        lookup_valid,
    output        lookup_half,
    output [1:0]  lookup_bin,
    output [6:0]  lookup_slot,
    output [7:0]  lookup_address,

    // Inner bin macros
    output [3:0]  inner_write_enable,
    output [6:0]  inner_write_address,
    output [63:0] inner_write_data,
    output [63:0] inner_write_mask,

    // Outer bin macros
    output [3:0]  outer_write_enable,
    output [6:0]  outer_write_address,
    output [63:0] outer_write_data,
    output [63:0] outer_write_mask,

    // Stub counts, {half, bin} of 8 bits each
    output [63:0] inner_count,
    output [63:0] outer_count,
    output [7:0]  outer_nonempty,
    output [7:0]  outer_nonempty_next,

    // DROP_INNER and DROP_OUTER
    output [15:0] drop_inner,
    output [15:0] drop_outer
);

    wire [1:0]  inner_ended;
    wire [1:0]  outer_ended;
    wire [31:0] inner_stub;

    // -----------------------------------------------------------------------
    // Inner stream
    // -----------------------------------------------------------------------

    stream_writer u_inner (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (test_enable),
        .stub_data           (stub_inner_data),
        .stub_valid          (stub_inner_valid),
        .stub_last           (stub_inner_last),
        .stub_ready          (stub_inner_ready),
        .half_release        (half_release),
        .half_clear          (half_clear),
        .count_hold          (count_hold),
        .half_ended          (inner_ended),
        .port_write          (lookup_valid),
        .port_half           (lookup_half),
        .port_bin            (lookup_bin),
        .port_slot           (lookup_slot),
        .port_stub           (inner_stub),
        .write_enable        (inner_write_enable),
        .write_address       (inner_write_address),
        .write_data          (inner_write_data),
        .write_mask          (inner_write_mask),
        .event_count         (inner_count),
        .event_nonempty      (),
        .event_nonempty_next (),
        .drop_count          (drop_inner)
    );

    // Table address {phi[11:10], z[9:7], bend}
    assign lookup_address = {inner_stub[28:27], inner_stub[16:14], inner_stub[2:0]};

    // -----------------------------------------------------------------------
    // Outer stream
    // -----------------------------------------------------------------------

    stream_writer u_outer (
        .clk                 (clk),
        .reset               (reset),
        .test_enable         (test_enable),
        .stub_data           (stub_outer_data),
        .stub_valid          (stub_outer_valid),
        .stub_last           (stub_outer_last),
        .stub_ready          (stub_outer_ready),
        .half_release        (half_release),
        .half_clear          (half_clear),
        .count_hold          (count_hold),
        .half_ended          (outer_ended),
        .port_write          (),
        .port_half           (),
        .port_bin            (),
        .port_slot           (),
        .port_stub           (),
        .write_enable        (outer_write_enable),
        .write_address       (outer_write_address),
        .write_data          (outer_write_data),
        .write_mask          (outer_write_mask),
        .event_count         (outer_count),
        .event_nonempty      (outer_nonempty),
        .event_nonempty_next (outer_nonempty_next),
        .drop_count          (drop_outer)
    );

    // -----------------------------------------------------------------------
    // Event completion
    // -----------------------------------------------------------------------

    assign half_complete = inner_ended & outer_ended;

endmodule
