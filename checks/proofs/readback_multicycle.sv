// ===========================================================================
// readback_multicycle.sv : bin table read-back two-cycle path proof harness
// ===========================================================================

module readback_multicycle (
    input          reset,
    input          scan_en,

    // Fabric side of the register bridge
    input          req,
    input          core_ready_seen,
    input  [15:2]  hold_address,
    input          hold_write,
    input  [31:0]  hold_write_data,

    // Rest of the block
    input          idle,
    input          window,
    input  [15:0]  drop_inner,
    input  [15:0]  drop_outer,
    input  [15:0]  events,
    input  [15:0]  tracklets,
    input  [63:0]  trunc,
    input  [16:0]  calc_table_read_data,
    input  [255:0] table_read_data
);

    // =======================================================================
    // Clock
    // =======================================================================

    // The clock toggles on every step of the formal global clock, so that
    // each clock gate's latch is open for one step before the rising edge.
    (* gclk *) wire step;

    reg clk = 1'b0;

    always @(posedge step)
        clk <= ~clk;

    // =======================================================================
    // Design
    // =======================================================================

    wire        access_valid;
    wire [15:2] access_address;
    wire        access_write;
    wire [31:0] access_write_data;
    wire        response_valid;
    wire [31:0] response_data;
    wire        response_error;

    reg_bridge_core u_bridge_core (
        .clk               (clk),
        .reset             (reset),
        .req               (req),
        .core_ready_seen   (core_ready_seen),
        .hold_address      (hold_address),
        .hold_write        (hold_write),
        .hold_write_data   (hold_write_data),
        .ack               (),
        .core_ready        (),
        .read_data_hold    (),
        .error_hold        (),
        .access_valid      (access_valid),
        .access_address    (access_address),
        .access_write      (access_write),
        .access_write_data (access_write_data),
        .response_valid    (response_valid),
        .response_data     (response_data),
        .response_error    (response_error)
    );

    reg_file #(
        .LANES (4)
    ) u_reg_file (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .access_valid          (access_valid),
        .access_write          (access_write),
        .access_address        (access_address),
        .access_write_data     (access_write_data),
        .response_valid        (response_valid),
        .response_data         (response_data),
        .response_error        (response_error),
        .run                   (),
        .idle                  (idle),
        .window                (window),
        .dphi_max              (),
        .radius_inner          (),
        .radius_outer          (),
        .radius_proj           (),
        .drop_inner            (drop_inner),
        .drop_outer            (drop_outer),
        .events                (events),
        .tracklets             (tracklets),
        .trunc                 (trunc),
        .calc_table_write      (),
        .calc_table_select     (),
        .calc_table_address    (),
        .calc_table_write_data (),
        .calc_table_read_data  (calc_table_read_data),
        .table_access          (),
        .table_write           (),
        .table_address         (),
        .table_write_data      (),
        .table_read_data       (table_read_data)
    );

    // =======================================================================
    // Start from a reset
    // =======================================================================

    // edges: core edges since the first, saturating at 2
    reg [1:0] edges = 2'd0;

    always @(posedge clk)
        if (edges != 2'd2)
            edges <= edges + 2'd1;

    always @(*)
        if (edges == 2'd0)
            assume (reset);

    // =======================================================================
    // Names inside the register file
    // =======================================================================

    wire        pending        = u_reg_file.table_read_pending;
    wire        settled        = u_reg_file.table_read_settled;
    wire [2:0]  word_select    = u_reg_file.table_word_select;
    wire [31:0] selected_word  = u_reg_file.table_capture[32*word_select[2:1] +: 32];

    // The edge at which the response takes the selected capture word, as
    // the register file's response block is written
    wire        table_response = settled & ~access_valid;

    // =======================================================================
    // Path history
    // =======================================================================

    // source_loaded: a capture word or the word select was loaded at the last edge
    // source_loaded_before: the same, one edge earlier
    reg        source_loaded;
    reg        source_loaded_before;
    reg        access_before;
    reg [31:0] response_before;
    reg [31:0] selected_before;

    always @(posedge clk) begin
        source_loaded        <= pending | access_valid;
        source_loaded_before <= source_loaded;
        access_before        <= access_valid;
        response_before      <= response_data;
        selected_before      <= selected_word;
    end

    // =======================================================================
    // Two-cycle path
    // =======================================================================

    always @(*) begin
        // At an edge at which the response takes the capture, neither source
        // was loaded at the edge before.
        if (edges != 2'd0)
            if (table_response)
                two_cycle_source: assert (!source_loaded);

        // The same rule without the register file's load condition: any
        // change of the response after a cycle without an access is the
        // selected capture word, and its sources were not loaded at the edge
        // before. Table data are free, so a load from fresh sources can
        // always be given a new value.
        if (edges == 2'd2)
            if (!access_before && response_data != response_before)
                two_cycle_response: assert (response_data == selected_before && !source_loaded_before);
    end

    // =======================================================================
    // Reached states
    // =======================================================================

    // A table read is answered, and a reset meets a table response.
    always @(*) begin
        if (edges == 2'd2) begin
            table_read_answered: cover (!access_before && response_data != response_before);
            reset_at_response: cover (table_response && reset);
        end
    end

endmodule
