// ===========================================================================
// reach_masks.v : reach masks and their look-ups for one lane
// ===========================================================================

module reach_masks #(
    parameter LANES = 4,
    parameter LANE  = 0
) (
    input              clk,
    input              reset,
    input              test_enable,
    input              run,

    // Half modes, from the pair engine
    input      [1:0]   half_filling,
    input      [1:0]   half_window,
    input      [1:0]   half_clear,
    input      [1:0]   count_hold,
    input      [1:0]   consume,

    // Next live stub of each half
    output     [1:0]   found,
    output     [1:0]   found_bin,
    output     [13:0]  found_slot,
    output     [7:0]   found_reach,
    output     [1:0]   exhausted,

    // Pair engine's own reads, which take precedence
    input              compare_inner_enable,
    input              compare_inner_bin,
    input      [6:0]   compare_inner_address,
    input              compare_table_enable,
    input              compare_table_bin,
    input              compare_table_parity,

    // Stub writer
    input              lookup_valid,
    input              lookup_half,
    input      [1:0]   lookup_bin,
    input      [6:0]   lookup_slot,
    input      [7:0]   lookup_address,
    input      [3:0]   inner_write_enable,
    input      [6:0]   inner_write_address,
    input      [63:0]  inner_count,
    input      [7:0]   outer_nonempty,
    input      [7:0]   outer_nonempty_next,

    // Inner bin macros and bin tables, by bin number
    output     [3:0]   inner_read_enable,
    output     [27:0]  inner_read_address,
    input      [255:0] inner_read_data,
    output     [3:0]   table_enable,
    output     [31:0]  table_address,
    input      [255:0] table_read_data,

    output             busy
);

    localparam BINS = (LANE + LANES < 4) ? 2 : 1;

    // -----------------------------------------------------------------------
    // Per-half state
    // -----------------------------------------------------------------------

    wire [3:0] nonempty [0:1];
    reg        held_last [0:1];
    wire [1:0] fill_ok;

    genvar half;
    genvar bin;
    genvar number;
    genvar slot;
    genvar group;

    generate
        for (half = 0; half < 2; half = half + 1) begin : halves
            assign nonempty[half] = outer_nonempty[4*half +: 4];

            // Look-ups for the event being written wait until every lane has
            // let the half go and the writer's published counts have caught
            // up, one cycle later. Until then the counts are the old event's.
            wire held = half_clear[half] | count_hold[half];

            assign fill_ok[half] = half_filling[half] & run & ~held_last[half];

            always @(posedge clk) begin
                if (reset) begin
                    held_last[half] <= 1'b1;
                end else begin
                    held_last[half] <= held;
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Bins served by this lane
    // -----------------------------------------------------------------------

    // Entries are numbered half * BINS + bin.
    wire [511:0] mask  [0:2*BINS-1];
    wire [127:0] live  [0:2*BINS-1];
    wire [7:0]   issue [0:2*BINS-1];
    wire [7:0]   known [0:2*BINS-1];
    wire [7:0]   count [0:2*BINS-1];

    wire [BINS-1:0] forward [0:1];
    wire [BINS-1:0] taking  [0:1];
    wire [3:0]      table_mask [0:BINS-1];
    wire [BINS-1:0] bin_busy;

    generate
        for (number = 0; number < 4; number = number + 1) begin : unused
            if ((number % LANES) != LANE) begin : other
                assign inner_read_enable[number]         = 1'b0;
                assign inner_read_address[7*number +: 7] = 7'd0;
                assign table_enable[number]              = 1'b0;
                assign table_address[8*number +: 8]      = 8'd0;
            end
        end

        for (bin = 0; bin < BINS; bin = bin + 1) begin : served

            localparam NUMBER = LANE + bin * LANES;

            wire [63:0] inner_data = inner_read_data[64*NUMBER +: 64];
            wire [63:0] table_data = table_read_data[64*NUMBER +: 64];

            assign count[bin]        = inner_count[8*NUMBER +: 8];
            assign count[BINS + bin] = inner_count[32 + 8*NUMBER +: 8];
            assign table_mask[bin]   = table_data[63:60];

            // ---------------------------------------------------------------
            // Inner bin port
            // ---------------------------------------------------------------

            reg       reread_valid;
            reg       reread_half;
            reg [6:0] reread_slot;
            reg       table_valid;
            reg       table_half;
            reg [6:0] table_slot;
            reg       prefer_one;

            wire compare_inner = compare_inner_enable & (compare_inner_bin == bin);
            wire compare_table = compare_table_enable & (compare_table_bin == bin);
            wire table_busy    = compare_table | reread_valid;

            // Straight from the writer's port register, worked out for each
            // half so that the writer's half only picks the result
            wire [1:0] direct_half;

            for (half = 0; half < 2; half = half + 1) begin : directs
                assign direct_half[half] = lookup_valid & (lookup_bin == NUMBER) & (lookup_half == half)
                                         & fill_ok[half] & ({1'b0, lookup_slot} == issue[half * BINS + bin]);
            end

            wire direct = (|direct_half) & ~table_busy;

            // Re-read of a written stub, the open window's half first
            wire [1:0] wanted;

            for (half = 0; half < 2; half = half + 1) begin : wants
                wire [7:0] next_slot = issue[half * BINS + bin];
                wire       hazard    = inner_write_enable[NUMBER]
                                     & (inner_write_address == {(half == 1), next_slot[6:1]});
                wire       pending   = next_slot < count[half * BINS + bin];
                assign wanted[half] = pending & ((half_window[half] & ~half_clear[half])
                                    | (fill_ok[half] & ~hazard & ~(direct_half[half] & ~table_busy)));
            end

            wire       window_wants = (half_window[0] & wanted[0]) | (half_window[1] & wanted[1]);
            wire       reread_pick  = window_wants ? half_window[1]
                                    : (wanted[0] & wanted[1]) ? prefer_one : wanted[1];
            wire       reread       = (|wanted) & ~compare_inner;
            wire [7:0] reread_next  = issue[reread_pick * BINS + bin];

            assign inner_read_enable[NUMBER]         = compare_inner | reread;
            assign inner_read_address[7*NUMBER +: 7] = compare_inner ? compare_inner_address
                                                                     : {reread_pick, reread_next[6:1]};

            // ---------------------------------------------------------------
            // Table port
            // ---------------------------------------------------------------

            wire        parity     = compare_table ? compare_table_parity : reread_slot[0];
            wire [31:0] inner_stub = parity ? inner_data[63:32] : inner_data[31:0];

            assign table_enable[NUMBER]         = compare_table | reread_valid | direct;
            assign table_address[8*NUMBER +: 8] = direct ? lookup_address
                                                         : {inner_stub[28:27], inner_stub[16:14], inner_stub[2:0]};

            // ---------------------------------------------------------------
            // Look-up pipeline
            // ---------------------------------------------------------------

            always @(posedge clk) begin
                if (reset) begin
                    reread_valid <= 1'b0;
                    table_valid  <= 1'b0;
                    prefer_one   <= 1'b0;
                end else begin
                    reread_valid <= reread & ~half_clear[reread_pick];
                    table_valid  <= reread_valid ? ~half_clear[reread_half]
                                                 : direct & ~half_clear[lookup_half];
                    if (reread && wanted[0] && wanted[1]) begin
                        prefer_one <= ~prefer_one;
                    end
                end
            end

            always @(posedge clk) begin
                if (reread) begin
                    reread_half <= reread_pick;
                    reread_slot <= reread_next[6:0];
                end
                if (reread_valid) begin
                    table_half <= reread_half;
                    table_slot <= reread_slot;
                end else if (direct) begin
                    table_half <= lookup_half;
                    table_slot <= lookup_slot;
                end
            end

            assign bin_busy[bin] = reread_valid | table_valid;

            // Look-ups complete in slot order, so the known count only steps.
            wire [7:0] table_known = known[table_half * BINS + bin];
            wire       completing  = table_valid & ({1'b0, table_slot} == table_known);

            for (half = 0; half < 2; half = half + 1) begin : entries

                reg [511:0] mask_bits;
                reg [127:0] live_bits;
                reg [7:0]   issue_count;
                reg [7:0]   known_count;

                wire issued = (direct_half[half] & ~table_busy) | (reread & (reread_pick == half));
                wire done   = completing & (table_half == half);

                assign mask[half * BINS + bin]  = mask_bits;
                assign live[half * BINS + bin]  = live_bits;
                assign issue[half * BINS + bin] = issue_count;
                assign known[half * BINS + bin] = known_count;
                assign forward[half][bin]       = done;

                always @(posedge clk) begin
                    if (reset || half_clear[half]) begin
                        issue_count <= 8'd0;
                    end else if (issued) begin
                        issue_count <= issue_count + 8'd1;
                    end
                end

                // Gated with the mask groups below on the look-up that
                // completes in this half, a cycle ahead of its compare
                wire table_here = table_valid & (table_half == half);
                wire known_clk;

                clock_gate u_known_gate (
                    .clk         (clk),
                    .enable      (reset | half_clear[half] | table_here),
                    .test_enable (test_enable),
                    .gated_clk   (known_clk)
                );

                always @(posedge known_clk) begin
                    if (reset || half_clear[half]) begin
                        known_count <= 8'd0;
                    end else if (done) begin
                        known_count <= known_count + 8'd1;
                    end
                end

                // Mask groups of eight slots, each opened by the slot group
                // of the completing look-up
                wire [15:0] mask_clk;

                for (group = 0; group < 16; group = group + 1) begin : mask_groups
                    clock_gate u_mask_gate (
                        .clk         (clk),
                        .enable      (table_here & (table_slot[6:3] == group)),
                        .test_enable (test_enable),
                        .gated_clk   (mask_clk[group])
                    );
                end

                // A stub is live when its mask is known and reaches a bin
                // that holds stubs, and it has not been taken yet. Keeping
                // this in flip-flops leaves the search a plain priority
                // encoder. While the half fills, the bits follow the masks
                // and the non-empty bins, which only grow. Once its window
                // opens, the bins are frozen, so bits are only added by new
                // look-ups and removed as stubs are taken.
                wire [127:0] live_next;
                wire [3:0]   nonempty_after = outer_nonempty_next[4*half +: 4];
                wire         here_reaching  = |(table_mask[bin] & nonempty_after);

                // Taking a stub clears the first live bit, which needs only
                // the bits ahead of each slot and not the search result.
                wire [15:0]  group_any;
                wire [127:0] ahead;

                for (group = 0; group < 16; group = group + 1) begin : groups
                    assign group_any[group] = |live_bits[8*group +: 8];
                end

                for (slot = 0; slot < 128; slot = slot + 1) begin : slots
                    wire earlier_groups;
                    wire earlier_slots;

                    if (slot < 8) begin : first_group
                        assign earlier_groups = 1'b0;
                    end else begin : later_group
                        assign earlier_groups = |group_any[slot / 8 - 1:0];
                    end

                    if (slot % 8 == 0) begin : group_start
                        assign earlier_slots = 1'b0;
                    end else begin : group_rest
                        assign earlier_slots = |live_bits[slot - 1:8 * (slot / 8)];
                    end

                    assign ahead[slot] = earlier_groups | earlier_slots;

                    wire here     = done & (table_slot == slot);
                    wire reaching = |(mask_bits[4*slot +: 4] & nonempty_after);
                    wire gained   = (here & here_reaching)
                                  | (half_filling[half] & (slot < known_count) & reaching);
                    assign live_next[slot] = (live_bits[slot] | gained) & (ahead[slot] | ~taking[half][bin]);

                    // Each slot writes its own mask bits, because a write at
                    // a variable place becomes a negative-base part-select in
                    // Yosys's output, which Verilator reads as zero for every
                    // slot but the first.
                    always @(posedge mask_clk[slot / 8]) begin
                        if (here) begin
                            mask_bits[4*slot +: 4] <= table_mask[bin];
                        end
                    end
                end

                always @(posedge clk) begin
                    if (reset || half_clear[half]) begin
                        live_bits <= 128'd0;
                    end else begin
                        live_bits <= live_next;
                    end
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Search of each half
    // -----------------------------------------------------------------------

    generate
        for (half = 0; half < 2; half = half + 1) begin : finders

            wire [512*BINS-1:0] half_mask;
            wire [128*BINS-1:0] half_live;
            wire [8*BINS-1:0]   half_known;
            wire [8*BINS-1:0]   half_count;
            wire [4*BINS-1:0]   half_forward_mask;

            for (bin = 0; bin < BINS; bin = bin + 1) begin : gather
                assign half_mask[512*bin +: 512]       = mask[half * BINS + bin];
                assign half_live[128*bin +: 128]       = live[half * BINS + bin];
                assign half_known[8*bin +: 8]          = known[half * BINS + bin];
                assign half_count[8*bin +: 8]          = count[half * BINS + bin];
                assign half_forward_mask[4*bin +: 4]   = table_mask[bin];
            end

            // The stub taken is in the first bin when that bin has a live
            // stub, counting one whose look-up completes now, and otherwise
            // in the second once the first is fully known.
            wire [BINS-1:0] bin_live;
            wire [BINS-1:0] bin_known;

            for (bin = 0; bin < BINS; bin = bin + 1) begin : takes
                assign bin_live[bin]  = (|live[half * BINS + bin])
                                      | (forward[half][bin] & (|(table_mask[bin] & nonempty[half])));
                assign bin_known[bin] = (known[half * BINS + bin] == count[half * BINS + bin])
                                      | (forward[half][bin] & (known[half * BINS + bin] + 8'd1 == count[half * BINS + bin]));
            end

            // With one bin, clearing the first live bit is harmless when the
            // search found nothing, so the look-up data stays off this path.
            if (BINS == 1) begin : single
                assign taking[half][0] = consume[half];
            end else begin : pair
                assign taking[half][0] = consume[half] & bin_live[0];
                assign taking[half][1] = consume[half] & ~bin_live[0] & bin_known[0];
            end

            stub_finder #(
                .BINS (BINS)
            ) u_finder (
                .mask           (half_mask),
                .live           (half_live),
                .known          (half_known),
                .count          (half_count),
                .nonempty       (nonempty[half]),
                .forward_valid  (forward[half]),
                .forward_mask   (half_forward_mask),
                .found          (found[half]),
                .found_bin      (found_bin[half]),
                .found_slot     (found_slot[7*half +: 7]),
                .found_reach    (found_reach[4*half +: 4]),
                .exhausted      (exhausted[half])
            );
        end
    endgenerate

    assign busy = |bin_busy;

endmodule
