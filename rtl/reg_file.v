// ===========================================================================
// reg_file.v : core registers, counters and table access
// ===========================================================================

module reg_file #(
    parameter LANES = 4
) (
    input                     clk,
    input                     reset,
    input                     scan_en,

    // Register bridge
    input                     access_valid,
    input                     access_write,
    input      [15:2]         access_address,
    input      [31:0]         access_write_data,
    output reg                response_valid,
    output reg [31:0]         response_data,
    output reg                response_error,

    // Control and status
    output reg                run,
    input                     idle,
    input                     window,

    // Configuration
    output reg [13:0]         dphi_max,
    output reg [11:0]         radius_inner,
    output reg [11:0]         radius_outer,
    output     [47:0]         radius_proj,

    // Counters
    input      [15:0]         drop_inner,
    input      [15:0]         drop_outer,
    input      [15:0]         events,
    input      [15:0]         tracklets,
    input      [16*LANES-1:0] trunc,

    // Calculator tables
    output                    calc_table_write,
    output                    calc_table_select,
    output     [6:0]          calc_table_address,
    output     [16:0]         calc_table_write_data,
    input      [16:0]         calc_table_read_data,

    // Bin tables
    output     [3:0]          table_access,
    output                    table_write,
    output     [7:0]          table_address,
    output     [63:0]         table_write_data,
    input      [255:0]        table_read_data
);

    // -----------------------------------------------------------------------
    // Decode
    // -----------------------------------------------------------------------

    wire [5:0] offset = access_address[7:2];

    wire core_page  = (access_address[15:8] == 8'h01);
    wire recip_hit  = (access_address[15:8] == 8'h04);
    wire corr_hit   = (access_address[15:9] == 7'h04);
    wire table_hit  = (access_address[15:13] == 3'b010);

    wire control_hit      = core_page & (offset == 6'd0);
    wire status_hit       = core_page & (offset == 6'd1);
    wire dphi_hit         = core_page & (offset == 6'd2);
    wire radius_inner_hit = core_page & (offset == 6'd4);
    wire radius_outer_hit = core_page & (offset == 6'd5);
    wire radius_proj_hit  = core_page & (offset[5:2] == 4'b0010);
    wire counter_hit      = core_page & (offset[5:2] == 4'b0100);
    wire trunc_hit        = core_page & (offset[5:2] == 4'b0101);

    wire config_hit = dphi_hit | radius_inner_hit | radius_outer_hit | radius_proj_hit;
    wire gated_hit  = config_hit | recip_hit | corr_hit | table_hit;
    wire mapped     = control_hit | status_hit | counter_hit | trunc_hit | gated_hit;

    // Tables, radii and DPHI_MAX are reached only while no window can open
    // and nothing is in flight.
    wire allowed = ~run & idle;
    wire error   = ~mapped | (gated_hit & ~allowed);

    wire write_strobe = access_valid & access_write & ~error;

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            run <= 1'b0;
        end else if (write_strobe && control_hit) begin
            run <= access_write_data[0];
        end
    end

    // -----------------------------------------------------------------------
    // Configuration registers
    // -----------------------------------------------------------------------

    // Each register has its own clock gate, opened for a write and during
    // reset, so the flip-flops need no enable multiplexer.
    wire [6:0] config_load;
    wire [6:0] config_clk;

    assign config_load[0] = reset | (write_strobe & dphi_hit);
    assign config_load[1] = reset | (write_strobe & radius_inner_hit);
    assign config_load[2] = reset | (write_strobe & radius_outer_hit);

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : proj_load
            assign config_load[3+index] = reset | (write_strobe & radius_proj_hit & (offset[1:0] == index));
        end

        for (index = 0; index < 7; index = index + 1) begin : config_gate
            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (config_load[index]),
                .test_enable (scan_en),
                .gated_clk   (config_clk[index])
            );
        end
    endgenerate

    wire [13:0] config_data = reset ? 14'd0 : access_write_data[13:0];

    always @(posedge config_clk[0]) begin
        dphi_max <= config_data[13:0];
    end

    always @(posedge config_clk[1]) begin
        radius_inner <= config_data[11:0];
    end

    always @(posedge config_clk[2]) begin
        radius_outer <= config_data[11:0];
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : proj_radius
            reg [11:0] value;

            always @(posedge config_clk[3+index]) begin
                value <= config_data[11:0];
            end

            assign radius_proj[12*index+11:12*index] = value;
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Calculator tables
    // -----------------------------------------------------------------------

    // RECIP entries sit at 0x400 + 4i and CORR at 0x800 + 128j + 4i, so
    // address bits 8:2 give the calculator's table address for both.
    assign calc_table_write      = write_strobe & (recip_hit | corr_hit);
    assign calc_table_select     = corr_hit;
    assign calc_table_address    = access_address[8:2];
    assign calc_table_write_data = access_write_data[16:0];

    // -----------------------------------------------------------------------
    // Bin tables
    // -----------------------------------------------------------------------

    reg [31:0] staged_low_word;

    wire       high_word    = access_address[2];
    wire [1:0] table_number = access_address[12:11];

    // A low-word write goes only to the staging register. The macro is
    // reached by reads and by high-word writes.
    wire table_start      = access_valid & table_hit & allowed & (~access_write | high_word);
    wire table_read_start = table_start & ~access_write;

    wire staging     = write_strobe & table_hit & ~high_word;
    wire staging_clk;

    clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (staging),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always @(posedge staging_clk) begin
        if (staging) begin
            staged_low_word <= access_write_data;
        end
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : table_port
            assign table_access[index] = table_start & (table_number == index);
        end
    endgenerate

    assign table_write      = access_write;
    assign table_address    = access_address[10:3];
    assign table_write_data = {access_write_data, staged_low_word};

    // -----------------------------------------------------------------------
    // Read values
    // -----------------------------------------------------------------------

    reg [15:0] trunc_value;
    reg [31:0] register_value;

    integer lane;

    always @(*) begin
        trunc_value = 16'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (offset[1:0] == lane[1:0]) begin
                trunc_value = trunc[16*lane +: 16];
            end
        end
    end

    always @(*) begin
        register_value = 32'd0;
        case (1'b1)
            control_hit:      register_value = {31'd0, run};
            status_hit:       register_value = {30'd0, window, idle};
            dphi_hit:         register_value = {18'd0, dphi_max};
            radius_inner_hit: register_value = {20'd0, radius_inner};
            radius_outer_hit: register_value = {20'd0, radius_outer};
            radius_proj_hit:  register_value = {20'd0, radius_proj[12*offset[1:0] +: 12]};
            trunc_hit:        register_value = {16'd0, trunc_value};
            recip_hit:        register_value = {15'd0, calc_table_read_data};
            corr_hit:         register_value = {24'd0, calc_table_read_data[7:0]};
            counter_hit: begin
                case (offset[1:0])
                    2'd0:    register_value = {16'd0, drop_inner};
                    2'd1:    register_value = {16'd0, drop_outer};
                    2'd2:    register_value = {16'd0, events};
                    default: register_value = {16'd0, tracklets};
                endcase
            end
            default:          register_value = 32'd0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Response
    // -----------------------------------------------------------------------

    // Registers answer in the cycle after the access. A bin table read
    // answers three cycles later: the macro is read, its word is captured
    // beside each table, and the response takes it a cycle after that. The
    // capture and the word select are then two cycles old when the response
    // loads, which lets the long run from the tables to this mux take two
    // cycles (a multicycle path in the constraints).
    reg       table_read_pending;
    reg       table_read_captured;
    reg       table_read_settled;
    reg [2:0] table_word_select;

    always @(posedge clk) begin
        if (reset) begin
            response_valid      <= 1'b0;
            table_read_pending  <= 1'b0;
            table_read_captured <= 1'b0;
            table_read_settled  <= 1'b0;
        end else begin
            response_valid      <= (access_valid & ~table_read_start) | table_read_settled;
            table_read_pending  <= table_read_start;
            table_read_captured <= table_read_pending;
            table_read_settled  <= table_read_captured;
        end
    end

    // Read-back capture
    wire [127:0] table_capture;

    genvar number;
    generate
        for (number = 0; number < 4; number = number + 1) begin : capture
            reg [31:0] word;
            wire       capture_clk;

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (table_read_pending),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                if (table_read_pending) begin
                    word <= table_word_select[0] ? table_read_data[64*number + 32 +: 32]
                                                 : table_read_data[64*number +: 32];
                end
            end

            assign table_capture[32*number +: 32] = word;
        end
    endgenerate

    wire response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (access_valid | table_read_settled),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        if (access_valid) begin
            response_data     <= register_value;
            response_error    <= error;
            table_word_select <= {table_number, high_word};
        end else if (table_read_settled) begin
            response_data <= table_capture[32*table_word_select[2:1] +: 32];
        end
    end

endmodule
