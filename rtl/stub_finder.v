// ===========================================================================
// stub_finder.v : next live inner stub of one half
// ===========================================================================

module stub_finder #(
    parameter BINS = 1
) (
    // Reach masks, live stubs and look-up progress of the lane's bins
    input  [512*BINS-1:0] mask,
    input  [128*BINS-1:0] live,
    input  [8*BINS-1:0]   known,
    input  [8*BINS-1:0]   count,
    input  [3:0]          nonempty,

    // Look-up whose table data arrives this cycle, one a bin
    input  [BINS-1:0]     forward_valid,
    input  [4*BINS-1:0]   forward_mask,

    output                found,
    output                found_bin,
    output [6:0]          found_slot,
    output [3:0]          found_reach,
    output                exhausted
);

    wire [BINS-1:0] bin_found;
    wire [BINS-1:0] bin_complete;
    wire [6:0]      bin_slot  [0:1];
    wire [3:0]      bin_reach [0:1];

    genvar bin;
    genvar slot;
    genvar node;

    generate
        for (bin = 0; bin < BINS; bin = bin + 1) begin : search

            wire [7:0] known_count = known[8*bin +: 8];
            wire [7:0] stub_count  = count[8*bin +: 8];

            // ---------------------------------------------------------------
            // Candidates
            // ---------------------------------------------------------------

            wire [127:0] candidate;
            wire [511:0] reach;

            for (slot = 0; slot < 128; slot = slot + 1) begin : slots
                assign reach[4*slot +: 4] = mask[512*bin + 4*slot +: 4] & nonempty;
                assign candidate[slot]    = live[128*bin + slot];
            end

            // ---------------------------------------------------------------
            // First candidate
            // ---------------------------------------------------------------

            // A heap-ordered tree, root at node 1 and slot k at node 128 + k,
            // so the search is seven multiplexer levels deep.
            wire [255:0]     node_any;
            wire [7*256-1:0] node_slot;
            wire [4*256-1:0] node_reach;

            for (slot = 0; slot < 128; slot = slot + 1) begin : leaves
                assign node_any[128 + slot]            = candidate[slot];
                assign node_slot[7*(128 + slot) +: 7]  = slot;
                assign node_reach[4*(128 + slot) +: 4] = reach[4*slot +: 4];
            end

            for (node = 1; node < 128; node = node + 1) begin : tree
                wire left = node_any[2*node];
                assign node_any[node]            = node_any[2*node] | node_any[2*node + 1];
                assign node_slot[7*node +: 7]    = left ? node_slot[7*(2*node) +: 7] : node_slot[7*(2*node + 1) +: 7];
                assign node_reach[4*node +: 4]   = left ? node_reach[4*(2*node) +: 4] : node_reach[4*(2*node + 1) +: 4];
            end

            assign node_any[0]     = 1'b0;
            assign node_slot[6:0]  = 7'd0;
            assign node_reach[3:0] = 4'd0;

            // ---------------------------------------------------------------
            // Look-up completing this cycle
            // ---------------------------------------------------------------

            // Its slot is the bin's first unknown one. It follows every flop
            // candidate of the bin, so it is taken only when they are absent.
            wire [3:0] forward_reach = forward_mask[4*bin +: 4] & nonempty;
            wire       forward_live  = forward_valid[bin] & (|forward_reach);

            assign bin_found[bin]    = node_any[1] | forward_live;
            assign bin_slot[bin]     = node_any[1] ? node_slot[13:7] : known_count[6:0];
            assign bin_reach[bin]    = node_any[1] ? node_reach[7:4] : forward_reach;
            assign bin_complete[bin] = (known_count == stub_count)
                                     | (forward_valid[bin] & (known_count + 8'd1 == stub_count));
        end

        if (BINS == 1) begin : single
            assign bin_slot[1]  = 7'd0;
            assign bin_reach[1] = 4'd0;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Across the lane's bins
    // -----------------------------------------------------------------------

    // The second bin is searched only once the first holds no unknown stub.
    wire first_done = bin_complete[0];

    generate
        if (BINS == 1) begin : one_bin
            assign found       = bin_found[0];
            assign found_bin   = 1'b0;
            assign found_slot  = bin_slot[0];
            assign found_reach = bin_reach[0];
            assign exhausted   = ~found & first_done;
        end else begin : two_bins
            wire second_found = first_done & bin_found[1];
            assign found       = bin_found[0] | second_found;
            assign found_bin   = ~bin_found[0];
            assign found_slot  = bin_found[0] ? bin_slot[0] : bin_slot[1];
            assign found_reach = bin_found[0] ? bin_reach[0] : bin_reach[1];
            assign exhausted   = ~found & first_done & bin_complete[1];
        end
    endgenerate

endmodule
