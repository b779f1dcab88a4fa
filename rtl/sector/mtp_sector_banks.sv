// Four coefficient banks, one for each eta and phi parity, so that the four corners
// of a grid cell come out in one read. The access registers are loaded in P2 and
// drive the macro pins with nothing between but the reset quiesce of the enables.
// Read data is registered at the pins in P4 and serves the datapath, table reads and
// the BIST compare.
module mtp_sector_banks (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             sram_allowed,
    input  logic             read_access,
    input  logic [5:0]       row,
    input  logic [4:0]       column,
    input  logic             table_access,
    input  logic             table_write,
    input  logic [10:0]      table_address,
    input  logic [31:0]      table_data,
    input  logic             bist_enable,
    input  logic             bist_mem_enable,
    input  logic             bist_write_enable,
    input  logic             bist_read_enable,
    input  logic [8:0]       bist_address,
    input  logic             bist_data,
    output logic [3:0][31:0] read_data
);

    logic [3:0]       mem_enable;
    logic             write_enable;
    logic             read_enable;
    logic [31:0]      write_data;
    logic [3:0][31:0] macro_data;
    logic [1:0]       table_bank;
    logic             access_clk;
    logic             read_issued;
    logic             capture_clk;

    // Table word eta = a[10:5], phi = a[4:0]
    assign table_bank = {table_address[0], table_address[5]};

    // Access enables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable <= '0;
            write_enable <= 1'b0;
            read_enable <= 1'b0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                mem_enable[bank] <= read_access | (table_access & (table_bank == 2'(bank)));
            end
            write_enable <= table_access & table_write;
            read_enable <= read_access | (table_access & !table_write);
        end
    end

    // Addresses and write data
    mtp_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (read_access | table_access),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        write_data <= table_data;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        localparam logic ETA_ODD = (bank % 2) == 1;
        localparam logic PHI_ODD = bank >= 2;

        logic [8:0] address;
        logic       sram_clk;

        // A corner of the other parity sits one row or column further on
        always_ff @(posedge access_clk) begin
            if (table_access) begin
                address <= {table_address[10:6], table_address[4:1]};
            end else begin
                address[8:4] <= row[5:1] + 5'(row[0] & !ETA_ODD);
                address[3:0] <= column[4:1] + 4'(column[0] & !PHI_ODD);
            end
        end

        mtp_clock_gate u_sram_gate (
            .clk         (clk),
            .enable      ((mem_enable[bank] | bist_mem_enable) & sram_allowed),
            .test_enable (scan_en),
            .gated_clk   (sram_clk)
        );

        mtp_sram_512x32 u_sram (
            .clk               (sram_clk),
            .mem_enable        (mem_enable[bank] & sram_allowed),
            .write_enable      (write_enable),
            .read_enable       (read_enable),
            .address           (address),
            .write_data        (write_data),
            .read_data         (macro_data[bank]),
            .bist_enable       (bist_enable),
            .bist_mem_enable   (bist_mem_enable & sram_allowed),
            .bist_write_enable (bist_write_enable),
            .bist_read_enable  (bist_read_enable),
            .bist_address      (bist_address),
            .bist_write_data   ({32{bist_data}})
        );
    end

    // Read capture at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= sram_allowed & (((|mem_enable) & read_enable) | (bist_mem_enable & bist_read_enable));
        end
    end

    mtp_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_issued),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_data <= macro_data;
    end

endmodule
