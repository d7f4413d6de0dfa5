// ===========================================================================
// reset_sync.v : two-flop reset synchronizer
// ===========================================================================

module reset_sync (
    input  clk,
    input  reset_n,
    output reset
);

    reg first_stage;
    reg second_stage;

    // The only asynchronous flip-flops in the block. Assertion passes at once,
    // release waits for two edges of the domain's own clock.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage  <= 1'b1;
            second_stage <= 1'b1;
        end else begin
            first_stage  <= 1'b0;
            second_stage <= first_stage;
        end
    end

    assign reset = second_stage;

endmodule
