// Charge and pT from the corrected sagitta, P9 to P16. The sagitta magnitude is
// normalised to a 1.15 mantissa, a 64-entry table gives the seed of its reciprocal,
// and one Newton step refines the seed before the multiply by the field integral and
// the shift back. Each multiply is split over two stages, partial products first.
module mtp_sector_recip (
    input  logic [16:9]        stage_clk,
    input  logic signed [14:0] sagitta,
    input  logic signed [15:0] field,
    input  logic signed [15:0] offset,
    output logic               charge,
    output logic [15:0]        pt,
    output logic signed [16:0] corrected
);

    // Reciprocal of each interval's middle, rounded to 1.15
    function automatic logic [64*15-1:0] seed_values();
        logic [64*15-1:0] values;
        for (int index = 0; index < 64; index++) begin
            values[index*15 +: 15] = 15'(((2 ** 23) / (129 + 2 * index) + 1) >> 1);
        end
        return values;
    endfunction

    localparam logic [64*15-1:0] SEED_TABLE = seed_values();

    logic signed [16:0] corrected_next;
    logic               charge_next;
    logic [15:0]        magnitude;
    logic [15:0]        field_magnitude;
    logic [3:0]         leading;
    logic [15:0]        mantissa_next;
    logic [15:0]        mantissa;
    logic [13:0]        seed;
    logic [13:0]        seed_delayed;
    logic [3:0]         shift;
    logic               zero;
    logic [23:0]        trial_low;
    logic [22:0]        trial_high;
    logic [15:0]        estimate;
    logic [22:0]        refined_low;
    logic [22:0]        refined_high;
    logic [15:0]        reciprocal;
    logic [23:0]        pt_low;
    logic [23:0]        pt_high;
    logic [31:0]        pt_product;
    logic [31:0]        pt_shifted;

    // P9: correction, charge and magnitudes
    assign corrected_next = 17'(sagitta) - 17'(offset);
    assign charge_next = corrected_next[16] ^ field[15];

    always_ff @(posedge stage_clk[9]) begin
        magnitude <= corrected_next[16] ? 16'(-corrected_next) : 16'(corrected_next);
    end

    mtp_sector_delay #(
        .WIDTH (16),
        .FIRST (9),
        .LAST  (14)
    ) u_field_delay (
        .stage_clk (stage_clk[14:9]),
        .data_in   (field[15] ? 16'(-field) : field),
        .data_out  (field_magnitude)
    );

    mtp_sector_delay #(
        .WIDTH (18),
        .FIRST (9),
        .LAST  (16)
    ) u_record_delay (
        .stage_clk (stage_clk[16:9]),
        .data_in   ({charge_next, corrected_next}),
        .data_out  ({charge, corrected})
    );

    // P10: normalisation and seed. Every seed lies between 16448 and 32514, so bit 14
    // is always set and is not stored.
    always_comb begin
        leading = '0;
        for (int index = 0; index < 16; index++) begin
            if (magnitude[index]) begin
                leading = 4'(index);
            end
        end
    end

    assign mantissa_next = magnitude << (4'd15 - leading);

    always_ff @(posedge stage_clk[10]) begin
        mantissa <= mantissa_next;
        seed <= SEED_TABLE[mantissa_next[14:9]*15 +: 14];
    end

    mtp_sector_delay #(
        .WIDTH (14),
        .FIRST (11),
        .LAST  (12)
    ) u_seed_delay (
        .stage_clk (stage_clk[12:11]),
        .data_in   (seed),
        .data_out  (seed_delayed)
    );

    mtp_sector_delay #(
        .WIDTH (5),
        .FIRST (10),
        .LAST  (15)
    ) u_shift_delay (
        .stage_clk (stage_clk[15:10]),
        .data_in   ({magnitude == 16'd0, leading}),
        .data_out  ({zero, shift})
    );

    // P11, P12: x y0, then 2 - x y0
    always_ff @(posedge stage_clk[11]) begin
        trial_low <= mantissa * seed[7:0];
        trial_high <= mantissa * {1'b1, seed[13:8]};
    end

    always_ff @(posedge stage_clk[12]) begin
        estimate <= 16'((32'h8000_0000 - {trial_high, 8'd0} - 32'(trial_low)) >> 15);
    end

    // P13, P14: y1 = y0 (2 - x y0)
    always_ff @(posedge stage_clk[13]) begin
        refined_low <= {1'b1, seed_delayed} * estimate[7:0];
        refined_high <= {1'b1, seed_delayed} * estimate[15:8];
    end

    always_ff @(posedge stage_clk[14]) begin
        reciprocal <= 16'(({refined_high, 8'd0} + 31'(refined_low)) >> 15);
    end

    // P15, P16: pT multiply, shift back and saturate
    always_ff @(posedge stage_clk[15]) begin
        pt_low <= field_magnitude * reciprocal[7:0];
        pt_high <= field_magnitude * reciprocal[15:8];
    end

    assign pt_product = {pt_high, 8'd0} + 32'(pt_low);
    assign pt_shifted = pt_product >> (5'd7 + {1'b0, shift});

    // A zero sagitta gives the largest pT
    always_ff @(posedge stage_clk[16]) begin
        if (zero || pt_shifted[31:16] != 16'd0) begin
            pt <= 16'hFFFF;
        end else begin
            pt <= pt_shifted[15:0];
        end
    end

endmodule
