// Sector partition. Every cycle one slot of a crossing enters at the trip_ ports and
// leaves 17 cycles later at the cand_ ports, valid or not, so the sectors stay aligned
// to crossings. A valid triplet gets its sagitta, the interpolated field integral and
// alignment offset of its grid cell, and from them charge and pT.
module mtp_sector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        trip_slot,
    input  logic        trip_valid,
    input  logic [13:0] trip_tag,
    // The inner and outer slopes and roads are not used
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] trip_inner,
    input  logic [31:0] trip_middle,
    input  logic [31:0] trip_outer,
    // verilator lint_on UNUSEDSIGNAL
    output logic        cand_slot,
    output logic        cand_valid,
    output logic [63:0] cand_data,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    input  logic        scan_en,
    input  logic        scan_mode,
    // Scan chains are connected by scan insertion
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out
);

    localparam int STAGES = 17;

    // The third stage is read through rst_out_n
    // verilator lint_off UNUSEDSIGNAL
    logic [2:0]        reset_stage_n;
    // verilator lint_on UNUSEDSIGNAL
    logic              reset_last_n;
    logic              core_rst_n;
    logic              sram_allowed;

    logic [STAGES:1]   slot;
    logic [STAGES:1]   valid;
    logic [STAGES:1]   slot_next;
    logic [STAGES:1]   valid_next;
    logic [STAGES-1:1] data_clk;
    logic [STAGES-1:1] tag_clk;
    logic              output_clk;
    logic [13:0]       tag;

    logic [13:0]       inner_position;
    logic [3:0]        inner_quality;
    logic [31:0]       middle;
    logic [13:0]       outer_position;
    logic [3:0]        outer_quality;

    logic [5:0]        eta_row;
    logic [5:0]        row;
    logic [4:0]        column;
    logic [8:0]        eta_fraction;
    logic [3:0]        phi_fraction;
    logic [3:0]        quality;
    logic [3:0]        record_quality;
    logic [5:0]        record_road;
    logic [5:0]        record_eta_row;

    logic              drop;
    logic              table_access;
    logic              table_write;
    logic [10:0]       table_address;
    logic [31:0]       table_data;
    logic              bist_start;
    logic [9:0]        chord;
    logic              bist_enable;
    logic              bist_mem_enable;
    logic              bist_write_enable;
    logic              bist_read_enable;
    logic [8:0]        bist_address;
    logic              bist_data;
    logic              bist_busy;
    logic [7:0]        bist_status;
    logic [3:0][31:0]  read_data;

    logic signed [14:0] sagitta;
    logic signed [15:0] field;
    logic signed [15:0] offset;
    logic               charge;
    logic [15:0]        pt;
    logic signed [16:0] corrected;

    assign scan_out = '0;

    // Reset: the SRAMs stop at the first stage, registers reset at the second, and
    // the SRAMs resume once the third is released
    mtp_reset_sync #(
        .STAGES (3)
    ) u_reset_sync (
        .clk       (clk),
        .rst_pin_n (rst_n),
        .scan_mode (scan_mode),
        .stage_n   (reset_stage_n),
        .rst_out_n (reset_last_n)
    );

    assign core_rst_n = scan_mode ? rst_n : reset_stage_n[1];
    assign sram_allowed = reset_stage_n[0] & reset_stage_n[1] & reset_last_n;

    // Slot and valid flags
    assign slot_next = {slot[STAGES-1:1], trip_slot};
    assign valid_next = {valid[STAGES-1:2], valid[1] & !drop, trip_slot & trip_valid};

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot <= '0;
            valid <= '0;
        end else begin
            slot <= slot_next;
            valid <= valid_next;
        end
    end

    assign cand_slot = slot[STAGES];
    assign cand_valid = valid[STAGES];

    // Stage clock gates
    for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
        mtp_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (valid_next[stage]),
            .test_enable (scan_en),
            .gated_clk   (data_clk[stage])
        );

        mtp_clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (slot_next[stage]),
            .test_enable (scan_en),
            .gated_clk   (tag_clk[stage])
        );
    end

    mtp_sector_delay #(
        .WIDTH (14),
        .FIRST (1),
        .LAST  (STAGES - 1)
    ) u_tag_delay (
        .stage_clk (tag_clk),
        .data_in   (trip_tag),
        .data_out  (tag)
    );

    // P1: triplet registers
    always_ff @(posedge data_clk[1]) begin
        inner_position <= trip_inner[31:18];
        inner_quality <= trip_inner[3:0];
        middle <= trip_middle;
        outer_position <= trip_outer[31:18];
        outer_quality <= trip_outer[3:0];
    end

    // P2: grid cell, record fields
    mtp_sector_grid u_grid (
        .position     (middle[31:18]),
        .slope        (middle[17:10]),
        .eta_row      (eta_row),
        .row          (row),
        .column       (column),
        .eta_fraction (eta_fraction),
        .phi_fraction (phi_fraction)
    );

    always_comb begin
        quality = middle[3:0];
        if (inner_quality < quality) begin
            quality = inner_quality;
        end
        if (outer_quality < quality) begin
            quality = outer_quality;
        end
    end

    mtp_sector_delay #(
        .WIDTH (16),
        .FIRST (2),
        .LAST  (STAGES - 1)
    ) u_record_delay (
        .stage_clk (data_clk[STAGES-1:2]),
        .data_in   ({quality, middle[9:4], eta_row}),
        .data_out  ({record_quality, record_road, record_eta_row})
    );

    // Register access and slot drops
    mtp_sector_cfg u_cfg (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .triplet_valid (valid[1]),
        .bist_busy     (bist_busy),
        .bist_status   (bist_status),
        .read_data     (read_data),
        .drop          (drop),
        .table_access  (table_access),
        .table_write   (table_write),
        .table_address (table_address),
        .table_data    (table_data),
        .bist_start    (bist_start),
        .chord         (chord)
    );

    mtp_sector_bist u_bist (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .start        (bist_start),
        .read_data    (read_data),
        .bist_enable  (bist_enable),
        .mem_enable   (bist_mem_enable),
        .write_enable (bist_write_enable),
        .read_enable  (bist_read_enable),
        .address      (bist_address),
        .data         (bist_data),
        .busy         (bist_busy),
        .status       (bist_status)
    );

    // P2 to P4: coefficient banks
    mtp_sector_banks u_banks (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .sram_allowed      (sram_allowed),
        .read_access       (valid_next[2]),
        .row               (row),
        .column            (column),
        .table_access      (table_access),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_data        (table_data),
        .bist_enable       (bist_enable),
        .bist_mem_enable   (bist_mem_enable),
        .bist_write_enable (bist_write_enable),
        .bist_read_enable  (bist_read_enable),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .read_data         (read_data)
    );

    // P2 to P8: sagitta and interpolation
    mtp_sector_sagitta u_sagitta (
        .stage_clk (data_clk[8:2]),
        .chord     (chord),
        .inner     (inner_position),
        .middle    (middle[31:18]),
        .outer     (outer_position),
        .sagitta   (sagitta)
    );

    mtp_sector_interp u_interp (
        .stage_clk    (data_clk[8:2]),
        .eta_fraction (eta_fraction),
        .phi_fraction (phi_fraction),
        .parity       ({column[0], row[0]}),
        .read_data    (read_data),
        .field        (field),
        .offset       (offset)
    );

    // P9 to P16: charge and pT
    mtp_sector_recip u_recip (
        .stage_clk (data_clk[16:9]),
        .sagitta   (sagitta),
        .field     (field),
        .offset    (offset),
        .charge    (charge),
        .pt        (pt),
        .corrected (corrected)
    );

    // P17: candidate record, tag alone for an empty slot
    mtp_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (slot[STAGES-1] | slot[STAGES]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cand_data <= '0;
        end else if (!slot[STAGES-1]) begin
            cand_data <= '0;
        end else if (!valid[STAGES-1]) begin
            cand_data <= {50'd0, tag};
        end else begin
            cand_data <= {charge, pt, record_quality, record_road, corrected, record_eta_row, tag};
        end
    end

endmodule
