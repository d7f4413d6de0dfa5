// ===========================================================================
// gating_shift_tb.sv : clock gates held open by scan_en
// ===========================================================================

module gating_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PERIOD_NS    = 10.0;
    localparam int  RESET_CYCLES = 4;
    localparam int  SETTLE       = 8;
    localparam int  SHIFT_CYCLES = 200;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic clk_core;
    logic clk_fabric;
    logic rst_core_n;
    logic rst_fabric_n;

    windlass_tc dut (
        .clk_core         (clk_core),
        .clk_fabric       (clk_fabric),
        .rst_core_n       (rst_core_n),
        .rst_fabric_n     (rst_fabric_n),
        .stub_inner_data  (32'h0),
        .stub_inner_valid (1'b0),
        .stub_inner_last  (1'b0),
        .stub_inner_ready (),
        .stub_outer_data  (32'h0),
        .stub_outer_valid (1'b0),
        .stub_outer_last  (1'b0),
        .stub_outer_ready (),
        .proj0_data       (),
        .proj0_valid      (),
        .proj0_ready      (1'b1),
        .proj1_data       (),
        .proj1_valid      (),
        .proj1_ready      (1'b1),
        .proj2_data       (),
        .proj2_valid      (),
        .proj2_ready      (1'b1),
        .proj3_data       (),
        .proj3_valid      (),
        .proj3_ready      (1'b1),
        .tpar_data        (),
        .tpar_valid       (),
        .tpar_ready       (1'b1),
        .ahb_hsel         (1'b0),
        .ahb_haddr        (16'h0),
        .ahb_htrans       (2'b00),
        .ahb_hwrite       (1'b0),
        .ahb_hsize        (3'b010),
        .ahb_hburst       (3'b000),
        .ahb_hprot        (4'b0011),
        .ahb_hmastlock    (1'b0),
        .ahb_hwdata       (32'h0),
        .ahb_hready       (1'b1),
        .ahb_hrdata       (),
        .ahb_hreadyout    (),
        .ahb_hresp        (),
        .scan_en          (1'b1),
        .scan_in          (16'h0),
        .scan_out         ()
    );

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // Both clocks run together at the shift period, as in scan shift.
    initial begin
        clk_core   = 1'b0;
        clk_fabric = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk_core   = ~clk_core;
            clk_fabric = ~clk_fabric;
        end
    end

    // Resets and the window change on falling edges only
    initial begin
        rst_core_n   = 1'b0;
        rst_fabric_n = 1'b0;
        gating_window::shifting = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk_core);
        rst_core_n   = 1'b1;
        rst_fabric_n = 1'b1;
        repeat (SETTLE) @(negedge clk_core);

        gating_window::shifting = 1'b1;
        repeat (SHIFT_CYCLES) @(negedge clk_core);
        gating_window::shifting = 1'b0;

        $display("gating: shift window of %0d cycles with scan_en high", SHIFT_CYCLES);
        $finish;
    end

endmodule
