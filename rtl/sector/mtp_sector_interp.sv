// Bilinear interpolation of the field integral and the alignment offset over the grid
// cell, P5 to P8. The four bank words are put in corner order and interpolated along
// eta with the 9-bit fraction, then along phi with the 4-bit fraction. Field 1 is the
// field integral (word bits 31:16) and field 0 the alignment offset.
module mtp_sector_interp (
    input  logic [8:2]         stage_clk,
    input  logic [8:0]         eta_fraction,
    input  logic [3:0]         phi_fraction,
    input  logic [1:0]         parity,
    input  logic [3:0][31:0]   read_data,
    output logic signed [15:0] field,
    output logic signed [15:0] offset
);

    logic [8:0]         eta_weight;
    logic [3:0]         phi_weight;
    logic [1:0]         bank_parity;
    logic [3:0][31:0]   corner;
    logic signed [15:0] corner_offset [4];
    logic signed [15:0] corner_field [4];
    logic signed [15:0] low_base [2];
    logic signed [15:0] high_base [2];
    logic signed [16:0] low_rise [2];
    logic signed [16:0] high_rise [2];
    logic signed [15:0] low_base_delayed [2];
    logic signed [15:0] high_base_delayed [2];
    logic signed [25:0] low_product [2];
    logic signed [25:0] high_product [2];
    logic signed [15:0] low_level [2];
    logic signed [15:0] high_level [2];
    logic signed [15:0] level [2];
    logic signed [16:0] step [2];
    logic signed [21:0] step_product [2];
    logic signed [15:0] value [2];

    // Side signals
    mtp_sector_delay #(
        .WIDTH (9),
        .FIRST (2),
        .LAST  (5)
    ) u_eta_delay (
        .stage_clk (stage_clk[5:2]),
        .data_in   (eta_fraction),
        .data_out  (eta_weight)
    );

    mtp_sector_delay #(
        .WIDTH (4),
        .FIRST (2),
        .LAST  (7)
    ) u_phi_delay (
        .stage_clk (stage_clk[7:2]),
        .data_in   (phi_fraction),
        .data_out  (phi_weight)
    );

    mtp_sector_delay #(
        .WIDTH (2),
        .FIRST (2),
        .LAST  (4)
    ) u_parity_delay (
        .stage_clk (stage_clk[4:2]),
        .data_in   (parity),
        .data_out  (bank_parity)
    );

    // Corner index is {phi step, eta step}, and each step flips that parity bit of the bank
    for (genvar index = 0; index < 4; index++) begin : g_corner
        assign corner[index] = read_data[bank_parity ^ 2'(index)];
    end

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            corner_offset[index] = corner[index][15:0];
            corner_field[index] = corner[index][31:16];
        end
    end

    // P5: corner bases and eta differences
    always_ff @(posedge stage_clk[5]) begin
        low_base[0] <= corner_offset[0];
        high_base[0] <= corner_offset[2];
        low_rise[0] <= corner_offset[1] - corner_offset[0];
        high_rise[0] <= corner_offset[3] - corner_offset[2];
        low_base[1] <= corner_field[0];
        high_base[1] <= corner_field[2];
        low_rise[1] <= corner_field[1] - corner_field[0];
        high_rise[1] <= corner_field[3] - corner_field[2];
    end

    // P6: eta multiplies
    always_ff @(posedge stage_clk[6]) begin
        for (int field_index = 0; field_index < 2; field_index++) begin
            low_product[field_index] <= low_rise[field_index] * $signed({1'b0, eta_weight});
            high_product[field_index] <= high_rise[field_index] * $signed({1'b0, eta_weight});
            low_base_delayed[field_index] <= low_base[field_index];
            high_base_delayed[field_index] <= high_base[field_index];
        end
    end

    // P7: eta results and phi difference
    always_comb begin
        for (int field_index = 0; field_index < 2; field_index++) begin
            low_level[field_index] = 16'(low_base_delayed[field_index] + (low_product[field_index] >>> 8));
            high_level[field_index] = 16'(high_base_delayed[field_index] + (high_product[field_index] >>> 8));
        end
    end

    always_ff @(posedge stage_clk[7]) begin
        for (int field_index = 0; field_index < 2; field_index++) begin
            level[field_index] <= low_level[field_index];
            step[field_index] <= high_level[field_index] - low_level[field_index];
        end
    end

    // P8: phi interpolation
    always_comb begin
        for (int field_index = 0; field_index < 2; field_index++) begin
            step_product[field_index] = step[field_index] * $signed({1'b0, phi_weight});
        end
    end

    always_ff @(posedge stage_clk[8]) begin
        for (int field_index = 0; field_index < 2; field_index++) begin
            value[field_index] <= 16'(level[field_index] + (step_product[field_index] >>> 3));
        end
    end

    assign field = value[1];
    assign offset = value[0];

endmodule
