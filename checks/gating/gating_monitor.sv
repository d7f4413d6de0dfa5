// ===========================================================================
// gating_monitor.sv : clock gate activity bound to every gate
// ===========================================================================

package gating_window;

    // Both flags change on a falling core edge only, so that no rising edge
    // of a gate's clock races them.
    bit counting;
    bit shifting;

endpackage

// ===========================================================================
// Reset release
// ===========================================================================

// Cycles count once both synchronized resets are low, because a gate that
// opens during reset (the configuration registers' gates) would otherwise
// look used in a run that never writes its register.
module gating_reset_watch (
    input clk_core,
    input reset_core,
    input reset_fabric
);

    initial
        $display("gating: block %m");

    always @(negedge clk_core)
        gating_window::counting = reset_core === 1'b0 && reset_fabric === 1'b0;

endmodule

// ===========================================================================
// Gate monitor
// ===========================================================================

module gating_monitor (
    input clk,
    input enable,
    input test_enable,
    input gated_clk
);

    longint cycles;
    longint enabled_cycles;
    longint unknown_cycles;
    longint shift_clk_edges;
    longint shift_gated_edges;

    initial begin
        cycles            = 0;
        enabled_cycles    = 0;
        unknown_cycles    = 0;
        shift_clk_edges   = 0;
        shift_gated_edges = 0;
        $display("gating: bound %m");
    end

    // Enable as the gate's latch takes it at the rising edge
    always @(posedge clk)
        if (gating_window::counting) begin
            cycles++;
            if (enable === 1'b1)
                enabled_cycles++;
            else if (enable !== 1'b0)
                unknown_cycles++;
        end

    // Only edges that end at a known 1 count, so that an unknown gated clock
    // is not taken for a clock that follows.
    always @(posedge clk)
        if (gating_window::shifting && clk === 1'b1)
            shift_clk_edges++;

    always @(posedge gated_clk)
        if (gating_window::shifting && gated_clk === 1'b1)
            shift_gated_edges++;

    final
        $display("gating: gate %m cycles %0d enabled %0d unknown %0d shift_clk %0d shift_gated %0d",
                 cycles, enabled_cycles, unknown_cycles, shift_clk_edges, shift_gated_edges);

endmodule

// ===========================================================================
// Binding
// ===========================================================================

bind windlass_tc gating_reset_watch u_gating_reset_watch (
    .clk_core     (clk_core),
    .reset_core   (reset_core),
    .reset_fabric (reset_fabric)
);

bind clock_gate gating_monitor u_gating_monitor (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
);
