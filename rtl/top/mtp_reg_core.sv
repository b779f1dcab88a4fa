// Core clock half of the register crossing. A request seen from an idle
// handshake is copied from the holding registers and carried out: window and
// top registers at once, sector addresses through the sector's cfg_ port. The
// read data then waits in the core's holding register under the acknowledge
// level, which falls once the request does. If the register side is in reset
// when the access ends, the core goes back to idle without acknowledging.
module mtp_reg_core (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             register_rst_n,
    input  logic             request_level,
    input  logic             hold_write,
    input  logic [15:0]      hold_addr,
    input  logic [31:0]      hold_wdata,
    output logic             acknowledge_level,
    output logic [31:0]      core_rdata,

    output logic             window_write,
    output logic [5:0]       window_road,
    output logic [31:0]      window_data,
    input  logic [31:0]      window_read,

    input  logic             bcr_seen,
    input  logic             cut,

    output logic [3:0]       cfg_req,
    output logic             cfg_write,
    output logic [11:0]      cfg_addr,
    output logic [31:0]      cfg_wdata,
    input  logic [3:0]       cfg_ack,
    input  logic [3:0][31:0] cfg_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        EXECUTE,
        SECTOR_WAIT,
        ACKNOWLEDGE
    } state_t;

    state_t      state;
    logic        register_ready;
    logic        request_seen;
    logic        access_write;
    logic [15:0] access_addr;
    logic        access_clk;
    logic        rdata_clk;
    logic        rdata_load;
    logic [31:0] rdata_next;
    logic [31:0] sector_rdata;
    logic        sector_ack;
    logic        is_window;
    logic        is_status;
    logic        is_cut_count;
    logic        is_sector;
    logic        start;
    logic [15:0] cut_count;

    mtp_sync #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    mtp_sync #(
        .RESET_VALUE (1'b0)
    ) u_register_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (register_rst_n),
        .data_out (register_ready)
    );

    assign start = state == IDLE && request_seen && register_ready && !acknowledge_level;

    // access registers
    mtp_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_write <= hold_write;
        access_addr <= hold_addr;
        cfg_wdata <= hold_wdata;
    end

    assign cfg_write = access_write;
    assign cfg_addr = access_addr[11:0];

    // address decode
    assign is_window = access_addr[15:6] == 10'd0;
    assign is_status = access_addr == 16'h0100;
    assign is_cut_count = access_addr == 16'h0101;
    assign is_sector = access_addr[15:14] == 2'b10;

    assign window_write = state == EXECUTE && access_write && is_window;
    assign window_road = access_addr[5:0];
    assign window_data = cfg_wdata;

    // handshake and access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            acknowledge_level <= 1'b0;
            cfg_req <= 4'b0000;
        end else begin
            cfg_req <= 4'b0000;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (is_sector) begin
                        cfg_req[access_addr[13:12]] <= 1'b1;
                        state <= SECTOR_WAIT;
                    end else if (register_ready) begin
                        acknowledge_level <= 1'b1;
                        state <= ACKNOWLEDGE;
                    end else begin
                        state <= IDLE;
                    end
                end
                SECTOR_WAIT: begin
                    if (sector_ack && register_ready) begin
                        acknowledge_level <= 1'b1;
                        state <= ACKNOWLEDGE;
                    end else if (sector_ack) begin
                        state <= IDLE;
                    end
                end
                ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        acknowledge_level <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read data
    always_comb begin
        sector_ack = |cfg_ack;
        sector_rdata = cfg_rdata[0] | cfg_rdata[1] | cfg_rdata[2] | cfg_rdata[3];
    end

    always_comb begin
        rdata_next = 32'd0;
        if (state == SECTOR_WAIT && !access_write) begin
            rdata_next = sector_rdata;
        end else if (!access_write && is_window) begin
            rdata_next = window_read;
        end else if (!access_write && is_status) begin
            rdata_next = {31'd0, bcr_seen};
        end else if (!access_write && is_cut_count) begin
            rdata_next = {16'd0, cut_count};
        end
    end

    assign rdata_load = (state == EXECUTE && !is_sector) || (state == SECTOR_WAIT && sector_ack);

    mtp_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rdata_load),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        core_rdata <= rdata_next;
    end

    // cut crossing counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_count <= 16'd0;
        end else if (state == EXECUTE && access_write && is_cut_count) begin
            cut_count <= cfg_wdata[15:0];
        end else if (cut && cut_count != 16'hFFFF) begin
            cut_count <= cut_count + 16'd1;
        end
    end

endmodule
