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
    input              test_enable,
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

    wire [1:0]  found;
    wire [1:0]  found_bin;
    wire [13:0] found_slot;
    wire [7:0]  found_reach;
    wire [1:0]  exhausted;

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
    // Stub queue and cursor
    // -----------------------------------------------------------------------

    // Live stubs found by the search wait in a two-entry queue for their
    // first word. The cursor holds the stub whose later words are being read.
    // A read comes from the cursor while it is valid, otherwise from the
    // head of the queue. The queue takes a stub whenever it has room at the
    // start of the cycle, so taking a stub out of the search never waits
    // for the grant, and one stub a cycle still flows.
    reg [1:0] stubs;

    // The two entries are separate registers because they are on different
    // clocks.
    reg       head_half;
    reg       head_bin_second;
    reg [6:0] head_slot;
    reg [3:0] head_reach;
    reg [1:0] head_outer;
    reg       second_half;
    reg       second_bin_second;
    reg [6:0] second_slot;
    reg [3:0] second_reach;
    reg [1:0] second_outer;

    wire       stub_half       [0:1];
    wire       stub_bin_second [0:1];
    wire [6:0] stub_slot       [0:1];
    wire [3:0] stub_reach      [0:1];
    wire [1:0] stub_outer      [0:1];

    assign stub_half[0]       = head_half;
    assign stub_bin_second[0] = head_bin_second;
    assign stub_slot[0]       = head_slot;
    assign stub_reach[0]      = head_reach;
    assign stub_outer[0]      = head_outer;
    assign stub_half[1]       = second_half;
    assign stub_bin_second[1] = second_bin_second;
    assign stub_slot[1]       = second_slot;
    assign stub_reach[1]      = second_reach;
    assign stub_outer[1]      = second_outer;

    reg       cursor_valid;
    reg       cursor_half;
    reg       cursor_bin_second;
    reg [3:0] cursor_reach;
    reg [1:0] cursor_outer;
    reg [5:0] cursor_word;

    // The source of the cycle's read, the cursor or else the queue head. It
    // is kept in its own flip-flops, loaded with what the cursor and the head
    // will hold after each edge, so that the request leaves straight from
    // flip-flops towards the crossbar.
    reg       source_half;
    reg       source_bin_second;
    reg [3:0] source_reach;
    reg [1:0] source_outer;
    reg [5:0] source_word;

    wire from_cursor = cursor_valid;
    wire head_ready  = (stubs != 2'd0);

    wire [2:0] source_entry     = {source_half, source_outer};
    wire [1:0] source_inner_bin = source_bin_second ? BIN_SECOND : BIN_FIRST;
    wire       at_last_word     = (source_word == last_word[source_entry]);
    wire       high_valid       = ~(at_last_word & odd[source_entry]);
    wire [3:0] reach_rest       = source_reach & ~(4'd1 << source_outer);
    wire [1:0] rest_outer       = first_outer(reach_rest, source_inner_bin);
    wire       stub_finished    = at_last_word & (reach_rest == 4'd0);

    // Once its window's work is over, or in the window's last read cycle, the
    // queue follows the first live stub of the next window's half, so that it
    // holds that stub on the edge on which the window opens.
    wire pending   = ~window_now[window_half] | window_final | lane_done;
    wire load_half = pending ? opening_half : window_half;
    wire take      = ~from_cursor & grant;
    wire insert    = ~pending & (stubs != 2'd2) & found[window_half];

    wire       load_found = found[load_half];
    wire       load_bin   = found_bin[load_half];
    wire [6:0] load_slot  = found_slot[7*load_half +: 7];
    wire [3:0] load_reach = found_reach[4*load_half +: 4];
    wire [1:0] load_outer = first_outer(load_reach, load_bin ? BIN_SECOND : BIN_FIRST);
    wire [1:0] stubs_next = pending ? {1'b0, load_found} : stubs - {1'b0, take} + {1'b0, insert};

    // Head entry: refilled from the search, moved up, or kept
    wire head_from_search = pending | (take ? (stubs == 2'd1) : (stubs == 2'd0));
    wire head_from_second = take & (stubs == 2'd2);
    wire second_load      = ~pending & ~take & (stubs == 2'd1);

    wire       head_half_next  = head_from_search ? load_half  : head_from_second ? stub_half[1]       : stub_half[0];
    wire       head_bin_next   = head_from_search ? load_bin   : head_from_second ? stub_bin_second[1] : stub_bin_second[0];
    wire [6:0] head_slot_next  = head_from_search ? load_slot  : head_from_second ? stub_slot[1]       : stub_slot[0];
    wire [3:0] head_reach_next = head_from_search ? load_reach : head_from_second ? stub_reach[1]      : stub_reach[0];
    wire [1:0] head_outer_next = head_from_search ? load_outer : head_from_second ? stub_outer[1]      : stub_outer[0];

    always @(posedge clk) begin
        if (reset) begin
            stubs <= 2'd0;
        end else begin
            stubs <= stubs_next;
        end
    end

    always @(posedge clk) begin
        head_half       <= head_half_next;
        head_bin_second <= head_bin_next;
        head_slot       <= head_slot_next;
        head_reach      <= head_reach_next;
        head_outer      <= head_outer_next;
    end

    // The grant comes late from the crossbar, so the second entry's gate
    // leaves it out and opens whenever the queue holds one stub in a window.
    wire second_stub_clk;

    clock_gate u_second_stub_gate (
        .clk         (clk),
        .enable      (~pending & (stubs == 2'd1)),
        .test_enable (test_enable),
        .gated_clk   (second_stub_clk)
    );

    always @(posedge second_stub_clk) begin
        if (second_load) begin
            second_half       <= load_half;
            second_bin_second <= load_bin;
            second_slot       <= load_slot;
            second_reach      <= load_reach;
            second_outer      <= load_outer;
        end
    end

    // A granted word moves the cursor on. A queued stub whose first word is
    // granted becomes the cursor unless that was its only word.
    wire       cursor_valid_next = ~pending & (grant ? ~stub_finished : cursor_valid);
    wire       cursor_half_next  = grant ? source_half       : cursor_half;
    wire       cursor_bin_next   = grant ? source_bin_second : cursor_bin_second;
    wire [3:0] cursor_reach_next = ~grant ? cursor_reach : at_last_word ? reach_rest : source_reach;
    wire [1:0] cursor_outer_next = ~grant ? cursor_outer : at_last_word ? rest_outer : source_outer;
    wire [5:0] cursor_word_next  = ~grant ? cursor_word : at_last_word ? 6'd0 : source_word + 6'd1;

    always @(posedge clk) begin
        if (reset) begin
            cursor_valid <= 1'b0;
        end else begin
            cursor_valid <= cursor_valid_next;
        end
    end

    // Cursor and read registers load on a grant only. Their gate opens on
    // the lane's own request, which every grant needs.
    wire granted_clk;

    clock_gate u_granted_gate (
        .clk         (clk),
        .enable      (request_valid),
        .test_enable (test_enable),
        .gated_clk   (granted_clk)
    );

    always @(posedge granted_clk) begin
        cursor_half       <= cursor_half_next;
        cursor_bin_second <= cursor_bin_next;
        cursor_reach      <= cursor_reach_next;
        cursor_outer      <= cursor_outer_next;
        cursor_word       <= cursor_word_next;
    end

    // Whether the read of the coming cycle belongs to that cycle's window,
    // ahead in a flip-flop for the same reason.
    wire source_half_next = cursor_valid_next ? cursor_half_next : head_half_next;
    wire half_ahead       = window_opening ? opening_half : window_half;

    reg source_ready;

    always @(posedge clk) begin
        if (reset) begin
            source_ready <= 1'b0;
        end else begin
            source_ready <= (cursor_valid_next | (stubs_next != 2'd0)) & (source_half_next == half_ahead);
        end
    end

    always @(posedge clk) begin
        source_half       <= source_half_next;
        source_bin_second <= cursor_valid_next ? cursor_bin_next   : head_bin_next;
        source_reach      <= cursor_valid_next ? cursor_reach_next : head_reach_next;
        source_outer      <= cursor_valid_next ? cursor_outer_next : head_outer_next;
        source_word       <= cursor_valid_next ? cursor_word_next  : 6'd0;
    end

    wire [1:0] consume;

    generate
        for (half = 0; half < 2; half = half + 1) begin : steps
            assign consume[half] = (window_opening & (opening_half == half))
                                 | (~pending & (stubs != 2'd2) & (window_half == half))
                                 | walking[half];
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            lane_done <= 1'b1;
        end else if (window_opening) begin
            lane_done <= ~found[opening_half] & exhausted[opening_half];
        end else if (pending) begin
            lane_done <= 1'b1;
        end else begin
            lane_done <= (stubs_next == 2'd0) & ~cursor_valid_next & exhausted[window_half];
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
        .test_enable           (test_enable),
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
        .compare_inner_bin     (stub_bin_second[0]),
        .compare_inner_address ({stub_half[0], stub_slot[0][6:1]}),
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

    // A read is in flight from its grant until its pair test. The queue,
    // counted after the edge on which the read is granted and without the
    // tracklet that the lane arbiter takes on that edge, must hold two
    // tracklets for each read in flight, the new one included. The sums are
    // made a cycle ahead into two flip-flops, one for either outcome of the
    // arbiter's pick on the grant's edge, with the grant, the pop and the
    // test results of that earlier cycle chosen last. Only the pick of the
    // request's own cycle selects between them, so that the request leaves
    // from flip-flops and one gate.
    reg room;
    reg room_popped;

    wire pass_low;
    wire pass_high;

    wire [1:0] tested = {1'b0, test_valid & pass_low} + {1'b0, test_valid & test_high & pass_high};
    wire       popped = head_pop & head_valid;
    wire [6:0] early  = {2'd0, occupancy} + {6'd0, aligned_low} + {6'd0, aligned_high}
                      + {5'd0, read_valid, 1'b0} + 7'd2;

    // fits[n]: a reservation of early + n - 2 fits, for n = 0 to 6
    wire [6:0] fits;

    genvar step;
    generate
        for (step = 0; step < 7; step = step + 1) begin : fit
            assign fits[step] = (early + step <= QUEUE_DEPTH + 2);
        end
    endgenerate

    // The test results come last, from the bin table's read data through
    // the pair test, so they only select among reservations that are worked
    // out without them. A pop on the grant's edge frees one entry more.
    wire [2:0] late       = {1'b0, grant, 1'b0} + {2'd0, ~popped};
    wire       fits_none  = fits[late + 3'd1];
    wire       fits_one   = fits[late + 3'd2];
    wire       fits_two   = fits[late + 3'd3];
    wire       freed_none = fits[late];
    wire       freed_one  = fits[late + 3'd1];
    wire       freed_two  = fits[late + 3'd2];
    wire       passed_two = (tested == 2'd2);
    wire       passed_one = (tested == 2'd1);

    always @(posedge clk) begin
        if (reset) begin
            room        <= 1'b1;
            room_popped <= 1'b1;
        end else if (passed_two) begin
            room        <= fits_two;
            room_popped <= freed_two;
        end else if (passed_one) begin
            room        <= fits_one;
            room_popped <= freed_one;
        end else begin
            room        <= fits_none;
            room_popped <= freed_none;
        end
    end

    assign request_valid = source_ready & window_read & (room | (room_popped & popped));
    assign request_bin   = source_outer;
    assign request_word  = source_word;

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

    always @(posedge granted_clk) begin
        if (grant) begin
            read_first      <= ~from_cursor;
            read_bin_second <= source_bin_second;
            read_parity     <= stub_slot[0][0];
            read_outer      <= source_outer;
            read_high       <= high_valid;
            read_tag        <= window_tag;
        end
    end

    // Edge t+1: outer word, and the inner stub when the read starts a stub
    wire [63:0] read_inner_word = inner_read_data[64*(read_bin_second ? BIN_SECOND : BIN_FIRST) +: 64];

    reg [63:0] outer_word;
    reg [31:0] inner_stub;

    // The outer word is taken only behind a read. Nothing uses it while
    // test_valid is low, which is read_valid a cycle later.
    wire outer_word_clk;
    wire inner_stub_clk;

    clock_gate u_outer_word_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_enable),
        .gated_clk   (outer_word_clk)
    );

    always @(posedge outer_word_clk) begin
        outer_word <= outer_data;
    end

    clock_gate u_inner_stub_gate (
        .clk         (clk),
        .enable      (read_valid & read_first),
        .test_enable (test_enable),
        .gated_clk   (inner_stub_clk)
    );

    always @(posedge inner_stub_clk) begin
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

    wire test_stage_clk;

    clock_gate u_test_stage_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_enable),
        .gated_clk   (test_stage_clk)
    );

    always @(posedge test_stage_clk) begin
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

    wire stub_entry_clk;

    clock_gate u_stub_entry_gate (
        .clk         (clk),
        .enable      (test_valid & test_first),
        .test_enable (test_enable),
        .gated_clk   (stub_entry_clk)
    );

    always @(posedge stub_entry_clk) begin
        if (test_valid && test_first) begin
            stub_entry <= table_word[59:0];
        end
    end

    wire [59:0] test_entry = test_first ? table_word[59:0] : stub_entry;
    wire [14:0] field = test_entry[15*test_outer +: 15];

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

    // Aligned stubs, inner with its tag and outer on gates of their own
    wire aligned_inner_clk;
    wire aligned_outer_clk;

    clock_gate u_aligned_inner_gate (
        .clk         (clk),
        .enable      (test_valid),
        .test_enable (test_enable),
        .gated_clk   (aligned_inner_clk)
    );

    clock_gate u_aligned_outer_gate (
        .clk         (clk),
        .enable      (test_valid),
        .test_enable (test_enable),
        .gated_clk   (aligned_outer_clk)
    );

    always @(posedge aligned_inner_clk) begin
        if (test_valid) begin
            aligned_tag   <= test_tag;
            aligned_inner <= inner_stub;
        end
    end

    always @(posedge aligned_outer_clk) begin
        if (test_valid) begin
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
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .push_low    (aligned_low),
        .push_high   (aligned_high),
        .push_tag    (aligned_tag),
        .push_inner  (aligned_inner),
        .push_outer  (aligned_outer),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .head_pop    (head_pop),
        .occupancy   (occupancy)
    );

    assign push_count = {1'b0, aligned_low} + {1'b0, aligned_high};
    assign push_tag   = aligned_tag;

    // -----------------------------------------------------------------------
    // Truncation
    // -----------------------------------------------------------------------

    // Words still to read when the window closed after its last read cycle:
    // the rest of the current stub, the current word included unless granted
    // then, and the queued stubs of the window. The state is taken on the
    // closing edge and summed in the next cycle, while the counts are still
    // held.
    reg       cut_current;
    reg       cut_granted;
    reg       cut_half;
    reg [1:0] cut_outer;
    reg [5:0] cut_word;
    reg [3:0] cut_rest;
    reg [3:0] cut_first_reach;
    reg [3:0] cut_second_reach;
    reg       cut_first_half;
    reg       cut_second_half;

    reg [6:0] cut_current_words;
    reg [7:0] cut_rest_words;
    reg [8:0] cut_first_words;
    reg [8:0] cut_second_words;
    reg       cut_less;

    reg [8:0] cut_stub_words;
    reg [9:0] cut_queue_words;

    reg [3:0]  walk_reach      [0:1];
    reg [8:0]  walk_half_words [0:1];
    reg [9:0]  walk_sum;
    reg [10:0] trunc_words;

    // Every stage of the sum holds zero outside a truncation and takes zero
    // from a stage that holds zero, so each gate opens only while its stages
    // or those feeding them hold a count, or in reset.
    wire cut_taken   = cut_current | cut_granted | (cut_first_reach != 4'd0) | (cut_second_reach != 4'd0);
    wire cut_summed  = cut_less | (cut_current_words != 7'd0) | (cut_rest_words != 8'd0)
                     | (cut_first_words != 9'd0) | (cut_second_words != 9'd0);
    wire cut_totaled = (cut_stub_words != 9'd0) | (cut_queue_words != 10'd0);
    wire walk_held   = (walk_reach[0] != 4'd0) | (walk_reach[1] != 4'd0)
                     | (walk_half_words[0] != 9'd0) | (walk_half_words[1] != 9'd0) | (walk_sum != 10'd0);

    wire cut_clk;
    wire cut_words_clk;
    wire trunc_clk;

    clock_gate u_cut_gate (
        .clk         (clk),
        .enable      (reset | window_final | cut_taken),
        .test_enable (test_enable),
        .gated_clk   (cut_clk)
    );

    clock_gate u_cut_words_gate (
        .clk         (clk),
        .enable      (reset | cut_taken | cut_summed | cut_totaled),
        .test_enable (test_enable),
        .gated_clk   (cut_words_clk)
    );

    clock_gate u_trunc_gate (
        .clk         (clk),
        .enable      (reset | (walking != 2'b00) | walk_held | cut_totaled | (trunc_words != 11'd0)),
        .test_enable (test_enable),
        .gated_clk   (trunc_clk)
    );

    // Closing state
    wire queued_first  = from_cursor & (stubs != 2'd0) & (stub_half[0] == window_half);
    wire queued_second = (stubs == 2'd2) & (stub_half[1] == window_half);

    always @(posedge cut_clk) begin
        if (reset) begin
            cut_current      <= 1'b0;
            cut_granted      <= 1'b0;
            cut_first_reach  <= 4'd0;
            cut_second_reach <= 4'd0;
        end else begin
            cut_current      <= window_final & (from_cursor | head_ready) & (source_half == window_half);
            cut_granted      <= window_final & grant;
            cut_first_reach  <= (window_final & queued_first) ? stub_reach[0] : 4'd0;
            cut_second_reach <= (window_final & queued_second) ? stub_reach[1] : 4'd0;
        end
    end

    always @(posedge cut_clk) begin
        if (window_final) begin
            cut_half        <= source_half;
            cut_outer       <= source_outer;
            cut_word        <= source_word;
            cut_rest        <= reach_rest;
            cut_first_half  <= stub_half[0];
            cut_second_half <= stub_half[1];
        end
    end

    // Words of the cut stubs
    reg [7:0] rest_words;
    reg [8:0] first_words;
    reg [8:0] second_words;

    integer bin;

    always @(*) begin
        rest_words   = 8'd0;
        first_words  = 9'd0;
        second_words = 9'd0;
        for (bin = 0; bin < 4; bin = bin + 1) begin
            if (cut_rest[bin]) begin
                rest_words = rest_words + {1'b0, words[{cut_half, bin[1:0]}]};
            end
            if (cut_first_reach[bin]) begin
                first_words = first_words + {2'b00, words[{cut_first_half, bin[1:0]}]};
            end
            if (cut_second_reach[bin]) begin
                second_words = second_words + {2'b00, words[{cut_second_half, bin[1:0]}]};
            end
        end
    end

    wire [6:0] current_words = {1'b0, last_word[{cut_half, cut_outer}]} - {1'b0, cut_word} + 7'd1;

    always @(posedge cut_words_clk) begin
        if (reset) begin
            cut_current_words <= 7'd0;
            cut_rest_words    <= 8'd0;
            cut_first_words   <= 9'd0;
            cut_second_words  <= 9'd0;
            cut_less          <= 1'b0;
        end else begin
            cut_current_words <= cut_current ? current_words : 7'd0;
            cut_rest_words    <= cut_current ? rest_words : 8'd0;
            cut_first_words   <= first_words;
            cut_second_words  <= second_words;
            cut_less          <= cut_current & cut_granted;
        end
    end

    always @(posedge cut_words_clk) begin
        if (reset) begin
            cut_stub_words  <= 9'd0;
            cut_queue_words <= 10'd0;
        end else begin
            cut_stub_words  <= {2'd0, cut_current_words} + {1'd0, cut_rest_words} - {8'd0, cut_less};
            cut_queue_words <= {1'd0, cut_first_words} + {1'd0, cut_second_words};
        end
    end

    // Walked stubs
    generate
        for (half = 0; half < 2; half = half + 1) begin : walks
            always @(posedge trunc_clk) begin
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

    reg [8:0] walk_words [0:1];

    integer walked;

    always @(*) begin
        for (walked = 0; walked < 2; walked = walked + 1) begin
            walk_words[walked] = 9'd0;
            for (bin = 0; bin < 4; bin = bin + 1) begin
                if (walk_reach[walked][bin]) begin
                    walk_words[walked] = walk_words[walked] + {2'd0, words[{walked[0], bin[1:0]}]};
                end
            end
        end
    end

    // Sum and count
    always @(posedge trunc_clk) begin
        if (reset) begin
            walk_half_words[0] <= 9'd0;
            walk_half_words[1] <= 9'd0;
            walk_sum           <= 10'd0;
            trunc_words        <= 11'd0;
        end else begin
            walk_half_words[0] <= walk_words[0];
            walk_half_words[1] <= walk_words[1];
            walk_sum           <= {1'd0, walk_half_words[0]} + {1'd0, walk_half_words[1]};
            trunc_words        <= {2'd0, cut_stub_words} + {1'd0, cut_queue_words} + {1'd0, walk_sum};
        end
    end

    wire [16:0] trunc_sum = {1'b0, trunc_count} + {5'd0, trunc_words, 1'b0};

    always @(posedge trunc_clk) begin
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
                     & ~cut_current & (cut_first_reach == 4'd0) & (cut_second_reach == 4'd0) & ~cut_less
                     & (cut_current_words == 7'd0) & (cut_rest_words == 8'd0)
                     & (cut_first_words == 9'd0) & (cut_second_words == 9'd0)
                     & (cut_stub_words == 9'd0) & (cut_queue_words == 10'd0) & (walk_reach[0] == 4'd0) & (walk_reach[1] == 4'd0)
                     & (walk_half_words[0] == 9'd0) & (walk_half_words[1] == 9'd0) & (walk_sum == 10'd0)
                     & (trunc_words == 11'd0);

endmodule
