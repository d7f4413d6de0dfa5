// ===========================================================================
// tracklet_queue.v : lane tracklet queue with a registered head
// ===========================================================================

module tracklet_queue #(
    parameter DEPTH = 8
) (
    input             clk,
    input             reset,
    input             test_enable,

    // Pair-test results, up to two a cycle
    input             push_low,
    input             push_high,
    input      [2:0]  push_tag,
    input      [31:0] push_inner,
    input      [63:0] push_outer,

    // Head, {tag, inner stub, outer stub}
    output reg        head_valid,
    output reg [66:0] head_data,
    input             head_pop,

    // Tracklets held, head included
    output     [4:0]  occupancy
);

    // The head register is one of the DEPTH entries (at most 16). It takes
    // the oldest stored entry on the edge after its write, and the rest wait
    // in a ring.
    localparam STORE = DEPTH - 1;

    wire [66:0] store [0:STORE-1];
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    reg [4:0]  stored;

    function [3:0] step;
        input [3:0] pointer;
        begin
            step = (pointer == STORE - 1) ? 4'd0 : pointer + 4'd1;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Writes
    // -----------------------------------------------------------------------

    wire [66:0] low_entry  = {push_tag, push_inner, push_outer[31:0]};
    wire [66:0] high_entry = {push_tag, push_inner, push_outer[63:32]};
    wire [3:0]  second     = step(write_pointer);
    wire [1:0]  pushes     = {1'b0, push_low} + {1'b0, push_high};

    // Each entry decodes its own write, so that a pointer beyond the last
    // entry writes nothing in every reading of the RTL. An indexed write
    // past the end is dropped by some tools and wraps in others. The entry's
    // clock gate opens on any push while the pointer is on the entry or the
    // one before it, which compares the registered pointer alone, and the
    // entry keeps its own write decode.
    genvar entry;

    generate
        for (entry = 0; entry < STORE; entry = entry + 1) begin : entries
            localparam [3:0] PREVIOUS = (entry == 0) ? STORE - 1 : entry - 1;

            wire        first_write  = (push_low | push_high) & (write_pointer == entry);
            wire        second_write = push_low & push_high & (second == entry);
            wire        store_open   = (push_low | push_high)
                                     & ((write_pointer == entry) | (write_pointer == PREVIOUS));
            wire        store_clk;
            reg  [66:0] data;

            assign store[entry] = data;

            clock_gate u_store_gate (
                .clk         (clk),
                .enable      (store_open),
                .test_enable (test_enable),
                .gated_clk   (store_clk)
            );

            always @(posedge store_clk) begin
                if (first_write) begin
                    data <= push_low ? low_entry : high_entry;
                end else if (second_write) begin
                    data <= high_entry;
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Head
    // -----------------------------------------------------------------------

    // The pop arrives late in the cycle, so both counts are formed ahead of it.
    wire       advance     = (~head_valid | head_pop) & (stored != 5'd0);
    wire [4:0] stored_more = stored + {3'd0, pushes};
    wire [4:0] stored_less = stored_more - 5'd1;

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (~head_valid | head_pop) begin
            head_valid <= (stored != 5'd0);
        end
    end

    // The pop arrives late from the arbiter, so the head's gate opens
    // whenever an entry is stored and the head keeps its own load condition.
    wire head_clk;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (stored != 5'd0),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        if (advance) begin
            head_data <= store[read_pointer];
        end
    end

    // -----------------------------------------------------------------------
    // Pointers
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            stored        <= 5'd0;
        end else begin
            if (pushes == 2'd2) begin
                write_pointer <= step(second);
            end else if (pushes == 2'd1) begin
                write_pointer <= second;
            end
            if (advance) begin
                read_pointer <= step(read_pointer);
            end
            stored <= advance ? stored_less : stored_more;
        end
    end

    assign occupancy = stored + {4'd0, head_valid};

endmodule
