// Register clock half of the register crossing. A request from an idle
// handshake loads the holding registers and raises the request level; the
// core's acknowledge level, once seen, returns the read data on reg_ack and
// drops the request. While the core is seen in reset an open request is
// withdrawn, and it starts again once the core is out of reset and idle.
module mtp_reg_port (
    input  logic        reg_clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic        core_rst_n,
    input  logic        acknowledge_level,
    input  logic [31:0] core_rdata,
    output logic        request_level,
    output logic        hold_write,
    output logic [15:0] hold_addr,
    output logic [31:0] hold_wdata
);

    logic core_ready;
    logic acknowledge_seen;
    logic start;
    logic hold_clk;

    // The acknowledge is taken as high until seen low, so that after a
    // register reset no request starts under an access the core still holds.
    mtp_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk      (reg_clk),
        .rst_n    (rst_n),
        .data_in  (acknowledge_level),
        .data_out (acknowledge_seen)
    );

    mtp_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk      (reg_clk),
        .rst_n    (rst_n),
        .data_in  (core_rst_n),
        .data_out (core_ready)
    );

    assign start = reg_req && !request_level && !acknowledge_seen && core_ready;

    // holding registers
    mtp_clock_gate u_hold_gate (
        .clk         (reg_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_write <= reg_write;
        hold_addr <= reg_addr;
        hold_wdata <= reg_wdata;
    end

    // handshake
    always_ff @(posedge reg_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_level <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            if (start) begin
                request_level <= 1'b1;
            end else if (request_level && !core_ready) begin
                request_level <= 1'b0;
            end else if (request_level && acknowledge_seen) begin
                request_level <= 1'b0;
                reg_ack <= 1'b1;
                reg_rdata <= core_rdata;
            end
        end
    end

endmodule
