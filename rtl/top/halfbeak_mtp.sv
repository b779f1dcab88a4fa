// Halfbeak-MTP top level: station link spine, four sector partitions, the
// candidate ranking and the register port. SORT_DEPTH sets the length of the
// ranking list (12, 16, 20 or 24) without changing what the ports see.
module halfbeak_mtp #(
    parameter int SORT_DEPTH = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    input  logic         link_inner_valid,
    input  logic [127:0] link_inner_data,
    input  logic         link_middle_valid,
    input  logic [127:0] link_middle_data,
    input  logic         link_outer_valid,
    input  logic [127:0] link_outer_data,
    input  logic         link_bcr,

    output logic         cand_valid,
    output logic         cand_first,
    output logic [127:0] cand_data,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic         scan_mode,
    // Chain 16 has no register clock flops until scan insertion.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0]  scan_out
);


    // Each domain's reset is also data to the other domain's synchronizer.
    /* verilator lint_off SYNCASYNCNET */
    logic                  core_rst_n;
    logic                  register_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    logic [2:0]            captured_valid;
    logic [127:0]          captured_inner;
    logic [127:0]          captured_middle;
    logic [127:0]          captured_outer;
    logic                  slot;
    logic [13:0]           tag;
    logic                  bcr_seen;

    logic [3:0][5:0]       lane_road;
    logic [3:0][31:0]      lane_window;
    logic                  window_write;
    logic [5:0]            window_road;
    logic [31:0]           window_data;
    logic [31:0]           window_read;

    logic [3:0]            trip_slot;
    logic [3:0]            trip_valid;
    logic [3:0][13:0]      trip_tag;
    logic [3:0][31:0]      trip_inner;
    logic [3:0][31:0]      trip_middle;
    logic [3:0][31:0]      trip_outer;

    logic [3:0]            sector_slot;
    logic [3:0]            sector_valid;
    logic [3:0][63:0]      sector_data;

    logic [3:0]            cfg_req;
    logic                  cfg_write;
    logic [11:0]           cfg_addr;
    logic [31:0]           cfg_wdata;
    logic [3:0]            cfg_ack;
    logic [3:0][31:0]      cfg_rdata;

    logic                  sorted_slot;
    logic [13:0]           sorted_tag;
    logic [3:0][54:0]      sorted;
    logic                  cut;
    logic [2:0]            read_step;
    logic [1:0][54:0]      first_pair;
    logic [1:0][54:0]      second_pair;
    logic [11:0]           summary_crossing;
    logic [3:0]            summary_count;

    logic                  request_level;
    logic                  acknowledge_level;
    logic                  hold_write;
    logic [15:0]           hold_addr;
    logic [31:0]           hold_wdata;
    logic [31:0]           core_rdata;

    // resets
    /* verilator lint_off PINCONNECTEMPTY */
    mtp_reset_sync #(
        .STAGES (2)
    ) u_core_reset (
        .clk       (clk),
        .rst_pin_n (rst_n),
        .scan_mode (scan_mode),
        .stage_n   (),
        .rst_out_n (core_rst_n)
    );

    mtp_reset_sync #(
        .STAGES (2)
    ) u_register_reset (
        .clk       (reg_clk),
        .rst_pin_n (reg_rst_n),
        .scan_mode (scan_mode),
        .stage_n   (),
        .rst_out_n (register_rst_n)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // input spine
    mtp_link_capture u_link_capture (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .link_inner_valid  (link_inner_valid),
        .link_inner_data   (link_inner_data),
        .link_middle_valid (link_middle_valid),
        .link_middle_data  (link_middle_data),
        .link_outer_valid  (link_outer_valid),
        .link_outer_data   (link_outer_data),
        .link_bcr          (link_bcr),
        .captured_valid    (captured_valid),
        .captured_inner    (captured_inner),
        .captured_middle   (captured_middle),
        .captured_outer    (captured_outer),
        .slot              (slot),
        .tag               (tag),
        .bcr_seen          (bcr_seen)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_road
        assign lane_road[lane] = captured_middle[32*lane+9 -: 6];
    end

    mtp_window_table u_window_table (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .write_enable    (window_write),
        .write_road      (window_road),
        .write_data      (window_data),
        .lane_road       (lane_road),
        .lane_window     (lane_window),
        .register_road   (window_road),
        .register_window (window_read)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        mtp_lane u_lane (
            .clk         (clk),
            .rst_n       (core_rst_n),
            .links_valid (&captured_valid),
            .inner       (captured_inner[32*lane +: 32]),
            .middle      (captured_middle[32*lane +: 32]),
            .outer       (captured_outer[32*lane +: 32]),
            .window      (lane_window[lane]),
            .slot        (slot),
            .tag         (tag),
            .trip_slot   (trip_slot[lane]),
            .trip_valid  (trip_valid[lane]),
            .trip_tag    (trip_tag[lane]),
            .trip_inner  (trip_inner[lane]),
            .trip_middle (trip_middle[lane]),
            .trip_outer  (trip_outer[lane])
        );
    end

    // sectors
    mtp_sector u_sector0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .trip_slot   (trip_slot[0]),
        .trip_valid  (trip_valid[0]),
        .trip_tag    (trip_tag[0]),
        .trip_inner  (trip_inner[0]),
        .trip_middle (trip_middle[0]),
        .trip_outer  (trip_outer[0]),
        .cand_slot   (sector_slot[0]),
        .cand_valid  (sector_valid[0]),
        .cand_data   (sector_data[0]),
        .cfg_req     (cfg_req[0]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[0]),
        .cfg_rdata   (cfg_rdata[0]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    mtp_sector u_sector1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .trip_slot   (trip_slot[1]),
        .trip_valid  (trip_valid[1]),
        .trip_tag    (trip_tag[1]),
        .trip_inner  (trip_inner[1]),
        .trip_middle (trip_middle[1]),
        .trip_outer  (trip_outer[1]),
        .cand_slot   (sector_slot[1]),
        .cand_valid  (sector_valid[1]),
        .cand_data   (sector_data[1]),
        .cfg_req     (cfg_req[1]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[1]),
        .cfg_rdata   (cfg_rdata[1]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    mtp_sector u_sector2 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .trip_slot   (trip_slot[2]),
        .trip_valid  (trip_valid[2]),
        .trip_tag    (trip_tag[2]),
        .trip_inner  (trip_inner[2]),
        .trip_middle (trip_middle[2]),
        .trip_outer  (trip_outer[2]),
        .cand_slot   (sector_slot[2]),
        .cand_valid  (sector_valid[2]),
        .cand_data   (sector_data[2]),
        .cfg_req     (cfg_req[2]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[2]),
        .cfg_rdata   (cfg_rdata[2]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    mtp_sector u_sector3 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .trip_slot   (trip_slot[3]),
        .trip_valid  (trip_valid[3]),
        .trip_tag    (trip_tag[3]),
        .trip_inner  (trip_inner[3]),
        .trip_middle (trip_middle[3]),
        .trip_outer  (trip_outer[3]),
        .cand_slot   (sector_slot[3]),
        .cand_valid  (sector_valid[3]),
        .cand_data   (sector_data[3]),
        .cfg_req     (cfg_req[3]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_ack     (cfg_ack[3]),
        .cfg_rdata   (cfg_rdata[3]),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    // Scan insertion puts the register clock chain here.
    assign scan_out[16] = 1'b0;

    // ranking
    mtp_sort4 u_sort4 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .cand_slot   (sector_slot),
        .cand_valid  (sector_valid),
        .cand_data   (sector_data),
        .sorted_slot (sorted_slot),
        .sorted_tag  (sorted_tag),
        .sorted      (sorted)
    );

    mtp_sorter #(
        .DEPTH (SORT_DEPTH)
    ) u_sorter (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .arrival_slot     (sorted_slot),
        .arrival_tag      (sorted_tag),
        .arrival          (sorted),
        .cut              (cut),
        .read_step        (read_step),
        .first_pair       (first_pair),
        .second_pair      (second_pair),
        .summary_crossing (summary_crossing),
        .summary_count    (summary_count)
    );

    mtp_output u_output (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .read_step        (read_step),
        .first_pair       (first_pair),
        .second_pair      (second_pair),
        .summary_crossing (summary_crossing),
        .summary_count    (summary_count),
        .cand_valid       (cand_valid),
        .cand_first       (cand_first),
        .cand_data        (cand_data)
    );

    // register port
    mtp_reg_port u_reg_port (
        .reg_clk           (reg_clk),
        .rst_n             (register_rst_n),
        .scan_en           (scan_en),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .core_rst_n        (core_rst_n),
        .acknowledge_level (acknowledge_level),
        .core_rdata        (core_rdata),
        .request_level     (request_level),
        .hold_write        (hold_write),
        .hold_addr         (hold_addr),
        .hold_wdata        (hold_wdata)
    );

    mtp_reg_core u_reg_core (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .register_rst_n    (register_rst_n),
        .request_level     (request_level),
        .hold_write        (hold_write),
        .hold_addr         (hold_addr),
        .hold_wdata        (hold_wdata),
        .acknowledge_level (acknowledge_level),
        .core_rdata        (core_rdata),
        .window_write      (window_write),
        .window_road       (window_road),
        .window_data       (window_data),
        .window_read       (window_read),
        .bcr_seen          (bcr_seen),
        .cut               (cut),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata)
    );

endmodule
