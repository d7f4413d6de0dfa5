// ===========================================================================
// stream_writer.v : one stub stream sorted into its layer's bins
// ===========================================================================

module stream_writer (
    input             clk,
    input             reset,
    input             test_enable,

    // Stub stream
    input      [31:0] stub_data,
    input             stub_valid,
    input             stub_last,
    output reg        stub_ready,

    // Halves
    input      [1:0]  half_release,
    input      [1:0]  half_clear,
    input      [1:0]  count_hold,
    output reg [1:0]  half_ended,

    // Port register, before the write
    output            port_write,
    output            port_half,
    output     [1:0]  port_bin,
    output     [6:0]  port_slot,
    output     [31:0] port_stub,

    // Bin macros, written on the edge after the stage register
    output     [3:0]  write_enable,
    output     [6:0]  write_address,
    output     [63:0] write_data,
    output     [63:0] write_mask,

    // Stub counts of each half, {half, bin} of 8 bits each, and whether
    // each bin holds a stub
    output     [63:0] event_count,
    output reg [7:0]  event_nonempty,
    output     [7:0]  event_nonempty_next,

    output reg [15:0] drop_count
);

    // -----------------------------------------------------------------------
    // Port register
    // -----------------------------------------------------------------------

    reg        port_valid;
    reg [31:0] port_data;
    reg        port_last;
    reg [7:0]  port_count;

    reg        half;
    reg        first;
    wire [7:0] count      [0:7];
    reg  [7:0] count_next [0:7];

    wire accept = stub_valid & stub_ready;

    always @(posedge clk) begin
        if (reset) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= accept;
        end
    end

    // The stub's slot is taken from the counts as the word is registered, so
    // the reach-mask look-up from the port register starts from flip-flops.
    wire       port_ending = port_valid & port_last;
    wire       half_after  = half ^ port_ending;
    wire       first_after = port_valid ? port_last : first;
    wire [7:0] count_in    = count_next[{half_after, stub_data[30:29]}];

    always @(posedge clk) begin
        if (accept) begin
            port_data  <= stub_data;
            port_last  <= stub_last;
            port_count <= first_after ? 8'd0 : count_in;
        end
    end

    // -----------------------------------------------------------------------
    // Slot assignment
    // -----------------------------------------------------------------------

    wire       present = port_data[31];
    wire [1:0] bin     = port_data[30:29];
    wire [7:0] slot    = port_count;
    wire       full    = slot[7];
    wire       write   = port_valid & present & ~full;
    wire       drop    = port_valid & present & full;

    assign port_write = write;
    assign port_half  = half;
    assign port_bin   = bin;
    assign port_slot  = slot[6:0];
    assign port_stub  = port_data;

    // A half's counts clear when its window closes, so that they never show
    // the old event once the lanes let the half go, and again with the first
    // word of an event, which may be taken on the closing edge.
    integer entry;

    always @(*) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            count_next[entry] = count[entry];
            if (half_clear[entry / 4]) begin
                count_next[entry] = 8'd0;
            end
            if (port_valid && first && entry[2] == half) begin
                count_next[entry] = 8'd0;
            end
            if (write && entry[2] == half && entry[1:0] == bin) begin
                count_next[entry] = slot + 8'd1;
            end
        end
    end

    // A half's counts change only with a word of that half or with the
    // half's clear, so each half has its own gate.
    genvar half_index;
    genvar bin_index;

    generate
        for (half_index = 0; half_index < 2; half_index = half_index + 1) begin : counts
            wire count_clk;

            clock_gate u_count_gate (
                .clk         (clk),
                .enable      (reset | (port_valid & (half == half_index)) | half_clear[half_index]),
                .test_enable (test_enable),
                .gated_clk   (count_clk)
            );

            for (bin_index = 0; bin_index < 4; bin_index = bin_index + 1) begin : entries
                reg [7:0] value;

                always @(posedge count_clk) begin
                    if (reset) begin
                        value <= 8'd0;
                    end else begin
                        value <= count_next[4*half_index + bin_index];
                    end
                end

                assign count[4*half_index + bin_index] = value;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            half  <= 1'b0;
            first <= 1'b1;
        end else if (port_valid) begin
            half  <= half ^ port_last;
            first <= port_last;
        end
    end

    // -----------------------------------------------------------------------
    // Published counts
    // -----------------------------------------------------------------------

    // A half's published counts stop following the writer while a window or
    // its truncation count still uses them, because the next event into the
    // half may start two cycles before the window's last read.
    reg [7:0] published [0:7];

    always @(posedge clk) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            if (reset) begin
                published[entry]      <= 8'd0;
                event_nonempty[entry] <= 1'b0;
            end else if (!count_hold[entry / 4]) begin
                published[entry]      <= count_next[entry];
                event_nonempty[entry] <= (count_next[entry] != 8'd0);
            end
        end
    end

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : publish
            assign event_count[8*index +: 8] = published[index];
            assign event_nonempty_next[index] = count_hold[index / 4] ? event_nonempty[index]
                                                                     : (count_next[index] != 8'd0);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Stage register and macro write
    // -----------------------------------------------------------------------

    reg        stage_valid;
    reg        stage_half;
    reg [1:0]  stage_bin;
    reg [6:0]  stage_slot;
    reg [31:0] stage_data;

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= write;
        end
    end

    // The stub word and its address sit apart, beside the macros' data and
    // address pins, so each bank has a gate of its own.
    wire stage_clk;
    wire address_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gated_clk   (address_clk)
    );

    always @(posedge stage_clk) begin
        if (write) begin
            stage_data <= port_data;
        end
    end

    always @(posedge address_clk) begin
        if (write) begin
            stage_half <= half;
            stage_bin  <= bin;
            stage_slot <= slot[6:0];
        end
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : enable
            assign write_enable[index] = stage_valid & (stage_bin == index);
        end
    endgenerate

    assign write_address = {stage_half, stage_slot[6:1]};
    assign write_data    = {stage_data, stage_data};
    assign write_mask    = stage_slot[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // -----------------------------------------------------------------------
    // Event ends and ready
    // -----------------------------------------------------------------------

    // Setting an end flag wins over clearing it, since a short event may end
    // in a half on the edge on which the half's window closes.
    wire [1:0] ended_next;

    generate
        for (index = 0; index < 2; index = index + 1) begin : ends
            assign ended_next[index] = (half_ended[index] & ~half_clear[index])
                                     | (port_ending & (half == index));
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            half_ended <= 2'b00;
        end else begin
            half_ended <= ended_next;
        end
    end

    // Ready is registered, so it looks ahead to the half of the word that
    // would be taken on the edge after next.
    wire next_half = half_after ^ (accept & stub_last);

    always @(posedge clk) begin
        if (reset) begin
            stub_ready <= 1'b0;
        end else begin
            stub_ready <= ~ended_next[next_half] | half_release[next_half];
        end
    end

    // -----------------------------------------------------------------------
    // Dropped stubs
    // -----------------------------------------------------------------------

    wire drop_clk;

    clock_gate u_drop_gate (
        .clk         (clk),
        .enable      (reset | drop),
        .test_enable (test_enable),
        .gated_clk   (drop_clk)
    );

    always @(posedge drop_clk) begin
        if (reset) begin
            drop_count <= 16'd0;
        end else if (drop && drop_count != 16'hFFFF) begin
            drop_count <= drop_count + 16'd1;
        end
    end

endmodule
