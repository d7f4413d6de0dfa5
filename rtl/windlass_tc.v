// ===========================================================================
// windlass_tc.v : tracklet seeding and projection engine
// ===========================================================================

module windlass_tc #(
    parameter LANES = 4
) (
    // Clocks and resets
    input         clk_core,
    input         clk_fabric,
    input         rst_core_n,
    input         rst_fabric_n,

    // Stub streams
    input  [31:0] stub_inner_data,
    input         stub_inner_valid,
    input         stub_inner_last,
    output        stub_inner_ready,
    input  [31:0] stub_outer_data,
    input         stub_outer_valid,
    input         stub_outer_last,
    output        stub_outer_ready,

    // Projection streams
    output [45:0] proj0_data,
    output        proj0_valid,
    input         proj0_ready,
    output [45:0] proj1_data,
    output        proj1_valid,
    input         proj1_ready,
    output [45:0] proj2_data,
    output        proj2_valid,
    input         proj2_ready,
    output [45:0] proj3_data,
    output        proj3_valid,
    input         proj3_ready,

    // Tracklet parameter stream
    output [63:0] tpar_data,
    output        tpar_valid,
    input         tpar_ready,

    // AHB-Lite slave
    input         ahb_hsel,
    input  [15:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [2:0]  ahb_hburst,
    input  [3:0]  ahb_hprot,
    input         ahb_hmastlock,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output [31:0] ahb_hrdata,
    output        ahb_hreadyout,
    output        ahb_hresp,

    // Scan
    input         scan_en,
    input  [15:0] scan_in,
    output [15:0] scan_out
);

    // Scan chains are stitched after placement. ahb_hburst, ahb_hprot and
    // ahb_hmastlock are not used by this slave.
    assign scan_out = 16'd0;

    // =======================================================================
    // Resets
    // =======================================================================

    wire reset_core;
    wire reset_fabric;

    reset_sync u_reset_sync_core (
        .clk     (clk_core),
        .reset_n (rst_core_n),
        .reset   (reset_core)
    );

    reset_sync u_reset_sync_fabric (
        .clk     (clk_fabric),
        .reset_n (rst_fabric_n),
        .reset   (reset_fabric)
    );

    // =======================================================================
    // AHB slave and register bridge
    // =======================================================================

    wire        bridge_idle;
    wire        bridge_core_ready;
    wire        bridge_fabric_ready;
    wire        fabric_access_start;
    wire [15:2] fabric_access_address;
    wire        fabric_access_write;
    wire [31:0] fabric_access_write_data;
    wire        fabric_access_done;
    wire        fabric_access_error;
    wire [31:0] fabric_access_read_data;

    ahb_slave u_ahb_slave (
        .clk               (clk_fabric),
        .reset             (reset_fabric),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .bridge_idle       (bridge_idle),
        .core_ready        (bridge_core_ready),
        .fabric_ready      (bridge_fabric_ready),
        .access_start      (fabric_access_start),
        .access_address    (fabric_access_address),
        .access_write      (fabric_access_write),
        .access_write_data (fabric_access_write_data),
        .access_done       (fabric_access_done),
        .access_error      (fabric_access_error),
        .access_read_data  (fabric_access_read_data)
    );

    wire        bridge_req;
    wire [15:2] bridge_hold_address;
    wire        bridge_hold_write;
    wire [31:0] bridge_hold_write_data;
    wire        bridge_ack;
    wire        bridge_core_ready_flag;
    wire [31:0] bridge_read_data_hold;
    wire        bridge_error_hold;

    reg_bridge_fabric u_bridge_fabric (
        .clk               (clk_fabric),
        .reset             (reset_fabric),
        .access_start      (fabric_access_start),
        .access_address    (fabric_access_address),
        .access_write      (fabric_access_write),
        .access_write_data (fabric_access_write_data),
        .access_done       (fabric_access_done),
        .access_error      (fabric_access_error),
        .access_read_data  (fabric_access_read_data),
        .idle              (bridge_idle),
        .core_ready        (bridge_core_ready),
        .fabric_ready      (bridge_fabric_ready),
        .req               (bridge_req),
        .hold_address      (bridge_hold_address),
        .hold_write        (bridge_hold_write),
        .hold_write_data   (bridge_hold_write_data),
        .ack               (bridge_ack),
        .core_ready_flag   (bridge_core_ready_flag),
        .core_read_data    (bridge_read_data_hold),
        .core_error        (bridge_error_hold)
    );

    wire        core_access_valid;
    wire [15:2] core_access_address;
    wire        core_access_write;
    wire [31:0] core_access_write_data;
    wire        core_response_valid;
    wire [31:0] core_response_data;
    wire        core_response_error;

    reg_bridge_core u_bridge_core (
        .clk               (clk_core),
        .reset             (reset_core),
        .req               (bridge_req),
        .core_ready_seen   (bridge_core_ready),
        .hold_address      (bridge_hold_address),
        .hold_write        (bridge_hold_write),
        .hold_write_data   (bridge_hold_write_data),
        .ack               (bridge_ack),
        .core_ready        (bridge_core_ready_flag),
        .read_data_hold    (bridge_read_data_hold),
        .error_hold        (bridge_error_hold),
        .access_valid      (core_access_valid),
        .access_address    (core_access_address),
        .access_write      (core_access_write),
        .access_write_data (core_access_write_data),
        .response_valid    (core_response_valid),
        .response_data     (core_response_data),
        .response_error    (core_response_error)
    );

    // =======================================================================
    // Register file
    // =======================================================================

    wire                run;
    wire                idle;
    wire                window_read;
    wire [13:0]         dphi_max;
    wire [11:0]         radius_inner;
    wire [11:0]         radius_outer;
    wire [47:0]         radius_proj;
    wire [15:0]         drop_inner;
    wire [15:0]         drop_outer;
    wire [15:0]         events;
    wire [15:0]         tracklets;
    wire [16*LANES-1:0] trunc;

    wire        calc_table_write;
    wire        calc_table_select;
    wire [6:0]  calc_table_address;
    wire [16:0] calc_table_write_data;
    wire [16:0] calc_table_read_data;

    wire [3:0]   register_table_access;
    wire         register_table_write;
    wire [7:0]   register_table_address;
    wire [63:0]  register_table_write_data;
    wire [255:0] table_read_data;

    reg_file #(
        .LANES (LANES)
    ) u_reg_file (
        .clk                   (clk_core),
        .reset                 (reset_core),
        .scan_en               (scan_en),
        .access_valid          (core_access_valid),
        .access_write          (core_access_write),
        .access_address        (core_access_address),
        .access_write_data     (core_access_write_data),
        .response_valid        (core_response_valid),
        .response_data         (core_response_data),
        .response_error        (core_response_error),
        .run                   (run),
        .idle                  (idle),
        .window                (window_read),
        .dphi_max              (dphi_max),
        .radius_inner          (radius_inner),
        .radius_outer          (radius_outer),
        .radius_proj           (radius_proj),
        .drop_inner            (drop_inner),
        .drop_outer            (drop_outer),
        .events                (events),
        .tracklets             (tracklets),
        .trunc                 (trunc),
        .calc_table_write      (calc_table_write),
        .calc_table_select     (calc_table_select),
        .calc_table_address    (calc_table_address),
        .calc_table_write_data (calc_table_write_data),
        .calc_table_read_data  (calc_table_read_data),
        .table_access          (register_table_access),
        .table_write           (register_table_write),
        .table_address         (register_table_address),
        .table_write_data      (register_table_write_data),
        .table_read_data       (table_read_data)
    );

    // =======================================================================
    // Stub writer and event sequencer
    // =======================================================================

    wire [1:0] half_release;
    wire [1:0] half_clear;
    wire [1:0] count_hold;
    wire [1:0] half_complete;

    wire       lookup_valid;
    wire       lookup_half;
    wire [1:0] lookup_bin;
    wire [6:0] lookup_slot;
    wire [7:0] lookup_address;

    wire [3:0]  inner_write_enable;
    wire [6:0]  inner_write_address;
    wire [63:0] inner_write_data;
    wire [63:0] inner_write_mask;
    wire [3:0]  outer_write_enable;
    wire [6:0]  outer_write_address;
    wire [63:0] outer_write_data;
    wire [63:0] outer_write_mask;
    wire [63:0] inner_count;
    wire [63:0] outer_count;
    wire [7:0]  outer_nonempty;
    wire [7:0]  outer_nonempty_next;

    stub_writer u_stub_writer (
        .clk                 (clk_core),
        .reset               (reset_core),
        .test_enable         (scan_en),
        .stub_inner_data     (stub_inner_data),
        .stub_inner_valid    (stub_inner_valid),
        .stub_inner_last     (stub_inner_last),
        .stub_inner_ready    (stub_inner_ready),
        .stub_outer_data     (stub_outer_data),
        .stub_outer_valid    (stub_outer_valid),
        .stub_outer_last     (stub_outer_last),
        .stub_outer_ready    (stub_outer_ready),
        .half_release        (half_release),
        .half_clear          (half_clear),
        .count_hold          (count_hold),
        .half_complete       (half_complete),
        .lookup_valid        (lookup_valid),
        .lookup_half         (lookup_half),
        .lookup_bin          (lookup_bin),
        .lookup_slot         (lookup_slot),
        .lookup_address      (lookup_address),
        .inner_write_enable  (inner_write_enable),
        .inner_write_address (inner_write_address),
        .inner_write_data    (inner_write_data),
        .inner_write_mask    (inner_write_mask),
        .outer_write_enable  (outer_write_enable),
        .outer_write_address (outer_write_address),
        .outer_write_data    (outer_write_data),
        .outer_write_mask    (outer_write_mask),
        .inner_count         (inner_count),
        .outer_count         (outer_count),
        .outer_nonempty      (outer_nonempty),
        .outer_nonempty_next (outer_nonempty_next),
        .drop_inner          (drop_inner),
        .drop_outer          (drop_outer)
    );

    wire [LANES-1:0]   lane_done;
    wire [LANES-1:0]   lane_idle;
    wire [2*LANES-1:0] lane_half_busy;
    wire [7:0]         tag_free;
    wire               arbiter_empty;
    wire               calc_empty;

    wire       window_opening;
    wire       opening_half;
    wire       window_half;
    wire [2:0] window_tag;
    wire       window_start;
    wire       window_final;

    event_sequencer #(
        .LANES (LANES)
    ) u_event_sequencer (
        .clk            (clk_core),
        .reset          (reset_core),
        .test_enable    (scan_en),
        .run            (run),
        .half_complete  (half_complete),
        .half_release   (half_release),
        .half_clear     (half_clear),
        .count_hold     (count_hold),
        .lane_done      (lane_done),
        .lane_idle      (lane_idle),
        .lane_half_busy (lane_half_busy),
        .tag_free       (tag_free),
        .arbiter_empty  (arbiter_empty),
        .calc_empty     (calc_empty),
        .window_opening (window_opening),
        .opening_half   (opening_half),
        .window_read    (window_read),
        .window_half    (window_half),
        .window_tag     (window_tag),
        .window_start   (window_start),
        .window_final   (window_final),
        .idle           (idle),
        .events         (events)
    );

    // =======================================================================
    // Stub bins and bin tables
    // =======================================================================

    // Inner bin b and its table are read by lane b mod LANES. The register
    // file takes a table's port only in the cycle of its own access, which
    // can only come while run is clear and the lanes are idle.
    wire [4*LANES-1:0]   lane_inner_read_enable;
    wire [28*LANES-1:0]  lane_inner_read_address;
    wire [4*LANES-1:0]   lane_table_enable;
    wire [32*LANES-1:0]  lane_table_address;

    wire [3:0]   inner_read_enable;
    wire [27:0]  inner_read_address;
    wire [255:0] inner_read_data;
    wire [3:0]   table_enable;
    wire [31:0]  table_address;
    wire [3:0]   outer_read_enable;
    wire [27:0]  outer_read_address;
    wire [255:0] outer_read_data;

    genvar bin;
    generate
        for (bin = 0; bin < 4; bin = bin + 1) begin : bin_port
            localparam SERVING = bin % LANES;

            assign inner_read_enable[bin]         = lane_inner_read_enable[4*SERVING + bin];
            assign inner_read_address[7*bin +: 7] = lane_inner_read_address[28*SERVING + 7*bin +: 7];

            assign table_enable[bin]         = register_table_access[bin] | lane_table_enable[4*SERVING + bin];
            assign table_address[8*bin +: 8] = register_table_access[bin] ? register_table_address
                                                                          : lane_table_address[32*SERVING + 8*bin +: 8];
        end
    endgenerate


    sram_2p_128x64 u_inner_bin0 (
        .clk           (clk_core),
        .read_enable   (inner_read_enable[0]),
        .read_address  (inner_read_address[6:0]),
        .read_data     (inner_read_data[63:0]),
        .write_enable  (inner_write_enable[0]),
        .write_address (inner_write_address),
        .write_data    (inner_write_data),
        .write_mask    (inner_write_mask)
    );

    sram_2p_128x64 u_inner_bin1 (
        .clk           (clk_core),
        .read_enable   (inner_read_enable[1]),
        .read_address  (inner_read_address[13:7]),
        .read_data     (inner_read_data[127:64]),
        .write_enable  (inner_write_enable[1]),
        .write_address (inner_write_address),
        .write_data    (inner_write_data),
        .write_mask    (inner_write_mask)
    );

    sram_2p_128x64 u_inner_bin2 (
        .clk           (clk_core),
        .read_enable   (inner_read_enable[2]),
        .read_address  (inner_read_address[20:14]),
        .read_data     (inner_read_data[191:128]),
        .write_enable  (inner_write_enable[2]),
        .write_address (inner_write_address),
        .write_data    (inner_write_data),
        .write_mask    (inner_write_mask)
    );

    sram_2p_128x64 u_inner_bin3 (
        .clk           (clk_core),
        .read_enable   (inner_read_enable[3]),
        .read_address  (inner_read_address[27:21]),
        .read_data     (inner_read_data[255:192]),
        .write_enable  (inner_write_enable[3]),
        .write_address (inner_write_address),
        .write_data    (inner_write_data),
        .write_mask    (inner_write_mask)
    );

    sram_2p_128x64 u_outer_bin0 (
        .clk           (clk_core),
        .read_enable   (outer_read_enable[0]),
        .read_address  (outer_read_address[6:0]),
        .read_data     (outer_read_data[63:0]),
        .write_enable  (outer_write_enable[0]),
        .write_address (outer_write_address),
        .write_data    (outer_write_data),
        .write_mask    (outer_write_mask)
    );

    sram_2p_128x64 u_outer_bin1 (
        .clk           (clk_core),
        .read_enable   (outer_read_enable[1]),
        .read_address  (outer_read_address[13:7]),
        .read_data     (outer_read_data[127:64]),
        .write_enable  (outer_write_enable[1]),
        .write_address (outer_write_address),
        .write_data    (outer_write_data),
        .write_mask    (outer_write_mask)
    );

    sram_2p_128x64 u_outer_bin2 (
        .clk           (clk_core),
        .read_enable   (outer_read_enable[2]),
        .read_address  (outer_read_address[20:14]),
        .read_data     (outer_read_data[191:128]),
        .write_enable  (outer_write_enable[2]),
        .write_address (outer_write_address),
        .write_data    (outer_write_data),
        .write_mask    (outer_write_mask)
    );

    sram_2p_128x64 u_outer_bin3 (
        .clk           (clk_core),
        .read_enable   (outer_read_enable[3]),
        .read_address  (outer_read_address[27:21]),
        .read_data     (outer_read_data[255:192]),
        .write_enable  (outer_write_enable[3]),
        .write_address (outer_write_address),
        .write_data    (outer_write_data),
        .write_mask    (outer_write_mask)
    );

    sram_1p_256x64 u_bin_table0 (
        .clk          (clk_core),
        .enable       (table_enable[0]),
        .write_enable (register_table_access[0] & register_table_write),
        .address      (table_address[7:0]),
        .write_data   (register_table_write_data),
        .read_data    (table_read_data[63:0])
    );

    sram_1p_256x64 u_bin_table1 (
        .clk          (clk_core),
        .enable       (table_enable[1]),
        .write_enable (register_table_access[1] & register_table_write),
        .address      (table_address[15:8]),
        .write_data   (register_table_write_data),
        .read_data    (table_read_data[127:64])
    );

    sram_1p_256x64 u_bin_table2 (
        .clk          (clk_core),
        .enable       (table_enable[2]),
        .write_enable (register_table_access[2] & register_table_write),
        .address      (table_address[23:16]),
        .write_data   (register_table_write_data),
        .read_data    (table_read_data[191:128])
    );

    sram_1p_256x64 u_bin_table3 (
        .clk          (clk_core),
        .enable       (table_enable[3]),
        .write_enable (register_table_access[3] & register_table_write),
        .address      (table_address[31:24]),
        .write_data   (register_table_write_data),
        .read_data    (table_read_data[255:192])
    );

    // =======================================================================
    // Lanes and outer crossbar
    // =======================================================================

    wire [LANES-1:0]    request_valid;
    wire [2*LANES-1:0]  request_bin;
    wire [6*LANES-1:0]  request_word;
    wire [LANES-1:0]    grant;
    wire [64*LANES-1:0] lane_outer_data;

    wire [LANES-1:0]    head_valid;
    wire [67*LANES-1:0] head_data;
    wire [LANES-1:0]    head_pop;
    wire [2*LANES-1:0]  push_count;
    wire [3*LANES-1:0]  push_tag;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_slice
            pair_engine #(
                .LANES (LANES),
                .LANE  (lane)
            ) u_lane (
                .clk                 (clk_core),
                .reset               (reset_core),
                .test_enable         (scan_en),
                .run                 (run),
                .dphi_max            (dphi_max),
                .window_opening      (window_opening),
                .opening_half        (opening_half),
                .window_read         (window_read),
                .window_half         (window_half),
                .window_tag          (window_tag),
                .window_final        (window_final),
                .count_hold          (count_hold),
                .lane_done           (lane_done[lane]),
                .lane_idle           (lane_idle[lane]),
                .half_busy           (lane_half_busy[2*lane +: 2]),
                .inner_count         (inner_count),
                .outer_count         (outer_count),
                .outer_nonempty      (outer_nonempty),
                .outer_nonempty_next (outer_nonempty_next),
                .lookup_valid        (lookup_valid),
                .lookup_half         (lookup_half),
                .lookup_bin          (lookup_bin),
                .lookup_slot         (lookup_slot),
                .lookup_address      (lookup_address),
                .inner_write_enable  (inner_write_enable),
                .inner_write_address (inner_write_address),
                .inner_read_enable   (lane_inner_read_enable[4*lane +: 4]),
                .inner_read_address  (lane_inner_read_address[28*lane +: 28]),
                .inner_read_data     (inner_read_data),
                .table_enable        (lane_table_enable[4*lane +: 4]),
                .table_address       (lane_table_address[32*lane +: 32]),
                .table_read_data     (table_read_data),
                .request_valid       (request_valid[lane]),
                .request_bin         (request_bin[2*lane +: 2]),
                .request_word        (request_word[6*lane +: 6]),
                .grant               (grant[lane]),
                .outer_data          (lane_outer_data[64*lane +: 64]),
                .head_valid          (head_valid[lane]),
                .head_data           (head_data[67*lane +: 67]),
                .head_pop            (head_pop[lane]),
                .push_count          (push_count[2*lane +: 2]),
                .push_tag            (push_tag[3*lane +: 3]),
                .trunc_count         (trunc[16*lane +: 16])
            );
        end
    endgenerate

    outer_crossbar #(
        .LANES (LANES)
    ) u_outer_crossbar (
        .clk                (clk_core),
        .reset              (reset_core),
        .test_enable        (scan_en),
        .window_half        (window_half),
        .request_valid      (request_valid),
        .request_bin        (request_bin),
        .request_word       (request_word),
        .grant              (grant),
        .outer_read_enable  (outer_read_enable),
        .outer_read_address (outer_read_address),
        .outer_read_data    (outer_read_data),
        .lane_outer_data    (lane_outer_data)
    );

    // =======================================================================
    // Lane arbiter, tag tracker and calculator
    // =======================================================================

    wire [3:0]  proj_sent;
    wire        tpar_sent;
    wire [11:0] proj_sent_tag;
    wire [2:0]  tpar_sent_tag;

    wire        calc_in_valid;
    wire [31:0] calc_in_inner;
    wire [31:0] calc_in_outer;
    wire [2:0]  calc_in_tag;
    wire [9:0]  calc_in_index;

    wire         calc_out_valid;
    wire [63:0]  calc_out_tpar;
    wire [3:0]   calc_out_proj_valid;
    wire [183:0] calc_out_proj;

    lane_arbiter #(
        .LANES (LANES)
    ) u_lane_arbiter (
        .clk                 (clk_core),
        .reset               (reset_core),
        .test_enable         (scan_en),
        .head_valid          (head_valid),
        .head_data           (head_data),
        .head_pop            (head_pop),
        .window_start        (window_start),
        .window_tag          (window_tag),
        .calc_out_valid      (calc_out_valid),
        .calc_out_proj_valid (calc_out_proj_valid),
        .proj_sent           (proj_sent),
        .tpar_sent           (tpar_sent),
        .calc_valid          (calc_in_valid),
        .calc_inner          (calc_in_inner),
        .calc_outer          (calc_in_outer),
        .calc_tag            (calc_in_tag),
        .calc_index          (calc_in_index),
        .tracklets           (tracklets),
        .empty               (arbiter_empty)
    );

    tag_tracker #(
        .LANES (LANES)
    ) u_tag_tracker (
        .clk                 (clk_core),
        .reset               (reset_core),
        .test_enable         (scan_en),
        .push_count          (push_count),
        .push_tag            (push_tag),
        .calc_out_valid      (calc_out_valid),
        .calc_out_tag        (calc_out_tpar[63:61]),
        .calc_out_proj_valid (calc_out_proj_valid),
        .sent                ({tpar_sent, proj_sent}),
        .sent_tag            ({tpar_sent_tag, proj_sent_tag}),
        .tag_free            (tag_free)
    );

    tracklet_calc u_tracklet_calc (
        .clk              (clk_core),
        .reset            (reset_core),
        .test_enable      (scan_en),
        .in_valid         (calc_in_valid),
        .in_inner         (calc_in_inner),
        .in_outer         (calc_in_outer),
        .in_tag           (calc_in_tag),
        .in_index         (calc_in_index),
        .radius_inner     (radius_inner),
        .radius_outer     (radius_outer),
        .radius_proj      (radius_proj),
        .table_write      (calc_table_write),
        .table_select     (calc_table_select),
        .table_address    (calc_table_address),
        .table_write_data (calc_table_write_data),
        .table_read_data  (calc_table_read_data),
        .out_valid        (calc_out_valid),
        .out_tpar         (calc_out_tpar),
        .out_proj_valid   (calc_out_proj_valid),
        .out_proj         (calc_out_proj),
        .empty            (calc_empty)
    );

    // =======================================================================
    // Output buffers
    // =======================================================================


    output_buffer #(
        .WIDTH         (46),
        .DEPTH         (32),
        .ADDRESS_WIDTH (5)
    ) u_proj_buffer0 (
        .clk         (clk_core),
        .reset       (reset_core),
        .test_enable (scan_en),
        .in_valid    (calc_out_valid & calc_out_proj_valid[0]),
        .in_data     (calc_out_proj[45:0]),
        .in_update   (calc_out_valid),
        .out_valid   (proj0_valid),
        .out_data    (proj0_data),
        .out_ready   (proj0_ready),
        .sent        (proj_sent[0]),
        .sent_tag    (proj_sent_tag[2:0])
    );

    output_buffer #(
        .WIDTH         (46),
        .DEPTH         (32),
        .ADDRESS_WIDTH (5)
    ) u_proj_buffer1 (
        .clk         (clk_core),
        .reset       (reset_core),
        .test_enable (scan_en),
        .in_valid    (calc_out_valid & calc_out_proj_valid[1]),
        .in_data     (calc_out_proj[91:46]),
        .in_update   (calc_out_valid),
        .out_valid   (proj1_valid),
        .out_data    (proj1_data),
        .out_ready   (proj1_ready),
        .sent        (proj_sent[1]),
        .sent_tag    (proj_sent_tag[5:3])
    );

    output_buffer #(
        .WIDTH         (46),
        .DEPTH         (32),
        .ADDRESS_WIDTH (5)
    ) u_proj_buffer2 (
        .clk         (clk_core),
        .reset       (reset_core),
        .test_enable (scan_en),
        .in_valid    (calc_out_valid & calc_out_proj_valid[2]),
        .in_data     (calc_out_proj[137:92]),
        .in_update   (calc_out_valid),
        .out_valid   (proj2_valid),
        .out_data    (proj2_data),
        .out_ready   (proj2_ready),
        .sent        (proj_sent[2]),
        .sent_tag    (proj_sent_tag[8:6])
    );

    output_buffer #(
        .WIDTH         (46),
        .DEPTH         (32),
        .ADDRESS_WIDTH (5)
    ) u_proj_buffer3 (
        .clk         (clk_core),
        .reset       (reset_core),
        .test_enable (scan_en),
        .in_valid    (calc_out_valid & calc_out_proj_valid[3]),
        .in_data     (calc_out_proj[183:138]),
        .in_update   (calc_out_valid),
        .out_valid   (proj3_valid),
        .out_data    (proj3_data),
        .out_ready   (proj3_ready),
        .sent        (proj_sent[3]),
        .sent_tag    (proj_sent_tag[11:9])
    );

    output_buffer #(
        .WIDTH         (64),
        .DEPTH         (128),
        .ADDRESS_WIDTH (7)
    ) u_tpar_buffer (
        .clk         (clk_core),
        .reset       (reset_core),
        .test_enable (scan_en),
        .in_valid    (calc_out_valid),
        .in_data     (calc_out_tpar),
        .in_update   (calc_out_valid),
        .out_valid   (tpar_valid),
        .out_data    (tpar_data),
        .out_ready   (tpar_ready),
        .sent        (tpar_sent),
        .sent_tag    (tpar_sent_tag)
    );

endmodule
