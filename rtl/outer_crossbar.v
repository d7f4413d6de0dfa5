// ===========================================================================
// outer_crossbar.v : outer-bin arbiters and read-data multiplexers
// ===========================================================================

module outer_crossbar #(
    parameter LANES = 4
) (
    input                     clk,
    input                     reset,
    input                     test_enable,
    input                     window_half,

    // Lane requests
    input      [LANES-1:0]    request_valid,
    input      [2*LANES-1:0]  request_bin,
    input      [6*LANES-1:0]  request_word,
    output     [LANES-1:0]    grant,

    // Outer bin macros, read port
    output     [3:0]          outer_read_enable,
    output     [27:0]         outer_read_address,
    input      [255:0]        outer_read_data,

    // To the lanes' outer-word registers
    output     [64*LANES-1:0] lane_outer_data
);

    // -----------------------------------------------------------------------
    // Requests by bin
    // -----------------------------------------------------------------------

    reg [LANES-1:0] wants [0:3];

    integer bin;
    integer lane;

    always @(*) begin
        for (bin = 0; bin < 4; bin = bin + 1) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                wants[bin][lane] = request_valid[lane] & (request_bin[2*lane +: 2] == bin);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Round robin at each bin
    // -----------------------------------------------------------------------

    // Each bin keeps, as a mask, the lanes after the one it granted last.
    // The first requesting lane under the mask wins, else the first
    // requesting lane, so the grant is two short priority chains.
    reg [LANES-1:0] after_last [0:3];
    reg [LANES-1:0] granted_bin [0:3];
    reg [3:0]       chosen;

    function [LANES-1:0] first_set;
        input [LANES-1:0] bits;
        integer position;
        reg     seen;
        begin
            first_set = {LANES{1'b0}};
            seen      = 1'b0;
            for (position = 0; position < LANES; position = position + 1) begin
                first_set[position] = bits[position] & ~seen;
                seen                = seen | bits[position];
            end
        end
    endfunction

    always @(*) begin
        for (bin = 0; bin < 4; bin = bin + 1) begin
            chosen[bin]      = |wants[bin];
            granted_bin[bin] = (|(wants[bin] & after_last[bin])) ? first_set(wants[bin] & after_last[bin])
                                                                  : first_set(wants[bin]);
        end
    end

    reg [LANES-1:0] after_next [0:3];

    integer lower;

    always @(*) begin
        for (bin = 0; bin < 4; bin = bin + 1) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                after_next[bin][lane] = 1'b0;
                for (lower = 0; lower < lane; lower = lower + 1) begin
                    after_next[bin][lane] = after_next[bin][lane] | granted_bin[bin][lower];
                end
            end
        end
    end

    // Round-robin masks and data selects share a gate, which opens on any
    // request and, to clear the selects, while a select is still set.
    reg [3:0] select [0:LANES-1];

    reg [LANES-1:0] selected;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            selected[lane] = (select[lane] != 4'd0);
        end
    end

    wire arbiter_clk;

    clock_gate u_arbiter_gate (
        .clk         (clk),
        .enable      (reset | (|request_valid) | (|selected)),
        .test_enable (test_enable),
        .gated_clk   (arbiter_clk)
    );

    always @(posedge arbiter_clk) begin
        for (bin = 0; bin < 4; bin = bin + 1) begin
            if (reset) begin
                after_last[bin] <= {LANES{1'b1}};
            end else if (chosen[bin]) begin
                after_last[bin] <= after_next[bin];
            end
        end
    end

    genvar index;
    generate
        for (index = 0; index < LANES; index = index + 1) begin : grants
            assign grant[index] = granted_bin[0][index] | granted_bin[1][index]
                                | granted_bin[2][index] | granted_bin[3][index];
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Read address at each macro
    // -----------------------------------------------------------------------

    reg [5:0] chosen_word [0:3];

    always @(*) begin
        for (bin = 0; bin < 4; bin = bin + 1) begin
            chosen_word[bin] = 6'd0;
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                chosen_word[bin] = chosen_word[bin] | ({6{granted_bin[bin][lane]}} & request_word[6*lane +: 6]);
            end
        end
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : address
            assign outer_read_enable[index]         = chosen[index];
            assign outer_read_address[7*index +: 7] = {window_half, chosen_word[index]};
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Data select
    // -----------------------------------------------------------------------

    // The select is a register per lane, one-hot by bin, so that the path
    // from the macro output to the lane's outer-word register holds nothing
    // but the 4:1 multiplexer and the wire.
    always @(posedge arbiter_clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (reset) begin
                select[lane] <= 4'd0;
            end else begin
                select[lane] <= {granted_bin[3][lane], granted_bin[2][lane],
                                 granted_bin[1][lane], granted_bin[0][lane]};
            end
        end
    end

    generate
        for (index = 0; index < LANES; index = index + 1) begin : data
            assign lane_outer_data[64*index +: 64] = ({64{select[index][0]}} & outer_read_data[63:0])
                                                   | ({64{select[index][1]}} & outer_read_data[127:64])
                                                   | ({64{select[index][2]}} & outer_read_data[191:128])
                                                   | ({64{select[index][3]}} & outer_read_data[255:192]);
        end
    endgenerate

endmodule
