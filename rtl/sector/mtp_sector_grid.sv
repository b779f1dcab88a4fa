// Grid cell of the middle superpoint, held inside the last row and column
module mtp_sector_grid (
    input  logic [13:0] position,
    input  logic [7:0]  slope,
    output logic [5:0]  eta_row,
    output logic [5:0]  row,
    output logic [4:0]  column,
    output logic [8:0]  eta_fraction,
    output logic [3:0]  phi_fraction
);

    logic [13:0] eta_offset;
    logic [7:0]  phi_offset;

    // Adding half the range only flips the sign bit
    assign eta_offset = {~position[13], position[12:0]};
    assign phi_offset = {~slope[7], slope[6:0]};
    assign eta_row = eta_offset[13:8];

    // Last row
    always_comb begin
        if (eta_offset[13:8] == 6'd63) begin
            row = 6'd62;
            eta_fraction = 9'd256;
        end else begin
            row = eta_offset[13:8];
            eta_fraction = {1'b0, eta_offset[7:0]};
        end
    end

    // Last column
    always_comb begin
        if (phi_offset[7:3] == 5'd31) begin
            column = 5'd30;
            phi_fraction = 4'd8;
        end else begin
            column = phi_offset[7:3];
            phi_fraction = {1'b0, phi_offset[2:0]};
        end
    end

endmodule
