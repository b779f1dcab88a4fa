// Table and control access over the cfg_ port. A request is registered together with
// the triplet of the same cycle, and a table access takes that triplet's bank slot.
// Registers are written and read in the cycle after the request is registered, and
// every access is acknowledged five cycles after its request.
module mtp_sector_cfg (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             cfg_req,
    input  logic             cfg_write,
    input  logic [11:0]      cfg_addr,
    input  logic [31:0]      cfg_wdata,
    output logic             cfg_ack,
    output logic [31:0]      cfg_rdata,
    input  logic             triplet_valid,
    input  logic             bist_busy,
    input  logic [7:0]       bist_status,
    input  logic [3:0][31:0] read_data,
    output logic             drop,
    output logic             table_access,
    output logic             table_write,
    output logic [10:0]      table_address,
    output logic [31:0]      table_data,
    output logic             bist_start,
    output logic [9:0]       chord
);

    localparam logic [11:0] CHORD_ADDRESS = 12'h800;
    localparam logic [11:0] BIST_CTRL_ADDRESS = 12'h801;
    localparam logic [11:0] BIST_STATUS_ADDRESS = 12'h802;
    localparam logic [11:0] DROPS_ADDRESS = 12'h803;

    logic        request;
    logic        blocked;
    logic [4:2]  pending;
    logic        request_clk;
    logic        write;
    logic [11:0] address;
    logic [31:0] write_data;
    logic        request_blocked;
    logic        value_clk;
    logic [15:0] register_value;
    logic [15:0] held_value;
    logic [15:0] drops;
    logic        register_write;

    // Request capture
    mtp_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (cfg_req),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        write <= cfg_write;
        address <= cfg_addr;
        write_data <= cfg_wdata;
        request_blocked <= bist_busy;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            blocked <= 1'b0;
            pending <= '0;
        end else begin
            request <= cfg_req;
            blocked <= bist_busy;
            pending <= {pending[3:2], request};
        end
    end

    // Slot use; a triplet that met BIST or a table access is dropped
    assign table_access = request & !address[11] & !request_blocked;
    assign drop = blocked | (request & !address[11]);
    assign table_write = write;
    assign table_address = address[10:0];
    assign table_data = write_data;
    assign register_write = request & write;
    assign bist_start = register_write & (address == BIST_CTRL_ADDRESS) & write_data[0];

    // Control registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chord <= 10'd512;
            drops <= '0;
        end else begin
            if (register_write && address == CHORD_ADDRESS) begin
                chord <= write_data[9:0];
            end
            if (register_write && address == DROPS_ADDRESS) begin
                drops <= write_data[15:0];
            end else if (triplet_valid && drop && drops != 16'hFFFF) begin
                drops <= drops + 16'd1;
            end
        end
    end

    // Register read
    always_comb begin
        case (address)
            CHORD_ADDRESS:       register_value = {6'd0, chord};
            BIST_STATUS_ADDRESS: register_value = {8'd0, bist_status};
            DROPS_ADDRESS:       register_value = drops;
            default:             register_value = '0;
        endcase
    end

    mtp_clock_gate u_value_gate (
        .clk         (clk),
        .enable      (request),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
        held_value <= register_value;
    end

    // Acknowledge with read data; a table read during BIST returns zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= '0;
        end else begin
            cfg_ack <= pending[4];
            if (!pending[4] || write) begin
                cfg_rdata <= '0;
            end else if (address[11]) begin
                cfg_rdata <= {16'd0, held_value};
            end else if (request_blocked) begin
                cfg_rdata <= '0;
            end else begin
                cfg_rdata <= read_data[{address[0], address[5]}];
            end
        end
    end

endmodule
