// ===========================================================================
// pair_engine.v : one lane's outer reads, pair tests and queue
// ===========================================================================

module pair_engine #(
    parameter LANES       = 4,
    parameter LANE        = 0,
    parameter QUEUE_DEPTH = 8
) (
    input              clk,
    input              reset,
    input              run,
    input      [13:0]  dphi_max,

    // Event sequencer
    input              window_opening,
    input              opening_half,
    input              window_read,
    input              window_half,
    input      [2:0]   window_tag,
    input              window_final,
    input      [1:0]   count_hold,
    output reg         lane_done,
    output             lane_idle,
    output     [1:0]   half_busy,

    // Stub writer
    input      [63:0]  inner_count,
    input      [63:0]  outer_count,
    input      [7:0]   outer_nonempty,
    input      [7:0]   outer_nonempty_next,
    input              lookup_valid,
    input              lookup_half,
    input      [1:0]   lookup_bin,
    input      [6:0]   lookup_slot,
    input      [7:0]   lookup_address,
    input      [3:0]   inner_write_enable,
    input      [6:0]   inner_write_address,

    // Inner bin macros and bin tables, by bin number
    output     [3:0]   inner_read_enable,
    output     [27:0]  inner_read_address,
    input      [255:0] inner_read_data,
    output     [3:0]   table_enable,
    output     [31:0]  table_address,
    input      [255:0] table_read_data,

    // Outer crossbar
    output             request_valid,
    output     [1:0]   request_bin,
    output     [5:0]   request_word,
    input              grant,
    input      [63:0]  outer_data,

    // Lane arbiter and tag tracker
    output             head_valid,
    output     [66:0]  head_data,
    input              head_pop,
    output     [1:0]   push_count,
    output     [2:0]   push_tag,

    // TRUNC
    output reg [15:0]  trunc_count
);

    localparam BINS = (LANE + LANES < 4) ? 2 : 1;

    localparam [1:0] BIN_FIRST  = LANE;
    localparam [1:0] BIN_SECOND = (LANE + LANES) % 4;

    localparam [1:0] FILLING = 2'd0;
    localparam [1:0] WINDOW  = 2'd1;
    localparam [1:0] WALK    = 2'd2;
    localparam [1:0] RETIRE  = 2'd3;

    // First reachable outer bin, in the order b, b+1, b+2, b+3 from the
    // inner stub's own bin b.
    function [1:0] first_outer;
        input [3:0] reach;
        input [1:0] bin;
        reg   [3:0] turned;
        begin
            turned      = (reach >> bin) | (reach << (3'd4 - {1'b0, bin}));
            first_outer = turned[0] ? bin
                        : turned[1] ? bin + 2'd1
                        : turned[2] ? bin + 2'd2
                        :             bin + 2'd3;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Outer bin sizes of each half
    // -----------------------------------------------------------------------

    wire [6:0] words     [0:7];
    wire [5:0] last_word [0:7];
    wire [7:0] odd;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : sizes
            wire [7:0] stubs = outer_count[8*entry +: 8];
            wire [7:0] less  = stubs - 8'd1;
            assign words[entry]     = stubs[7:1] + {6'd0, stubs[0]};
            assign last_word[entry] = less[6:1];
            assign odd[entry]       = stubs[0];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Half modes
    // -----------------------------------------------------------------------

    reg [1:0] mode [0:1];

    wire [1:0] found;
    wire [1:0] found_bin;
    wire [13:0] found_slot;
    wire [7:0] found_reach;
    wire [1:0] exhausted;

    wire [1:0] window_now;
    wire [1:0] walking;
    wire [1:0] filling;
    wire [1:0] half_clear;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : modes
            assign window_now[half] = (mode[half] == WINDOW) & window_read & (window_half == half);
            assign walking[half]    = (mode[half] == WALK)
                                    | ((mode[half] == WINDOW) & ~(window_read & (window_half == half)));
            assign filling[half]    = (mode[half] == FILLING);
            assign half_clear[half] = (mode[half] == RETIRE) | (filling[half] & ~run);
            assign half_busy[half]  = ~filling[half];

            // After the window the lane walks the half's remaining live stubs
            // for TRUNC, and only then lets the half be filled again. The
            // clear takes a cycle of its own, so that it does not wait for
            // the search.
            always @(posedge clk) begin
                if (reset) begin
                    mode[half] <= FILLING;
                end else if (window_opening && opening_half == half) begin
                    mode[half] <= WINDOW;
                end else if (mode[half] == RETIRE) begin
                    mode[half] <= FILLING;
                end else if (walking[half]) begin
                    mode[half] <= found[half] ? WALK : RETIRE;
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Next stub and cursor
    // -----------------------------------------------------------------------

    // The next stub holds the live stub that the finder gave last, ready for
    // its first word. The cursor holds the stub whose later words are being
    // read. A read comes from the cursor while it is valid, otherwise from
    // the next stub, so the finder's result only ever goes into a register.
    reg       next_valid;
    reg       next_half;
    reg       next_bin_second;
    reg [6:0] next_slot;
    reg [3:0] next_reach;
    reg [1:0] next_outer;

    reg       cursor_valid;
    reg       cursor_half;
    reg       cursor_bin_second;
    reg [3:0] cursor_reach;
    reg [1:0] cursor_outer;
    reg [5:0] cursor_word;

    wire from_cursor = cursor_valid;

    wire       read_half_select = from_cursor ? cursor_half : next_half;
    wire       read_bin_select  = from_cursor ? cursor_bin_second : next_bin_second;
    wire [3:0] read_reach       = from_cursor ? cursor_reach : next_reach;
    wire [1:0] read_outer_bin   = from_cursor ? cursor_outer : next_outer;
    wire [5:0] read_word        = from_cursor ? cursor_word : 6'd0;
    wire [2:0] read_entry       = {read_half_select, read_outer_bin};

    wire [1:0] read_inner_bin = read_bin_select ? BIN_SECOND : BIN_FIRST;
    wire       at_last_word   = (read_word == last_word[read_entry]);
    wire       high_valid     = ~(at_last_word & odd[read_entry]);
    wire [3:0] reach_rest     = read_reach & ~(4'd1 << read_outer_bin);
    wire [1:0] rest_outer     = first_outer(reach_rest, read_inner_bin);
    wire       stub_finished  = at_last_word & (reach_rest == 4'd0);

    // Once its window's work is over, or in the window's last read cycle, the
    // next stub follows the first live stub of the next window's half, so
    // that it holds that stub on the edge on which the window opens.
    wire pending   = ~window_now[window_half] | window_final | lane_done;
    wire load_half = pending ? opening_half : window_half;
    wire next_take = ~from_cursor & grant;
    wire next_load = pending | ~next_valid | next_take;

    wire       load_found = found[load_half];
    wire       load_bin   = found_bin[load_half];
    wire [6:0] load_slot  = found_slot[7*load_half +: 7];
    wire [3:0] load_reach = found_reach[4*load_half +: 4];

    always @(posedge clk) begin
        if (reset) begin
            next_valid <= 1'b0;
        end else if (next_load) begin
            next_valid <= load_found;
        end
    end

    always @(posedge clk) begin
        if (next_load) begin
            next_half       <= load_half;
            next_bin_second <= load_bin;
            next_slot       <= load_slot;
            next_reach      <= load_reach;
            next_outer      <= first_outer(load_reach, load_bin ? BIN_SECOND : BIN_FIRST);
        end
    end

    // A granted word moves the cursor on. A next stub whose first word is
    // granted becomes the cursor unless that was its only word.
    always @(posedge clk) begin
        if (reset) begin
            cursor_valid <= 1'b0;
        end else if (pending) begin
            cursor_valid <= 1'b0;
        end else if (grant) begin
            cursor_valid <= ~stub_finished;
        end
    end

    always @(posedge clk) begin
        if (grant) begin
            cursor_half       <= read_half_select;
            cursor_bin_second <= read_bin_select;
            if (at_last_word) begin
                cursor_reach <= reach_rest;
                cursor_outer <= rest_outer;
                cursor_word  <= 6'd0;
            end else begin
                cursor_reach <= read_reach;
                cursor_outer <= read_outer_bin;
                cursor_word  <= read_word + 6'd1;
            end
        end
    end

    wire [1:0] consume;

    generate
        for (half = 0; half < 2; half = half + 1) begin : steps
            assign consume[half] = found[half]
                                 & ((window_opening & (opening_half == half))
                                   | (~pending & next_load & (window_half == half))
                                   | walking[half]);
        end
    endgenerate

    wire next_valid_after   = next_load ? load_found : next_valid;
    wire cursor_valid_after = grant ? ~stub_finished : cursor_valid;

    always @(posedge clk) begin
        if (reset) begin
            lane_done <= 1'b1;
        end else if (window_opening) begin
            lane_done <= ~found[opening_half] & exhausted[opening_half];
        end else if (pending) begin
            lane_done <= 1'b1;
        end else begin
            lane_done <= ~next_valid_after & ~cursor_valid_after & exhausted[window_half];
        end
    end

    // -----------------------------------------------------------------------
    // Reach masks
    // -----------------------------------------------------------------------

    wire masks_busy;

    reg       read_valid;
    reg       read_first;
    reg       read_bin_second;
    reg       read_parity;
    reg [1:0] read_outer;
    reg       read_high;
    reg [2:0] read_tag;

    reach_masks #(
        .LANES (LANES),
        .LANE  (LANE)
    ) u_reach_masks (
        .clk                   (clk),
        .reset                 (reset),
        .run                   (run),
        .half_filling          (filling),
        .half_window           (window_now),
        .half_clear            (half_clear),
        .count_hold            (count_hold),
        .consume               (consume),
        .found                 (found),
        .found_bin             (found_bin),
        .found_slot            (found_slot),
        .found_reach           (found_reach),
        .exhausted             (exhausted),
        .compare_inner_enable  (request_valid & ~from_cursor),
        .compare_inner_bin     (next_bin_second),
        .compare_inner_address ({next_half, next_slot[6:1]}),
        .compare_table_enable  (read_valid & read_first),
        .compare_table_bin     (read_bin_second),
        .compare_table_parity  (read_parity),
        .lookup_valid          (lookup_valid),
        .lookup_half           (lookup_half),
        .lookup_bin            (lookup_bin),
        .lookup_slot           (lookup_slot),
        .lookup_address        (lookup_address),
        .inner_write_enable    (inner_write_enable),
        .inner_write_address   (inner_write_address),
        .inner_count           (inner_count),
        .outer_nonempty        (outer_nonempty),
        .outer_nonempty_next   (outer_nonempty_next),
        .inner_read_enable     (inner_read_enable),
        .inner_read_address    (inner_read_address),
        .inner_read_data       (inner_read_data),
        .table_enable          (table_enable),
        .table_address         (table_address),
        .table_read_data       (table_read_data),
        .busy                  (masks_busy)
    );

    // -----------------------------------------------------------------------
    // Read request
    // -----------------------------------------------------------------------

    wire [4:0] occupancy;

    reg        test_valid;
    reg        test_high;
    reg [1:0]  test_outer;
    reg [2:0]  test_tag;
    reg        test_first;
    reg        test_bin_second;
    reg        aligned_low;
    reg        aligned_high;

    // A read is in flight from its grant until its pair test, so the queue
    // must hold two tracklets for each of those reads and the new one, as
    // well as the results waiting to be written.
    wire [5:0] reserved = {1'b0, occupancy} + {5'd0, aligned_low} + {5'd0, aligned_high}
                        + {3'd0, read_valid, 1'b0} + {3'd0, test_valid, 1'b0} + 6'd2;
    wire       room     = (reserved <= QUEUE_DEPTH);

    assign request_valid = (from_cursor | next_valid) & window_read & (read_half_select == window_half) & room;
    assign request_bin   = read_outer_bin;
    assign request_word  = read_word;

    // -----------------------------------------------------------------------
    // Read pipeline
    // -----------------------------------------------------------------------

    // Edge t: the outer macro registers the address
    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= grant;
        end
    end

    always @(posedge clk) begin
        if (grant) begin
            read_first      <= ~from_cursor;
            read_bin_second <= read_bin_select;
            read_parity     <= next_slot[0];
            read_outer      <= read_outer_bin;
            read_high       <= high_valid;
            read_tag        <= window_tag;
        end
    end

    // Edge t+1: outer word, and the inner stub when the read starts a stub
    wire [63:0] read_inner_word = inner_read_data[64*(read_bin_second ? BIN_SECOND : BIN_FIRST) +: 64];

    reg [63:0] outer_word;
    reg [31:0] inner_stub;

    always @(posedge clk) begin
        outer_word <= outer_data;
    end

    always @(posedge clk) begin
        if (read_valid && read_first) begin
            inner_stub <= read_parity ? read_inner_word[63:32] : read_inner_word[31:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            test_valid <= 1'b0;
        end else begin
            test_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        if (read_valid) begin
            test_first      <= read_first;
            test_bin_second <= read_bin_second;
            test_outer      <= read_outer;
            test_high       <= read_high;
            test_tag        <= read_tag;
        end
    end

    // -----------------------------------------------------------------------
    // Pair test
    // -----------------------------------------------------------------------

    // The table entry of a new stub comes straight from the table, whose data
    // holds for this one cycle, and is kept for the stub's later words.
    wire [63:0] table_word = table_read_data[64*(test_bin_second ? BIN_SECOND : BIN_FIRST) +: 64];

    reg [59:0] stub_entry;

    always @(posedge clk) begin
        if (test_valid && test_first) begin
            stub_entry <= table_word[59:0];
        end
    end

    wire [59:0] test_entry = test_first ? table_word[59:0] : stub_entry;
    wire [14:0] field = test_entry[15*test_outer +: 15];

    wire pass_low;
    wire pass_high;

    pair_test u_test_low (
        .inner     (inner_stub),
        .outer     (outer_word[31:0]),
        .dphi_max  (dphi_max),
        .window    (field),
        .pass      (pass_low)
    );

    pair_test u_test_high (
        .inner     (inner_stub),
        .outer     (outer_word[63:32]),
        .dphi_max  (dphi_max),
        .window    (field),
        .pass      (pass_high)
    );

    // Edge t+2: results aligned with both stubs
    reg [2:0]  aligned_tag;
    reg [31:0] aligned_inner;
    reg [63:0] aligned_outer;

    always @(posedge clk) begin
        if (reset) begin
            aligned_low  <= 1'b0;
            aligned_high <= 1'b0;
        end else begin
            aligned_low  <= test_valid & pass_low;
            aligned_high <= test_valid & test_high & pass_high;
        end
    end

    always @(posedge clk) begin
        if (test_valid) begin
            aligned_tag   <= test_tag;
            aligned_inner <= inner_stub;
            aligned_outer <= outer_word;
        end
    end

    // -----------------------------------------------------------------------
    // Tracklet queue
    // -----------------------------------------------------------------------

    // Edge t+3: written into the queue, edge t+4: at its head
    tracklet_queue #(
        .DEPTH (QUEUE_DEPTH)
    ) u_queue (
        .clk        (clk),
        .reset      (reset),
        .push_low   (aligned_low),
        .push_high  (aligned_high),
        .push_tag   (aligned_tag),
        .push_inner (aligned_inner),
        .push_outer (aligned_outer),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_pop   (head_pop),
        .occupancy  (occupancy)
    );

    assign push_count = {1'b0, aligned_low} + {1'b0, aligned_high};
    assign push_tag   = aligned_tag;

    // -----------------------------------------------------------------------
    // Truncation
    // -----------------------------------------------------------------------

    // Words still to read when the window closed after its last read cycle:
    // the rest of the current stub, the current word included unless granted
    // then, and the next stub if it belongs to the window. The state is taken
    // on the closing edge and summed in the next cycle, while the counts are
    // still held.
    reg       cut_current;
    reg       cut_next;
    reg       cut_granted;
    reg       cut_half;
    reg [1:0] cut_outer;
    reg [5:0] cut_word;
    reg [3:0] cut_rest;
    reg       cut_next_half;
    reg [3:0] cut_next_reach;

    always @(posedge clk) begin
        if (reset) begin
            cut_current <= 1'b0;
            cut_next    <= 1'b0;
            cut_granted <= 1'b0;
        end else begin
            cut_current <= window_final & (from_cursor | next_valid) & (read_half_select == window_half);
            cut_next    <= window_final & from_cursor & next_valid & (next_half == window_half);
            cut_granted <= window_final & grant;
        end
    end

    always @(posedge clk) begin
        if (window_final) begin
            cut_half       <= read_half_select;
            cut_outer      <= read_outer_bin;
            cut_word       <= read_word;
            cut_rest       <= reach_rest;
            cut_next_half  <= next_half;
            cut_next_reach <= next_reach;
        end
    end

    reg [7:0] rest_words;
    reg [8:0] next_words;

    integer bin;

    always @(*) begin
        rest_words = 8'd0;
        next_words = 9'd0;
        for (bin = 0; bin < 4; bin = bin + 1) begin
            if (cut_rest[bin]) begin
                rest_words = rest_words + {1'b0, words[{cut_half, bin[1:0]}]};
            end
            if (cut_next_reach[bin]) begin
                next_words = next_words + {2'b00, words[{cut_next_half, bin[1:0]}]};
            end
        end
    end

    wire [6:0] current_words = {1'b0, last_word[{cut_half, cut_outer}]} - {1'b0, cut_word} + 7'd1;

    reg [9:0] cut_words;

    always @(posedge clk) begin
        if (reset) begin
            cut_words <= 10'd0;
        end else begin
            cut_words <= (cut_current ? {3'd0, current_words} + {2'd0, rest_words} - {9'd0, cut_granted} : 10'd0)
                       + (cut_next ? {1'd0, next_words} : 10'd0);
        end
    end

    reg [3:0] walk_reach [0:1];

    generate
        for (half = 0; half < 2; half = half + 1) begin : walks
            always @(posedge clk) begin
                if (reset) begin
                    walk_reach[half] <= 4'd0;
                end else if (walking[half] && found[half]) begin
                    walk_reach[half] <= found_reach[4*half +: 4];
                end else begin
                    walk_reach[half] <= 4'd0;
                end
            end
        end
    endgenerate

    reg [9:0] walk_words;

    integer walked;

    always @(*) begin
        walk_words = 10'd0;
        for (walked = 0; walked < 8; walked = walked + 1) begin
            if (walk_reach[walked / 4][walked % 4]) begin
                walk_words = walk_words + {3'd0, words[walked]};
            end
        end
    end

    reg [10:0] trunc_words;

    always @(posedge clk) begin
        if (reset) begin
            trunc_words <= 11'd0;
        end else begin
            trunc_words <= {1'd0, cut_words} + {1'd0, walk_words};
        end
    end

    wire [16:0] trunc_sum = {1'b0, trunc_count} + {5'd0, trunc_words, 1'b0};

    always @(posedge clk) begin
        if (reset) begin
            trunc_count <= 16'd0;
        end else if (trunc_sum[16]) begin
            trunc_count <= 16'hFFFF;
        end else begin
            trunc_count <= trunc_sum[15:0];
        end
    end

    // -----------------------------------------------------------------------
    // Idle
    // -----------------------------------------------------------------------

    assign lane_idle = filling[0] & filling[1] & ~read_valid & ~test_valid & ~aligned_low & ~aligned_high
                     & (occupancy == 5'd0) & ~masks_busy
                     & ~cut_current & ~cut_next & (cut_words == 10'd0) & (walk_reach[0] == 4'd0) & (walk_reach[1] == 4'd0)
                     & (trunc_words == 11'd0);

endmodule
