// ===========================================================================
// sync_bit.v : two-flop synchronizer for one level signal
// ===========================================================================

module sync_bit (
    input  clk,
    input  data_in,
    output data_out
);

    reg first_stage;
    reg second_stage;

    // No reset, so that nothing but the foreign signal reaches the first
    // stage. Its users wait two edges after their own reset before they
    // trust a sample.
    always @(posedge clk) begin
        first_stage  <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
