// Sagitta of the middle point against the inner-outer chord, P2 to P4, carried to P8
module mtp_sector_sagitta (
    input  logic [8:2]         stage_clk,
    input  logic [9:0]         chord,
    input  logic signed [13:0] inner,
    input  logic signed [13:0] middle,
    input  logic signed [13:0] outer,
    output logic signed [14:0] sagitta
);

    logic [9:0]         inner_weight;
    logic [10:0]        outer_weight;
    logic signed [13:0] inner_position;
    logic signed [13:0] outer_position;
    logic signed [13:0] middle_position;
    logic signed [13:0] middle_delayed;
    logic signed [19:0] inner_low;
    logic signed [19:0] inner_high;
    logic signed [19:0] outer_low;
    logic signed [19:0] outer_high;
    logic signed [24:0] chord_sum;
    logic signed [14:0] sagitta_next;

    // P2: weights and positions
    always_ff @(posedge stage_clk[2]) begin
        inner_weight <= chord;
        outer_weight <= 11'd1024 - {1'b0, chord};
        inner_position <= inner;
        outer_position <= outer;
        middle_position <= middle;
    end

    // P3: weighted ends, each split at weight bit 5 to keep the multiplies short
    always_ff @(posedge stage_clk[3]) begin
        inner_low <= $signed({1'b0, inner_weight[4:0]}) * inner_position;
        inner_high <= $signed({1'b0, inner_weight[9:5]}) * inner_position;
        outer_low <= $signed({1'b0, outer_weight[4:0]}) * outer_position;
        outer_high <= $signed({1'b0, outer_weight[10:5]}) * outer_position;
        middle_delayed <= middle_position;
    end

    // P4: rounded chord
    assign chord_sum = (25'(inner_high) <<< 5) + 25'(inner_low) + (25'(outer_high) <<< 5) + 25'(outer_low) + 25'sd512;
    assign sagitta_next = middle_delayed - 15'(chord_sum >>> 10);

    mtp_sector_delay #(
        .WIDTH (15),
        .FIRST (4),
        .LAST  (8)
    ) u_sagitta_delay (
        .stage_clk (stage_clk[8:4]),
        .data_in   (sagitta_next),
        .data_out  (sagitta)
    );

endmodule
